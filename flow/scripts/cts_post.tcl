# Clock tree completion

source $::env(FLOW_SCRIPT_DIR)/stage_report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the driver of a long leaf to the middle of its loads
# The slew estimate misjudges a leaf whose flops lie far from its driver: on
# closure pass 2 a leaf of u_out's gated descriptor clock, driven from its
# east end with a flop 73.8 um away, read 68.0 ps at SS on these estimates
# and 82.8 ps at TT on the extraction of the finished layout (limit 60),
# while no other clock net read more at TT than 1.07 times its estimate or
# more than 52.2 ps (slewprobe-01). It was the only leaf with a flop more
# than 60 um from its driver; the next ones reached 50.5 um and read at most
# 45.5 ps at TT. A buffer for the far flops alone would leave the wire as
# long, so the driver moves to the middle of its loads' bounding box, which
# halves the longest run; legalization follows below. This runs before the
# memory buffers are made: an earlier form of it, run after them, stopped on
# EST-0104 (inconsistent parasitics state).
set leaf_span_limit [expr { $::env(CTS_LEAF_SPAN_LIMIT) * $dbu }]
set leaf_split_limit [expr { $::env(CTS_LEAF_SPLIT_LIMIT) * $dbu }]
set split_leaves {}
set moved 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  if { !$found } {
    error "cts_post: no location for the driver of [$net getName]"
  }
  set far 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      error "cts_post: no location for [[$iterm getInst] getName]'s clock pin"
    }
    lappend xs $x
    lappend ys $y
    set master [[[$iterm getInst] getMaster] getName]
    if { ([string match *DFF* $master] || [string match SDF* $master]) &&
         abs($x - $driver_x) + abs($y - $driver_y) > $leaf_span_limit } {
      incr far
    }
  }
  if { $far == 0 } {
    continue
  }
  set inst [$driver getInst]
  set centre_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set centre_y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [expr { $old_x + $centre_x - $driver_x }] [expr { $old_y + $centre_y - $driver_y }]
  set longest 0
  foreach x $xs y $ys {
    set longest [expr { max($longest, abs($x - $centre_x) + abs($y - $centre_y)) }]
  }
  puts [format "cts_post: %s had %d flops over %s um from %s; moved to (%.1f, %.1f) um, %.1f um to the furthest load" \
    [$net getName] $far $::env(CTS_LEAF_SPAN_LIMIT) [$inst getName] [expr { double($centre_x) / $dbu }] \
    [expr { double($centre_y) / $dbu }] [expr { double($longest) / $dbu }]]
  incr moved
  if { $longest > $leaf_split_limit } {
    lappend split_leaves $net
  }
}
puts "cts_post: $moved long leaves' drivers moved"

# Split a long leaf in two
# The move above still left clknet_leaf_12_u_huf_build.g_count[0].gated_clk
# of closure pass 7 with 24 flops over 80 um and 47.5 um from its BUFx12 to
# the furthest, and that leaf read 61.3 ps at TT on the extraction against
# the 60 ps limit (signoff-14). A leaf of flops alone whose furthest load
# lies more than CTS_LEAF_SPLIT_LIMIT um from its driver after the move is
# cut across the middle of its longer side: the far half goes to a new
# buffer of the same master at its centre, fed from the same net, and the
# driver moves to the centre of the near half.
set split_leaf_count 0
foreach net $split_leaves {
  set driver NULL
  set loads {}
  set flops_only 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      set master [[[$iterm getInst] getMaster] getName]
      if { ![string match *DFF* $master] && ![string match SDF* $master] } {
        set flops_only 0
      }
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if { !$flops_only || [llength $loads] < 2 } {
    puts "cts_post: [$net getName] not split: its loads are not flops alone"
    continue
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set values [expr { $axis == 1 ? $xs : $ys }]
  set cut [expr { ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2 }]
  set near {}
  set far_half {}
  foreach load $loads {
    if { [lindex $load $axis] < $cut } {
      lappend near $load
    } else {
      lappend far_half $load
    }
  }
  set groups [list $near $far_half]
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_leaf_split_$split_leaf_count]
  set branch [odb::dbNet_create $block clknet_leaf_split_$split_leaf_count]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $branch
  foreach group $groups target [list $inst $buffer] {
    set gx [lmap load $group { lindex $load 1 }]
    set gy [lmap load $group { lindex $load 2 }]
    set cx [expr { ([tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gx]) / 2 }]
    set cy [expr { ([tcl::mathfunc::min {*}$gy] + [tcl::mathfunc::max {*}$gy]) / 2 }]
    $target setLocation $cx $cy
    $target setPlacementStatus PLACED
    if { $target eq $buffer } {
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
    }
    set reach 0
    foreach x $gx y $gy {
      set reach [expr { max($reach, abs($x - $cx) + abs($y - $cy)) }]
    }
    puts [format "cts_post: %s split, %d flops on %s at (%.1f, %.1f) um, %.1f um to the furthest" [$net getName] \
      [llength $group] [$target getName] [expr { double($cx) / $dbu }] [expr { double($cy) / $dbu }] \
      [expr { double($reach) / $dbu }]]
  }
  incr split_leaf_count
}
puts "cts_post: $split_leaf_count long leaves split"

# Collect the register tree's leaf buffers
# A leaf is a tree buffer reached from the clk port through buffers alone
# whose output drives at least one flop. Leaves that drive clock gates only
# arrive a gate and a subtree early, so they are left out.
set leaves {}
set front [list [$block findNet clk]]
while { [llength $front] > 0 } {
  set next {}
  foreach net $front {
    set sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend next [$out getNet]
          }
        }
      } elseif { [string match *DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]] } {
        incr sinks
      }
    }
    if { $sinks > 0 } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend leaves [list [$iterm getInst] $net]
        }
      }
    }
  }
  set front $next
}
puts "cts_post: [llength $leaves] leaf buffers on the register tree"
if { [llength $leaves] == 0 } {
  error "cts_post: no leaf buffer found on the clk tree"
}

# Hang each memory on a buffer of its own beside its clock pins
# The memory is clocked a little before the registers around it. That keeps
# the hold at its data pins, which need 50 ps, without strings of hold
# buffers, and gives its read path the time. Up to closure pass 7 the
# memory's buffer took its input straight from the net one level above the
# nearest leaf, and the wire from that net to the macro's edge (up to 83 um)
# slowed the whole branch: on the tree of that pass clkbuf_3_7_0_clk_regs,
# which also fed u_out_buf's buffer, took 86.6 ps where its neighbours took
# 38 to 52 (grt-15), against 35.0 ps on the same tree before this step, and
# the register tree's flops read up to 685.6 ps at SS against a mean of
# 562.5 (ctsprobe-01); u_cost.u_fse.e1_count behind it then needed 3,364
# hold buffers at the route stage (route-12). Now a tap buffer, placed on the tree buffer
# of that level, takes its input from the net above it and drives the long
# wire, so the tree's nets keep their own wires and the memory keeps its
# depth: tap and memory buffer stand in for that level's buffer and the one
# below it.
set memory_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set memories {}
foreach entry $::memory_clock_pins {
  set iterm [lindex $entry 0]
  set inst [$iterm getInst]
  dict lappend memories [$inst getName] $iterm
}
set index 0
dict for {name iterms} $memories {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  if { !$found } {
    error "cts_post: no location for the clock pin of $name"
  }

  # Put the buffer 2 um outside the macro edge nearest the pin
  set gap [expr { 2 * $dbu }]
  set distances [list \
    [expr { $pin_x - [$box xMin] }] [expr { [$box xMax] - $pin_x }] \
    [expr { $pin_y - [$box yMin] }] [expr { [$box yMax] - $pin_y }]]
  set side [lsearch $distances [tcl::mathfunc::min {*}$distances]]
  set x $pin_x
  set y $pin_y
  switch $side {
    0 { set x [expr { [$box xMin] - $gap }] }
    1 { set x [expr { [$box xMax] + $gap }] }
    2 { set y [expr { [$box yMin] - $gap }] }
    3 { set y [expr { [$box yMax] + $gap }] }
  }

  # Pick the nearest leaf
  set best {}
  set best_distance -1
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_net
    lassign [$leaf_inst getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  # Walk two buffers up from the leaf: the tap stands beside the upper one
  set stand_in $best
  for { set level 0 } { $level < 2 } { incr level } {
    set input_net [[$stand_in findITerm A] getNet]
    set parent {}
    foreach driver [$input_net getITerms] {
      if { [$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
        set parent [$driver getInst]
      }
    }
    if { $parent eq {} } {
      break
    }
    set stand_in $parent
  }
  set tap_net [[$stand_in findITerm A] getNet]

  # Create the tap, the memory's buffer and their nets
  set tap [odb::dbInst_create $block $tap_master clkbuf_memory_tap_$index]
  lassign [$stand_in getLocation] tap_x tap_y
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED
  set tap_out [odb::dbNet_create $block clknet_memory_tap_$index]
  $tap_out setSigType CLOCK
  [$tap findITerm A] connect $tap_net
  [$tap findITerm Y] connect $tap_out
  set buffer [odb::dbInst_create $block $memory_master clkbuf_memory_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_out
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "cts_post: %s on clkbuf_memory_%d behind clkbuf_memory_tap_%d from %s beside %s, leaf %s %.1f um away, tap %.1f um away" \
    $name $index $index [$tap_net getName] [$stand_in getName] [$best getName] \
    [expr { double($best_distance) / $dbu }] [expr { double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu }]]
  incr index
}
global_connect

# Upsize tree drivers where a clock pin's slew is high
# A branch net of 96 um on a BUFx8 reached 61.5 ps at TT after routing
# against the 60 ps clock slew limit (run signoff-01), where this estimate
# read 92.5 ps at the slow corner. Every clock net whose worst input pin
# reads over 75 ps here, about 50 ps at TT, gets the next larger LVT buffer.
set stronger [dict create BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
set clock_slew_target 75

# List a clock net's sinks: register, memory and clock-gate clock pins
# Buffer inputs inside the tree are left out, since splitting a net that
# feeds whole subtrees delays them against the rest of the tree.
proc clock_sinks { sta_net } {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
    if { ![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc upsize_clock_drivers { block stronger target } {
  for { set pass 0 } { $pass < 3 } { incr pass } {
    estimate_parasitics -placement
    set upsized 0
    foreach net [$block getNets] {
      if { [$net getSigType] ne "CLOCK" } {
        continue
      }
      set sta_net [get_nets -quiet [$net getName]]
      if { $sta_net eq "" } {
        continue
      }
      set worst 0
      foreach pin [clock_sinks $sta_net] {
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
      if { $worst <= $target } {
        continue
      }
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if { [$iterm isOutputSignal] && [dict exists $stronger [[$driver getMaster] getName]] } {
          replace_cell [get_cells [$driver getName]] [dict get $stronger [[$driver getMaster] getName]]
          incr upsized
        }
      }
    }
    puts "cts_post: upsized $upsized clock drivers over $target ps"
    if { $upsized == 0 } {
      return
    }
  }
}
upsize_clock_drivers $block $stronger $clock_slew_target

# Give the far loads of what the largest buffer cannot drive a buffer of their own
# The loads are collected first, since the estimate must not be read between
# two insertions.
estimate_parasitics -placement
set splits {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if { $sta_net eq "" } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin [clock_sinks $sta_net] {
    if { [get_property $pin slew_max] > $clock_slew_target } {
      lappend far $pin
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      lassign [$inst getLocation] x y
      set sum_x [expr { $sum_x + double($x) / $dbu }]
      set sum_y [expr { $sum_y + double($y) / $dbu }]
    }
  }
  if { [llength $far] > 0 } {
    lappend splits [list $sta_net [$net getName] $far [expr { $sum_x / [llength $far] }] \
      [expr { $sum_y / [llength $far] }]]
  }
}
set split_index 0
foreach split $splits {
  lassign $split sta_net name far x y
  set made [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $sta_net -load_pins $far \
    -location [list $x $y] -buffer_name clkbuf_split_$split_index -net_name clknet_split_$split_index]
  set buffer [$block findInst [get_full_name $made]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  puts [format "cts_post: %s split, %d loads on %s at (%.1f, %.1f) um" $name [llength $far] \
    [$buffer getName] $x $y]
  incr split_index
}
upsize_clock_drivers $block $stronger $clock_slew_target

# Free the SLVT cells for timing repair
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE_CELLS)

# Time with the built tree
# The port budgets count from the mean clock arrival, which moves with the
# tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_PATH)
estimate_parasitics -placement

source $::env(FLOW_SCRIPT_DIR)/clock_eco.tcl

# Balance the gated subtrees against the mean of all flops
# Early gates get buffers in front of their clock pins, late ones a feed from
# higher in the tree (clock_eco.tcl).
delay_early_gates clk $::env(CTS_GATE_EARLY_LIMIT) $::env(CTS_GATE_EARLY_TARGET) BUFx4_ASAP7_75t_L 25 4
advance_late_gates clk $::env(CTS_GATE_LATE_LIMIT) 4 $::env(PORT_BRANCH_LATENESS)
estimate_parasitics -placement

# Give late port registers a branch of their own
# The tree builder leaves gated leaves unbalanced against the free branches:
# one port register of the closure pass read 75.5 ps after the mean of the
# 581 at SS, against 62.5 (signoff-02). The ECO can mend that only with a
# detailed route of the whole block (eco-02), so it is mended here.
balance_port_clocks clk [get_ports {lit_* seq_* mf_* out_* scan_in* scan_out*}] \
  $::env(CTS_PORT_SKEW_LIMIT) 4 $::env(PORT_BRANCH_LATENESS)
estimate_parasitics -placement

# Delay early port registers on their own leaves
# The gated copy tree of u_input left the first register of a scan chain
# 90.7 ps before the mean at SS (signoff-11); the ECO moves only late ones.
delay_early_port_clocks clk [get_ports {lit_* seq_* mf_* out_* scan_in* scan_out*}] \
  $::env(CTS_EARLY_PORT_LIMIT) $::env(CTS_EARLY_PORT_TARGET) 6 BUFx4_ASAP7_75t_L

# Hold margin at the memories' data pins
# Placement and global-route estimates shorten less than the extraction on
# the paths into the memories: at 1,102 memory data pins of the closure pass
# the hold slack fell by 14 ps at the median and 41 ps at most from global
# route to extraction, and 62 missed hold at FF (signoff-02). Their clock
# pins get a larger hold uncertainty in the flow, so that repair leaves them
# 50 ps on estimates; the sign-off constraints keep the specification's.
memory_hold_uncertainty $::env(MEMORY_HOLD_UNCERTAINTY)
puts "cts_post: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup and hold
repair_timing_helper

# Legalize the new and resized cells
detailed_placement
check_placement -verbose

stage_report 4_cts -placement
