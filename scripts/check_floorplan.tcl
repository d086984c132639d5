# Floorplan and scan check

# Run: CHECK_DB=placed.odb FLOW_CONFIG=flow/config.mk openroad -exit check_floorplan.tcl

set passed 0
set failed 0
set open_items 0

# Read the open items of this check from the pending list
# A row 'check_floorplan/ITEM reason' names an item whose spaces are written
# as underscores. A listed miss is still run and printed, as OPEN.
set pending [dict create]
set pending_path [file join [file dirname [file normalize [info script]]] .. signoff pending]
if { [file exists $pending_path] } {
  set channel [open $pending_path]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^check_floorplan/(\S+)\s+(.*)$} $line -> item reason] } {
      dict set pending $item $reason
    }
  }
  close $channel
}

proc result { ok name detail } {
  set key [string map {" " _} $name]
  if { $ok } {
    incr ::passed
    puts [format "PASS  %-28s %s" $name $detail]
    if { [dict exists $::pending $key] } {
      puts "      note: check_floorplan/$key is listed as open but passes, so its row can go"
    }
  } elseif { [dict exists $::pending $key] } {
    incr ::open_items
    puts [format "OPEN  %-28s %s" $name $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-28s %s" $name $detail]
  }
}

# Read the flow's settings
set settings [dict create]
set channel [open $::env(FLOW_CONFIG)]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $channel
set config_dir [file dirname [file normalize $::env(FLOW_CONFIG)]]
source [file join $config_dir scripts floorplan_plan.tcl]
puts "Check: settings from $::env(FLOW_CONFIG)"

# Read the placed database
puts "Check: database $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { double($value) / $::dbu }]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] eq "CORE_SPACER" } {
    # Fill cells of the routed layout take no logic area
    continue
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100 * ($cell_area + $macro_area) / $core_area }]
set target [dict get $settings CORE_TARGET_UTILIZATION]
result [expr { $utilization >= $target - 1.0 && $utilization <= $target + 6.0 }] utilization \
  [format "%.2f %% of %.0f um2, fill excluded (target %s %%, placed band %.0f to %.0f %%)" $utilization $core_area \
    $target [expr { $target - 1.0 }] [expr { $target + 6.0 }]]

# Aspect
set aspect [expr { [um [$core dx]] / [um [$core dy]] }]
set aspect_target [dict get $settings CORE_TARGET_ASPECT]
result [expr { abs($aspect / $aspect_target - 1) <= 0.02 }] aspect \
  [format "%.3f (%.3f x %.3f um, target %s +-2 %%)" $aspect [um [$core dx]] [um [$core dy]] $aspect_target]

# Macros
set sizes [dict create]
foreach master_name {fakeram_256x128 fakeregfile_64x64 fakeram7_256x32} {
  set master [[ord::get_db] findMaster $master_name]
  dict set sizes $master_name [list [um [$master getWidth]] [um [$master getHeight]]]
}
set boxes [plan_macro_boxes $core_box $sizes]
if { [catch { set slots [plan_slot_instances $block] } message] } {
  result 0 macro_slots $message
  set slots [dict create]
} else {
  result 1 macro_slots "[dict size $slots] macros, one in each slot"
}
set grid [expr { [$tech getManufacturingGrid] }]
dict for {slot inst} $slots {
  lassign [dict get $boxes $slot] x0 y0 x1 y1 orientation pin_side
  set box [$inst getBBox]
  set offset [expr { max(abs([um [$box xMin]] - $x0), abs([um [$box yMin]] - $y0)) }]
  result [expr { $offset <= 0.1 }] "macro $slot place" [format "%s at %.3f %.3f, plan %.3f %.3f" \
    [$inst getName] [um [$box xMin]] [um [$box yMin]] $x0 $y0]
  result [expr { [$inst getOrient] eq $orientation }] "macro $slot orient" \
    "[$inst getOrient], plan $orientation"
  lassign [$inst getOrigin] origin_x origin_y
  result [expr { $origin_x % $grid == 0 && $origin_y % $grid == 0 && [$inst isFixed] }] \
    "macro $slot grid" "origin on the [um $grid] um grid, status [$inst getPlacementStatus]"

  # Find the pins' side and the side of the logic on them
  set centre_x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set pin_x 0.0
  set pin_count 0
  set logic_west 0
  set logic_east 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr { $pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
    incr pin_count
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell eq $inst || [[$cell getMaster] getType] eq "BLOCK" } {
        continue
      }
      lassign [$cell getLocation] cell_x cell_y
      if { $cell_x < $centre_x } {
        incr logic_west
      } else {
        incr logic_east
      }
    }
  }
  set actual_side [expr { $pin_x / $pin_count < $centre_x ? "west" : "east" }]
  set logic_side [expr { $logic_west == $logic_east ? "even" : \
    ($logic_west > $logic_east ? "west" : "east") }]
  result [expr { $actual_side eq $pin_side && $logic_side eq $pin_side }] "macro $slot pins" \
    "pins face $actual_side, plan $pin_side; cells on them $logic_west west, $logic_east east"
}

# Macros inside the core and apart
set macro_list [dict values $slots]
set overlaps 0
set outside 0
foreach inst $macro_list {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
    || [$box yMax] > [$core yMax] } {
    incr outside
  }
  foreach other $macro_list {
    if { $other eq $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      incr overlaps
    }
  }
}
result [expr { $outside == 0 && $overlaps == 0 }] "macros legal" \
  "$outside outside the core, [expr { $overlaps / 2 }] overlapping pairs"

# Keep-outs
set halo [expr { round($::plan_halo * $dbu) }]
set pin_halo [expr { round($::plan_pin_halo * $dbu) }]
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  set blockage_box [$blockage getBBox]
  set entry [list [$blockage_box xMin] [$blockage_box yMin] [$blockage_box xMax] [$blockage_box yMax]]
  if { [$blockage isSoft] } {
    lappend soft $entry
  } else {
    lappend hard [concat $entry [list [$blockage getInstance]]]
  }
}
dict for {slot inst} $slots {
  set pin_side [lindex [dict get $boxes $slot] 5]
  set left [expr { $pin_side eq "west" ? $pin_halo : $halo }]
  set right [expr { $pin_side eq "east" ? $pin_halo : $halo }]
  set box [$inst getBBox]
  set want [list [expr { max([$box xMin] - $left, [$core xMin]) }] \
    [expr { max([$box yMin] - $halo, [$core yMin]) }] [expr { min([$box xMax] + $right, [$core xMax]) }] \
    [expr { min([$box yMax] + $halo, [$core yMax]) }]]
  set covered 0
  foreach entry $hard {
    lassign $entry bx0 by0 bx1 by1 owner
    if { $owner eq $inst && $bx0 <= [lindex $want 0] && $by0 <= [lindex $want 1] \
      && $bx1 >= [lindex $want 2] && $by1 >= [lindex $want 3] } {
      set covered 1
    }
  }
  result $covered "keep-out $slot" \
    [format "hard blockage of the macro %s (%.0f um on the %s side, %.0f um elsewhere)" \
      [expr { $covered ? "covers it" : "missing" }] $::plan_pin_halo $pin_side $::plan_halo]
}
result [expr { [llength $soft] >= 3 }] "channel blockages" "[llength $soft] soft blockages over the bus channels"

# No cell in a keep-out
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  foreach entry $hard {
    lassign $entry bx0 by0 bx1 by1
    if { [$box xMin] < $bx1 && [$box xMax] > $bx0 && [$box yMin] < $by1 && [$box yMax] > $by0 } {
      incr intruders
      break
    }
  }
}
result [expr { $intruders == 0 }] "keep-outs empty" "$intruders cells inside a hard keep-out"

# Ports on their edges in order
proc pin_box { bterm } {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      return [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return {}
}
set group_centres [dict create]
set previous_x -1
set north_ok 1
set north_detail ""
foreach {group names} $::plan_north_groups {
  set xs {}
  foreach name [plan_port_bits $block $names] {
    set shape [pin_box [$block findBTerm $name]]
    if { $shape eq {} } {
      set north_ok 0
      append north_detail " $name unplaced"
      continue
    }
    lassign $shape layer x0 y0 x1 y1
    set x [expr { ($x0 + $x1) / 2 }]
    if { $layer ne "M5" || $y1 != [$die yMax] || $x <= $previous_x } {
      set north_ok 0
      append north_detail " $name"
    }
    set previous_x $x
    lappend xs $x
  }
  if { [llength $xs] > 0 } {
    dict set group_centres $group [um [expr { ([lindex $xs 0] + [lindex $xs end]) / 2 }]]
  }
}
result $north_ok "north ports" [expr { $north_ok ? "lit seq mf out on M5, west to east in bit order" \
  : "out of place or order:[string range $north_detail 0 300]" }]
set previous_y [expr { [$die yMax] + 1 }]
set east_ok 1
set east_detail ""
set east_bits [plan_port_bits $block $::plan_east_ports]
foreach name $east_bits {
  set shape [pin_box [$block findBTerm $name]]
  if { $shape eq {} } {
    set east_ok 0
    append east_detail " $name unplaced"
    continue
  }
  lassign $shape layer x0 y0 x1 y1
  set y [expr { ($y0 + $y1) / 2 }]
  if { $layer ne "M4" || $x1 != [$die xMax] || $y >= $previous_y } {
    set east_ok 0
    append east_detail " $name"
  }
  set previous_y $y
}
result $east_ok "east ports" [expr { $east_ok ? "[llength $east_bits] ports on M4, north to south in order" \
  : "out of place or order:[string range $east_detail 0 300]" }]
set port_count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    incr port_count
  }
}
set planned [expr { [llength $east_bits] + [llength [plan_port_bits $block \
  [concat {*}[dict values $::plan_north_groups]]]] }]
result [expr { $port_count == $planned }] "ports planned" "$planned of $port_count signal ports in the pin plan"

# Groups over their macros
set spans [dict create \
  lit [list [lindex [dict get $boxes lit_buf0] 0] [lindex [dict get $boxes hist2] 2]] \
  seq [list [lindex [dict get $boxes seq_buf0] 0] [lindex [dict get $boxes seq_buf1] 2]] \
  out [list [lindex [dict get $boxes seq_buf1] 2] [lindex $core_box 2]]]
dict for {group span} $spans {
  set centre [expr { [dict exists $group_centres $group] ? [dict get $group_centres $group] : -1 }]
  result [expr { $centre >= [lindex $span 0] && $centre <= [lindex $span 1] }] "pins over $group" \
    [format "group centre %.1f um, macros from %.1f to %.1f um" $centre {*}$span]
}

# Routing layers
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
result [expr { $max_level <= [[$tech findLayer M7] getRoutingLevel] }] "signal layers" \
  "MAX_ROUTING_LAYER $max_layer, signals on M1 to M7"
set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  # Walk the wire's encoding: each path point, junction and via names the
  # layer it lies on.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_POINT $odb::dbWireDecoder_VIA \
        $odb::dbWireDecoder_TECH_VIA] && [[$decoder getLayer] getRoutingLevel] > 7 } {
      incr high_wires
    }
  }
}
result [expr { $high_wires == 0 }] "signal wires" "$high_wires signal wire shapes above M7"
set strap_layers [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set length [um [expr { max([$wire getDX], [$wire getDY]) }]]
      if { $length > 5.0 && ($layer ni {M1 M2} || [$wire getWireShapeType] ne "FOLLOWPIN") } {
        dict incr strap_layers $layer
      }
    }
  }
}
set stray [dict filter $strap_layers script {layer count} { expr { $layer ni {M8 M9} } }]
result [expr { [dict size $stray] == 0 && [dict size $strap_layers] > 0 }] "power straps" \
  "straps by layer: $strap_layers; rails on M1 and M2 only"

# Scan chains
# A flop's domain is the port that its clock comes from, through buffers
# and clock gates. Each net's root is kept, since clock nets are large.
set clock_roots [dict create]
proc clock_root { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return ""
  }
  if { [dict exists $::clock_roots $net] } {
    return [dict get $::clock_roots $net]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if { $root eq "" } {
    foreach net_iterm [$net getITerms] {
      if { [$net_iterm isOutputSignal] } {
        set inst [$net_iterm getInst]
        foreach pin {CLK A} {
          set input [$inst findITerm $pin]
          if { $input ne "NULL" } {
            set root [clock_root $input]
            break
          }
        }
        break
      }
    }
  }
  dict set ::clock_roots $net $root
  return $root
}

# Follow a net through buffers to scan inputs and ports
proc next_in_chain { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* $master_name] && $pin eq "SI" } {
        lappend found [list flop $inst]
      } elseif { [string match BUF* $master_name] && $pin eq "A" } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chain_count [expr { [dict get $settings SCAN_CHAINS_CLK] + [dict get $settings SCAN_CHAINS_APB] }]
set limit [dict get $settings SCAN_CHAIN_LIMIT]
set sync_patterns [dict get $settings SCAN_SYNC_PATTERNS]
set visited [dict create]
set domain_counts [dict create]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set head [$block findBTerm "scan_in\[$chain\]"]
  set net [expr { $head eq "NULL" ? "NULL" : [$head getNet] }]
  set length 0
  set domains [dict create]
  set tail ""
  set problem ""
  while { $net ne "NULL" && $problem eq "" } {
    set found [next_in_chain $net]
    set flops [lsearch -all -inline -index 0 $found flop]
    set ports [lsearch -all -inline -index 0 $found port]
    if { [llength $flops] == 1 } {
      set flop [lindex $flops 0 1]
      if { [dict exists $visited $flop] } {
        set problem "loops back"
        break
      }
      dict set visited $flop 1
      dict set domains [clock_root [$flop findITerm CLK]] 1
      incr length
      set tail $flop
      set net [[$flop findITerm QN] getNet]
    } elseif { [llength $flops] == 0 && [llength $ports] == 1 } {
      if { [lindex $ports 0 1] ne "scan_out\[$chain\]" } {
        set problem "ends on [lindex $ports 0 1]"
      }
      break
    } else {
      set problem "[llength $flops] scan inputs and [llength $ports] ports after flop $length"
      break
    }
  }
  if { $net eq "NULL" && $problem eq "" } {
    set problem "is not connected"
  }
  set tail_name [expr { $tail eq "" ? "" : [$tail getName] }]
  foreach pattern $sync_patterns {
    if { [string match $pattern $tail_name] } {
      set problem "ends on a synchronizer's first stage"
    }
  }
  set domain [join [dict keys $domains] ","]
  dict incr domain_counts $domain
  result [expr { $problem eq "" && $length > 0 && $length <= $limit && [dict size $domains] == 1 }] \
    "scan chain $chain" [format "%5d flops, domain %s%s" $length $domain \
      [expr { $problem eq "" ? "" : ", $problem" }]]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
result [expr { $scan_flops == [dict size $visited] }] "scan coverage" \
  "[dict size $visited] of $scan_flops scan flops on a chain"
set clk_chains [expr { [dict exists $domain_counts clk] ? [dict get $domain_counts clk] : 0 }]
set apb_chains [expr { [dict exists $domain_counts apb_pclk] ? [dict get $domain_counts apb_pclk] : 0 }]
result [expr { $clk_chains == [dict get $settings SCAN_CHAINS_CLK] \
  && $apb_chains == [dict get $settings SCAN_CHAINS_APB] }] "scan domains" \
  "$clk_chains chains in clk, $apb_chains in apb_pclk"

# Scan enable
set enable_net [[$block findBTerm scan_en] getNet]
set enabled [dict create]
set nets [list $enable_net]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "SE" && [string match SDFH* [[$inst getMaster] getName]] } {
      dict set enabled $inst 1
    } elseif { $pin eq "A" && [string match BUF* [[$inst getMaster] getName]] } {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
result [expr { [dict size $enabled] == $scan_flops }] "scan enable" \
  "[dict size $enabled] of $scan_flops scan flops have SE on scan_en"

puts "check_floorplan: $passed passed, $failed failed, $open_items open"
if { $failed > 0 } {
  exit 1
}
