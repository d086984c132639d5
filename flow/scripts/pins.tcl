# Pin placement

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [expr { double([$die xMax]) / $dbu }]
set die_y1 [expr { double([$die yMax]) / $dbu }]
set core_box [list [expr { double([$core xMin]) / $dbu }] [expr { double([$core yMin]) / $dbu }] \
  [expr { double([$core xMax]) / $dbu }] [expr { double([$core yMax]) / $dbu }]]

# Read track grids of the pin layers
proc track_grid { block layer_name direction } {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if { $direction eq "x" } {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  lassign $pattern origin count step
  return [list [expr { double($origin) / $dbu }] [expr { double($step) / $dbu }]]
}
lassign [track_grid $block M5 x] north_origin north_step
lassign [track_grid $block M4 y] east_origin east_step
set north_pitch [expr { $::plan_pin_tracks * $north_step }]
set east_pitch [expr { $::plan_pin_tracks * $east_step }]

# Find the macro slots
foreach master_name {fakeram_256x128 fakeregfile_64x64 fakeram7_256x32} {
  set master [[ord::get_db] findMaster $master_name]
  dict set sizes $master_name [list [expr { double([$master getWidth]) / $dbu }] \
    [expr { double([$master getHeight]) / $dbu }]]
}
set boxes [plan_macro_boxes $core_box $sizes]
set centres [plan_north_centres $boxes]

# Place the north groups over their macros
# Each group is centred over its macros where it fits, then pushed east of
# the group before it and kept inside the core's width.
set next_x [lindex $core_box 0]
set groups [dict keys $::plan_north_groups]
foreach group $groups {
  set bits [plan_port_bits $block [dict get $::plan_north_groups $group]]
  set span [expr { ([llength $bits] - 1) * $north_pitch }]
  if { [dict exists $centres $group] } {
    set start [expr { [dict get $centres $group] - $span / 2 }]
  } else {
    set start $next_x
  }
  set start [expr { max($start, $next_x) }]
  set start [expr { min($start, [lindex $core_box 2] - $span) }]
  set track [expr { ceil(($start - $north_origin) / $north_step) }]
  set x [expr { $north_origin + $track * $north_step }]
  set first_x $x
  foreach bit $bits {
    place_pin -pin_name $bit -layer M5 -location [list $x $die_y1] -pin_size {0.024 0.240} \
      -force_to_die_boundary
    set x [expr { $x + $north_pitch }]
  }
  puts [format "Pins: %-4s %4d pins on M5 from x %.3f to %.3f um" $group [llength $bits] \
    $first_x [expr { $x - $north_pitch }]]
  set next_x [expr { $x + $north_pitch }]
}

# Place the east pins beside the south band
set bits [plan_port_bits $block $::plan_east_ports]
set band_top [expr { [lindex [dict get $boxes out_buf] 1] - $::plan_halo }]
set span [expr { ([llength $bits] - 1) * $east_pitch }]
set start [expr { ([lindex $core_box 1] + $band_top + $span) / 2 }]
set track [expr { floor(($start - $east_origin) / $east_step) }]
set y [expr { $east_origin + $track * $east_step }]
set first_y $y
foreach bit $bits {
  place_pin -pin_name $bit -layer M4 -location [list $die_x1 $y] -pin_size {0.240 0.024} \
    -force_to_die_boundary
  set y [expr { $y - $east_pitch }]
}
puts [format "Pins: east %4d pins on M4 from y %.3f down to %.3f um" [llength $bits] $first_y \
  [expr { $y + $east_pitch }]]

# Every port must be placed
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
