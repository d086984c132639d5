# Floorplan fault

# Run: FAULT=macro|pin|chain|layer FAULT_IN=placed.odb FAULT_OUT=copy.odb openroad -exit floorplan_fault.tcl

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find an instance by the end of its unescaped name
proc find_inst { block pattern } {
  foreach inst [$block getInsts] {
    if { [regexp $pattern [string map {\\ {}} [$inst getName]]] } {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

switch $::env(FAULT) {
  macro {
    # Move the second literal buffer 10 um east and turn its pins away
    set inst [find_inst $block {(^|\.)u_lit_buf1\..*u_macro$}]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [expr { $x + 10 * $dbu }] $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts "Fault: moved [$inst getName] to [expr { [$box xMin] / double($dbu) }] um and mirrored it"
  }
  pin {
    # Swap two neighbouring north pins
    set first [lindex [[$block findBTerm {lit_data[0]}] getBPins] 0]
    set second [lindex [[$block findBTerm {lit_data[1]}] getBPins] 0]
    set first_box [lindex [$first getBoxes] 0]
    set second_box [lindex [$second getBoxes] 0]
    set shift [expr { [$second_box xMin] - [$first_box xMin] }]
    foreach {bpin delta} [list $first $shift $second [expr { -$shift }]] {
      set box [lindex [$bpin getBoxes] 0]
      set layer [$box getTechLayer]
      set coordinates [list [expr { [$box xMin] + $delta }] [$box yMin] [expr { [$box xMax] + $delta }] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer {*}$coordinates
    }
    puts "Fault: swapped lit_data\[0\] and lit_data\[1\] on the north edge"
  }
  chain {
    # Break a chain at one scan flop
    foreach inst [$block getInsts] {
      if { [string match SDFH* [[$inst getMaster] getName]] } {
        [$inst findITerm SI] disconnect
        puts "Fault: disconnected SI of [$inst getName]"
        break
      }
    }
  }
  layer {
    # Give one signal net a 10 um wire on M8, above the signal layers
    set tech [[ord::get_db] getTech]
    set net [[$block findBTerm {lit_data[0]}] getNet]
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      set wire [odb::dbWire_create $net]
    }
    set core [$block getCoreArea]
    set x [expr { [$core xMin] + 20 * $dbu }]
    set y [expr { [$core yMin] + 20 * $dbu }]
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath [$tech findLayer M8] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr { $x + 10 * $dbu }] $y
    $encoder end
    puts "Fault: a 10 um M8 wire on net [$net getName]"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULT_OUT)
