# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace each scan flop's clock back to its port
# The trace passes buffers, inverters and clock gates, so a flop behind a
# gate counts in the domain of the gate's clock. Each net's root is kept,
# since the clock nets have thousands of loads.
set ::clock_roots [dict create]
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

# Collect the scan flops by clock domain
set domains [dict create clk {} apb_pclk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if { ![dict exists $domains $root] } {
    error "scan flop [$inst getName] is clocked from '$root', not clk or apb_pclk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# Find the clock gate or port that drives a flop's clock pin
proc clock_source { inst } {
  set net [[$inst findITerm CLK] getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach net_iterm [$net getITerms] {
    if { [$net_iterm isOutputSignal] } {
      return [[$net_iterm getInst] getName]
    }
  }
  return ""
}

# Order flops along a serpentine of 10 um bands
proc serpentine { flops band } {
  set ordered {}
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr { [lindex $flop 2] / $band }] $flop
  }
  set reverse 0
  foreach key [lsort -integer [dict keys $bands]] {
    if { $reverse } {
      lappend ordered {*}[lsort -integer -decreasing -index 1 [dict get $bands $key]]
    } else {
      lappend ordered {*}[lsort -integer -increasing -index 1 [dict get $bands $key]]
    }
    set reverse [expr { !$reverse }]
  }
  return $ordered
}

# Find or make the net on a port
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Free a scan output from its tie
# The RTL ties every scan_out bit low, and the port may have a buffer by
# now. Each driver that is left with no load goes, back to the tie cell.
proc free_port { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    return
  }
  $bterm disconnect
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver eq "" } {
      return
    }
    set master_name [[$driver getMaster] getName]
    set next "NULL"
    if { [string match BUF* $master_name] } {
      set next [[$driver findITerm A] getNet]
    } elseif { ![string match TIE* $master_name] } {
      return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Check whether a flop is a synchronizer's first stage
proc is_sync_first { inst } {
  foreach pattern $::env(SCAN_SYNC_PATTERNS) {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

# Plan the chains
set plan [list clk $::env(SCAN_CHAINS_CLK) apb_pclk $::env(SCAN_CHAINS_APB)]
set chain_index 0
set report {}
foreach {domain count} $plan {
  set ordered [serpentine [dict get $domains $domain] [expr { 10 * $dbu }]]
  set total [llength $ordered]
  if { $total == 0 } {
    error "no scan flops in the $domain domain"
  }
  set start 0
  for { set i 0 } { $i < $count } { incr i } {
    set end [expr { (($i + 1) * $total) / $count }]
    set chain [lmap entry [lrange $ordered $start [expr { $end - 1 }]] { lindex $entry 0 }]
    set start $end

    # Keep the flops behind each clock gate together
    # Flops behind one gate share a subtree of the clock tree, so the shift
    # path between neighbours sees little skew and needs no hold buffers.
    # The gates follow in the order the serpentine first meets them.
    set groups [dict create]
    foreach flop $chain {
      dict lappend groups [clock_source $flop] $flop
    }
    # End the chain on a flop that the clock port reaches without a gate
    # The tail drives scan_out, a port whose budget counts from the mean
    # clock arrival at the port registers. A gated tail arrives a gate later
    # and has no buffered ancestor to move to: chain 10's tail, behind a
    # lane's half-word gate, read 97.8 ps after the mean on finish-05's
    # extraction, against 62.5 (scripts/clock_probe.tcl). The ungated group
    # goes last.
    if { [dict exists $groups $domain] } {
      set ungated [dict get $groups $domain]
      dict unset groups $domain
      dict set groups $domain $ungated
    } else {
      puts "scan_stitch: chain $chain_index has no ungated flop to end on"
    }
    set chain [concat {*}[dict values $groups]]

    # Move a synchronizer's first stage away from the chain's end
    set tail [expr { [llength $chain] - 1 }]
    while { $tail > 0 && [is_sync_first [lindex $chain end]] } {
      set last [lindex $chain end]
      set chain [lreplace $chain end end]
      set chain [linsert $chain [expr { [llength $chain] - 1 }] $last]
      incr tail -1
    }
    if { [is_sync_first [lindex $chain end]] } {
      error "chain $chain_index ends on a synchronizer's first stage"
    }

    # Stitch head to tail
    set previous [port_net $block "scan_in\[$chain_index\]"]
    foreach flop $chain {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    free_port $block "scan_out\[$chain_index\]"
    [$block findBTerm "scan_out\[$chain_index\]"] connect $previous
    set over ""
    if { [llength $chain] > $::env(SCAN_CHAIN_LIMIT) } {
      set over "  over the limit of $::env(SCAN_CHAIN_LIMIT)"
    }
    lappend report [format "chain %2d  %-8s %5d flops  head %s  tail %s%s" $chain_index $domain \
      [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName] $over]
    incr chain_index
  }
}

# Buffer a scan port at its pin
# buffer_ports ran before the chains existed, so the chain ends would meet
# their ports with no buffer. The buffer is placed inside the core edge
# nearest the pin, and detailed placement legalizes it.
proc buffer_port { block name } {
  set db [ord::get_db]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set buffer_name "scan_port_[string map {\[ _ \] {}} $name]"
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $buffer_name]
  set buffered [odb::dbNet_create $block "${buffer_name}_net"]
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
  } else {
    $bterm disconnect
    $bterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered

  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Buffer every scan port
for { set index 0 } { $index < $chain_index } { incr index } {
  buffer_port $block "scan_in\[$index\]"
  buffer_port $block "scan_out\[$index\]"
}
lappend report "scan ports: [expr { 2 * $chain_index }] port buffers"

# Split loads into groups of at most a limit, by halves of the longer side
proc split_loads { loads limit } {
  if { [llength $loads] <= $limit } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $index $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_loads [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

# Build a buffer tree by location
# Loads are split into groups of 32, each driven by its own buffer at the
# group's centre, level by level up to the net's driver. repair_design would
# otherwise chain buffers along the net, which put about 20 in series on
# the core reset.
proc build_tree { block net prefix } {
  set db [ord::get_db]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set level 0
  set counts {}
  while { [llength $loads] > 32 } {
    set master [$db findMaster [expr { $level == 0 ? "BUFx4_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L" }]]
    set next {}
    set group_index 0
    foreach group [split_loads $loads 32] {
      set name "${prefix}_${level}_$group_index"
      set buffer [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $group_net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $group_net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr { $sum_x / [llength $group] }]
      set y [expr { $sum_y / [llength $group] }]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr group_index
    }
    lappend counts $group_index
    set loads $next
    incr level
  }
  foreach load $loads {
    [lindex $load 0] connect $net
  }
  return $counts
}

# Check whether a net carries a clock
proc is_clock_net { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# Build the scan enable tree
set enable_net [[[lindex [dict get $domains clk] 0 0] findITerm SE] getNet]
$enable_net setDoNotTouch 0
set counts [build_tree $block $enable_net scan_enable]
lappend report "scan enable tree: [join $counts { and }] buffers by level"

# Build trees for the other nets of more than 256 loads
set tree_index 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] } {
    continue
  }
  if { [llength [$net getITerms]] <= 257 || [is_clock_net $net] } {
    continue
  }
  set loads [llength [$net getITerms]]
  set counts [build_tree $block $net fanout_tree_$tree_index]
  lappend report "fanout tree $tree_index: net [$net getName], $loads pins, [join $counts { and }] buffers by level"
  incr tree_index
}

# Report the chains and the tree
foreach line $report {
  puts "Scan: $line"
}
set channel [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
puts $channel [join $report "\n"]
close $channel
