# Macro placement

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr { double([$core xMin]) / $dbu }] [expr { double([$core yMin]) / $dbu }] \
  [expr { double([$core xMax]) / $dbu }] [expr { double([$core yMax]) / $dbu }]]

# Read the masters' sizes
foreach master_name {fakeram_256x128 fakeregfile_64x64 fakeram7_256x32} {
  set master [[ord::get_db] findMaster $master_name]
  dict set sizes $master_name [list [expr { double([$master getWidth]) / $dbu }] \
    [expr { double([$master getHeight]) / $dbu }]]
}
set boxes [plan_macro_boxes $core_box $sizes]

# Place each slot's macro
dict for {slot inst} [plan_slot_instances $block] {
  lassign [dict get $boxes $slot] x0 y0 x1 y1 orientation pin_side
  place_macro -macro_name [$inst getName] -location [list $x0 $y0] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macros: %-8s %-44s %-3s at %8.3f %8.3f  pins %s" $slot [$inst getName] \
    [$inst getOrient] [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    $pin_side]
}
