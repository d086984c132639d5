# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" } {
  error "scan_en port not found"
}
set enable_net [$enable_port getNet]
if { $enable_net eq "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Collect the plain flops
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match DFFHQN* $master_name] } {
    continue
  }
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE_PATTERNS) {
    if { [string match $pattern [$inst getName]] } {
      set excluded 1
    }
  }
  if { $excluded } {
    lappend kept [$inst getName]
  } else {
    lappend flops $inst
  }
}

# Swap each flop for its scan twin
# swapMaster refuses masters whose pin lists differ (ODB-0045), so each flop
# is rebuilt under its own name and its pins are connected again. SI takes
# the flop's own QN until the chains are stitched after global placement.
set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set twin [$db findMaster [regsub {^DFFHQN} $master_name SDFH]]
  if { $twin eq "NULL" } {
    error "no scan twin for $master_name"
  }
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if { [dict get $nets QN] eq "NULL" } {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_qn"]
  }
  foreach pin {CLK D QN} {
    if { [dict get $nets $pin] ne "NULL" } {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  dict incr swapped "$master_name -> [$twin getName]"
}

# Hold repair off the scan enable
# The net reaches every scan flop, and repair_design spends hours on a net
# of 25,000 loads, so it stays untouched until scan_stitch.tcl builds its
# buffer tree by location after global placement.
$enable_net setDoNotTouch 1

# Report the swap
dict for {pair count} $swapped {
  puts [format "Scan swap: %6d  %s" $count $pair]
}
puts "Scan swap: [llength $kept] flops kept plain by SCAN_EXCLUDE_PATTERNS"
foreach name $kept {
  puts "Scan swap:   kept $name"
}

# Check no plain flop is left
set plain [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match *DFF* $master_name] && ![string match SDF* $master_name] } {
    dict incr plain $master_name
  }
  if { [string match DFFHQx4* $master_name] } {
    error "[$inst getName] is $master_name, which has no scan twin"
  }
  if { [string match DFFHQN* $master_name] && [lsearch -exact $kept [$inst getName]] < 0 } {
    error "[$inst getName] is still $master_name"
  }
}
dict for {master_name count} $plain {
  puts [format "Scan swap: %6d  %s left without scan" $count $master_name]
}
