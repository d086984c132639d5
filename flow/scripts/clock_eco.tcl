# Clock network repairs

# Collect the nets of a clock network
# The trace starts at the clock's port and passes buffers, inverters and
# clock gates.
proc clock_network_nets { port } {
  set block [ord::get_db_block]
  set nets {}
  set front [list [[$block findBTerm $port] getNet]]
  while { [llength $front] > 0 } {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]] } {
          continue
        }
        if { [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK" } {
          continue
        }
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  return $nets
}

# Swap SLVT cells on a clock network to LVT
# Repair of long wires before the tree may put SLVT buffers on the clock
# port's net, and the cell list bars SLVT clock cells.
proc clock_network_lvt { port } {
  set db [ord::get_db]
  set swapped 0
  set nets [clock_network_nets $port]
  foreach net $nets {
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if { ![string match *_ASAP7_75t_SL $name] } {
        continue
      }
      set lvt [$db findMaster [string range $name 0 end-2]L]
      if { $lvt eq "NULL" } {
        error "clock_network_lvt: no LVT twin of $name"
      }
      $inst swapMaster $lvt
      incr swapped
      puts "clock_network_lvt: [$inst getName] $name to [$lvt getName]"
    }
  }
  puts "clock_network_lvt: $port has [llength $nets] nets, $swapped SLVT cells swapped"
}

# Set or clear the flow's hold uncertainty at the memories' clock pins
# With a value, the 17 clock pins get that hold uncertainty; with none, what
# was set on them goes, and the clock's own uncertainty from the SDC holds.
proc memory_hold_uncertainty { {value ""} } {
  set pins [get_pins -of_objects [get_cells *u_macro] -filter "name==clk||name==rclk||name==wclk"]
  if { [llength $pins] != 17 } {
    error "memory_hold_uncertainty: [llength $pins] memory clock pins found, 17 expected"
  }
  if { $value eq "" } {
    unset_clock_uncertainty -hold $pins
    puts "memory_hold_uncertainty: cleared on [llength $pins] memory clock pins"
  } else {
    set_clock_uncertainty -hold $value $pins
    puts "memory_hold_uncertainty: $value ps on [llength $pins] memory clock pins"
  }
}

# The registers on paths from and to the ports, as a dict keyed by the
# timer's cell names (scripts/clock_probe.tcl reads them too)
proc port_registers { ports } {
  set registers [dict create]
  foreach path [find_timing_paths -from $ports -group_path_count 10000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to $ports -group_path_count 10000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  return $registers
}

# The clock arrivals of a clock's port registers, in ps on the parasitics
# loaded, as a dict: arrivals (timer cell name to arrival), instances (timer
# cell name to database instance) and mean
# The timer's names differ from the database's in their escapes, so each
# flop is found by the timer's name of its own cell.
proc port_register_arrivals { clock_name ports } {
  set block [ord::get_db_block]
  set registers [port_registers $ports]
  set arrivals [dict create]
  set instances [dict create]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![string match SDF* $name] && ![string match DFF* $name] } {
      continue
    }
    set cell [get_full_name [get_cells [$inst getName]]]
    if { ![dict exists $registers $cell] } {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"]
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || [llength $clocks] != 1 || [get_name $clocks] ne $clock_name } {
      continue
    }
    dict set arrivals $cell $arrival
    dict set instances $cell $inst
  }
  if { [dict size $arrivals] == 0 } {
    error "port_clock: no port register of $clock_name found"
  }
  set values [dict values $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [dict create arrivals $arrivals instances $instances mean $mean]
}

# Give late port registers a clock branch of their own
# The port budgets count from the mean clock arrival at the port registers,
# and each port register must be clocked within 5% of the period of it. The
# late port registers move, leaf by leaf, to a new buffer fed from the
# ancestor net that brings them nearest that mean. The arrivals are read on
# the parasitics loaded (the extraction in the ECO) before anything changes,
# and no net is estimated again here: an estimate of the whole block would
# replace the extraction that the repair after this must see.
#
# A new branch comes out later than predicted, since the prediction counts no
# wire from the tap to the new buffer (and, up to closure pass 3, since the
# new buffer was a BUFx4 where the leaf's was larger): on closure pass 3 five
# branches of 24 registers each, hung from the leaf net that fed them at a
# predicted +30.1 to +33.0 ps, read 85.2 ps after the mean at SS in sign-off
# (signoff-07), and on the extraction the ECO predicted +56.5 to +58.7 ps
# for registers that read +85.4 to +90.0. Each tap is therefore judged by its
# prediction plus lateness (ps), and a tap one level further up, predicted
# early, wins over one predicted a little late.
proc balance_port_clocks { clock_name ports limit depth {lateness 0} } {
  set block [ord::get_db_block]

  # Their clock arrivals and mean
  set found [port_register_arrivals $clock_name $ports]
  set arrivals [dict get $found arrivals]
  set instances [dict get $found instances]
  set mean [dict get $found mean]
  puts [format "port_clock: %s mean arrival %.1f ps over %d port registers" $clock_name $mean \
    [dict size $arrivals]]

  # The late ones, by leaf net
  set leaves [dict create]
  set leaf_nets [dict create]
  dict for {cell arrival} $arrivals {
    if { $arrival - $mean <= $limit } {
      continue
    }
    set iterm [[dict get $instances $cell] findITerm CLK]
    set net [$iterm getNet]
    dict lappend leaves [$net getName] $iterm
    dict set leaf_nets [$net getName] $net
    puts [format "port_clock: %s at %.1f ps, %+.1f ps from the mean" $cell $arrival [expr { $arrival - $mean }]]
  }

  # Feed each leaf's late registers from a new buffer
  # The new buffer and its stub stand in for the leaf's own buffer and wire,
  # so a register's arrival from an ancestor net is predicted as the arrival
  # at that net's driver output plus what the register now gets after the
  # leaf buffer's input.
  set index 0
  while { [$block findInst clkbuf_port_$index] ne "NULL" } {
    incr index
  }
  set first $index
  dict for {leaf iterms} $leaves {
    set net [dict get $leaf_nets $leaf]
    set leaf_driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set leaf_driver [$iterm getInst]
      }
    }
    if { $leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]] } {
      puts "port_clock: $leaf has no buffered driver, [llength $iterms] registers left"
      continue
    }
    set leaf_in [get_property [get_pins -of_objects [get_cells [$leaf_driver getName]] -filter "name==A"] \
      arrival_max_rise]
    set latest 0
    dict for {cell inst} $instances {
      if { [lsearch -exact $iterms [$inst findITerm CLK]] >= 0 } {
        set latest [expr { max($latest, [dict get $arrivals $cell]) }]
      }
    }
    set after_leaf [expr { $latest - $leaf_in }]

    set best ""
    set best_offset 0
    set net [[$leaf_driver findITerm A] getNet]
    set driver $leaf_driver
    for { set level 0 } { $level < $depth } { incr level } {
      # net is the input net of driver; measure at its own driver's output
      set source ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set source $iterm
        }
      }
      if { $source eq "" } {
        break
      }
      set source_inst [$source getInst]
      set source_pin [get_pins -of_objects [get_cells [$source_inst getName]] \
        -filter "name==[[$source getMTerm] getName]"]
      set offset [expr { [get_property $source_pin arrival_max_rise] + $after_leaf - $mean + $lateness }]
      puts [format "port_clock: %s from %s predicts %+.1f ps with %.1f ps of lateness" $leaf [$net getName] \
        $offset $lateness]
      if { $best eq "" || abs($offset) < abs($best_offset) } {
        set best $net
        set best_offset $offset
      }
      if { ![string match BUF* [[$source_inst getMaster] getName]] } {
        break
      }
      set net [[$source_inst findITerm A] getNet]
    }
    if { $best eq "" || abs($best_offset) >= $latest - $mean } {
      puts "port_clock: $leaf has no ancestor nearer the mean, [llength $iterms] registers left"
      continue
    }

    # Place the buffer at the registers' centre and connect it once
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $iterms]
    # The new buffer is the leaf buffer's own master, since the prediction
    # takes the leaf's delay after its buffer input. On closure pass 3 the
    # step put a BUFx4 where the leaves were BUFx8, and the 24-register
    # branches of u_out read +75.9 to +77.3 ps even on the placement
    # estimates of the finished layout (clockprobe-02), against +30.1 to
    # +33.0 ps predicted (cts-11).
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] clkbuf_port_$index]
    $buffer setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clknet_port_$index]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $best
    puts [format "port_clock: %d registers of %s on clkbuf_port_%d from %s, predicted %+.1f ps from the mean" \
      $count $leaf $index [$best getName] $best_offset]
    incr index
  }
  puts "port_clock: $clock_name gave [expr { $index - $first }] branches"
}

# Clock offsets of the given registers from their mean, as a list: a dict
# of timer cell name to offset (ps), the mean, the earliest and the latest
proc port_clock_offsets { cells } {
  set arrivals [dict create]
  foreach cell $cells {
    dict set arrivals $cell [get_property [get_pins -of_objects [get_cells $cell] -filter "name==CLK"] \
      arrival_max_rise]
  }
  set values [dict values $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set offsets [dict map {cell arrival} $arrivals { expr { $arrival - $mean } }]
  set sorted [lsort -real [dict values $offsets]]
  return [list $offsets $mean [lindex $sorted 0] [lindex $sorted end]]
}

# Delay early port registers behind buffers of their own
# The tree builder balances gated subtrees coarsely. It hung the gate of the
# histogram copies (u_input.copy_clk) on a leaf of the root tree about
# 100 ps before the register tree's leaves, and the first register of a scan
# chain, u_input.of_copy[26][3], read 90.7 ps before the mean of the port
# registers at SS against 62.5 (signoff-11), where the 256 literal-queue
# registers on their gated trees read up to 56.2 ps early and the latest port
# register 55.2 ps late. Another branch would take such a register off its
# clock gate, so it stays below its own leaf: on each round, the port
# registers that read more than limit ps before the mean, and those moved
# before that still read more than target ps before it, move behind a new
# buffer on their leaf net, one for each net. The buffer is small_cell for up
# to 16 registers, which a BUFx12 behind it would hardly delay, and the
# leaf's own master for more. The mean is taken again on each round, since
# moving many registers moves it. Each round ends with a placement estimate
# of the whole block, so only the tree stage calls this, before its timing
# repair, which mends the hold that the later clock costs at the moved
# registers' inputs.
proc delay_early_port_clocks { clock_name ports limit target levels small_cell } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found [port_register_arrivals $clock_name $ports]
  set instances [dict get $found instances]
  set cells [dict keys $instances]

  set moved [dict create]
  set added 0
  set serial 0
  for { set round 1 } { $round <= $levels } { incr round } {
    lassign [port_clock_offsets $cells] offsets mean earliest latest
    puts [format "port_clock: round %d, mean %.1f ps over %d port registers, %+.1f to %+.1f ps from it" \
      $round $mean [llength $cells] $earliest $latest]

    # The early ones, by leaf net
    set groups [dict create]
    dict for {cell offset} $offsets {
      if { $offset < -$limit || ([dict exists $moved $cell] && $offset < -$target) } {
        set net [[[dict get $instances $cell] findITerm CLK] getNet]
        dict lappend groups [$net getName] $cell
      }
    }
    if { [dict size $groups] == 0 } {
      break
    }

    # One buffer ahead of each group
    dict for {leaf group} $groups {
      set pins {}
      set sum_x 0
      set sum_y 0
      set earliest_here 0
      foreach cell $group {
        lappend pins [get_pins -of_objects [get_cells $cell] -filter "name==CLK"]
        lassign [[dict get $instances $cell] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        set earliest_here [expr { min($earliest_here, [dict get $offsets $cell]) }]
        dict set moved $cell 1
      }
      set net [[[dict get $instances [lindex $group 0]] findITerm CLK] getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
        error "port_clock: $leaf has no buffered driver"
      }
      set count [llength $group]
      set master [expr { $count <= 16 ? $small_cell : [[$driver getMaster] getName] }]
      # insert_buffer appends a number to the names that it is given
      set made [insert_buffer -buffer_cell $master -load_pins $pins \
        -location [list [expr { double($sum_x) / $count / $dbu }] [expr { double($sum_y) / $count / $dbu }]] \
        -buffer_name clkbuf_delay_${serial}_ -net_name clknet_delay_${serial}_]
      set buffer [$block findInst [get_full_name $made]]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      puts [format "port_clock: round %d, %d registers of %s, the earliest at %+.1f ps, behind %s (%s)" \
        $round $count $leaf $earliest_here [$buffer getName] $master]
      incr serial
      incr added
    }
    estimate_parasitics -placement
  }
  lassign [port_clock_offsets $cells] offsets mean earliest latest
  puts [format "port_clock: %s gave %d delay buffers to %d registers; mean %.1f ps, %+.1f to %+.1f ps from it" \
    $clock_name $added [dict size $moved] $mean $earliest $latest]
  if { $earliest < -$limit } {
    puts "port_clock: registers still more than $limit ps early after $levels rounds"
  }
}

# Registers of a clock network by their nearest clock gate
# Returns a dict: mean (ps, over every flop that the port clocks) and gates
# (a dict of clock-gate instance name to the list of its own flops' clock
# arrivals, ungated flops under the empty name). Arrivals are read on the
# parasitics loaded.
proc gate_register_arrivals { port } {
  set block [ord::get_db_block]
  set gates [dict create]
  set sum 0.0
  set count 0
  set front [list [list [[$block findBTerm $port] getNet] ""]]
  while { [llength $front] > 0 } {
    set next {}
    foreach entry $front {
      lassign $entry net gate
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^(BUF|INV)} $master] } {
          set below $gate
        } elseif { [string match ICG* $master] } {
          if { [[$iterm getMTerm] getName] ne "CLK" } {
            continue
          }
          set below [$inst getName]
        } else {
          if { [string match *DFF* $master] || [string match SDF* $master] } {
            set arrival [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"] \
              arrival_max_rise]
            if { $arrival eq "" } {
              error "gate_register_arrivals: no clock arrival at [$inst getName]"
            }
            dict lappend gates $gate $arrival
            set sum [expr { $sum + $arrival }]
            incr count
          }
          continue
        }
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend next [list [$out getNet] $below]
          }
        }
      }
    }
    set front $next
  }
  if { $count == 0 } {
    error "gate_register_arrivals: no flop on $port"
  }
  return [dict create mean [expr { $sum / $count }] gates $gates]
}

proc list_mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Delay early clock gates
# The tree builder hangs clock gates on a tree of their own and balances the
# gated subtrees against the register tree coarsely: on the tree of
# place-21 the 1,210 flops behind u_input's copy gate read 449.8 ps at SS
# against a mean of 559.4 over all 23,433 flops (tree alone, before the
# completion steps; ctsprobe-01), their short paths into the late register
# tree cost hold buffers, and the first flop of a scan chain among them
# failed the port skew on closure pass 5 (signoff-11). Each round, every gate whose own flops' mean reads more than
# limit ps before the mean of all flops, or more than target ps once moved,
# gets a string of unit_cell buffers in front of its clock pin, one for each
# step ps that it lies before target; the mean is taken again each round.
proc delay_early_gates { port limit target unit_cell step rounds } {
  set block [ord::get_db_block]
  set moved [dict create]
  set serial 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set found [gate_register_arrivals $port]
    set mean [dict get $found mean]
    set work {}
    dict for {gate arrivals} [dict get $found gates] {
      if { $gate eq "" } {
        continue
      }
      set offset [expr { [list_mean $arrivals] - $mean }]
      if { $offset < -$limit || ([dict exists $moved $gate] && $offset < -$target) } {
        lappend work [list $gate $offset [llength $arrivals]]
      }
    }
    puts [format "gate_clock: round %d, mean %.1f ps over all flops, %d gates early" $round $mean [llength $work]]
    if { [llength $work] == 0 } {
      break
    }
    foreach entry $work {
      lassign $entry gate offset flops
      set inst [$block findInst $gate]
      set count [expr { max(1, int((-$offset - $target) / $step)) }]
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      for { set i 0 } { $i < $count } { incr i } {
        set made [insert_buffer -buffer_cell $unit_cell -load_pins [get_pins -of_objects [get_cells $gate] -filter "name==CLK"] \
          -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
          -buffer_name clkbuf_gate_delay_${serial}_ -net_name clknet_gate_delay_${serial}_]
        [[[$block findInst [get_full_name $made]] findITerm Y] getNet] setSigType CLOCK
        incr serial
      }
      dict set moved $gate 1
      puts [format "gate_clock: round %d, %s (%d flops) at %+.1f ps, %d %s in front" $round $gate $flops $offset \
        $count $unit_cell]
    }
    estimate_parasitics -placement
  }
  set found [gate_register_arrivals $port]
  set mean [dict get $found mean]
  set report {}
  dict for {gate arrivals} [dict get $found gates] {
    if { [dict exists $moved $gate] } {
      lappend report [format "%s %+.1f" $gate [expr { [list_mean $arrivals] - $mean }]]
    }
  }
  puts [format "gate_clock: %d delay buffers; mean %.1f ps; moved gates now: %s" $serial $mean [join $report ", "]]
}

# Feed late clock gates from a new buffer higher in the tree
# A gate whose own flops' mean reads more than limit ps after the mean of
# all flops gets a new buffer beside it, of its driver's master, fed from
# the ancestor net of its driver that brings its flops nearest the mean; the
# prediction is the arrival at that net's driver output plus what the flops
# now get after the driver's input, plus lateness (ps) for the new wire, as
# for the port registers' branches. On the tree of place-21, before the
# completion steps, 22 lane half-word and histogram-bin gates read +54 to
# +83 ps from the mean behind the tree builder's delay strings (ctsprobe-01),
# and on closure pass 7 a lane half-word flop at the head of a scan chain
# failed the port skew at sign-off (70.7 ps against 62.5, signoff-14).
proc advance_late_gates { port limit depth lateness } {
  set block [ord::get_db_block]
  set found [gate_register_arrivals $port]
  set mean [dict get $found mean]
  set serial 0
  while { [$block findInst clkbuf_gate_early_$serial] ne "NULL" } {
    incr serial
  }
  set first $serial
  dict for {gate arrivals} [dict get $found gates] {
    if { $gate eq "" } {
      continue
    }
    set gate_mean [list_mean $arrivals]
    if { $gate_mean - $mean <= $limit } {
      continue
    }
    set inst [$block findInst $gate]
    set clock_iterm [$inst findITerm CLK]
    set driver ""
    foreach iterm [[$clock_iterm getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      puts [format "gate_clock: %s at %+.1f ps has no buffered driver" $gate [expr { $gate_mean - $mean }]]
      continue
    }
    set after [expr { $gate_mean - [get_property [get_pins -of_objects [get_cells [$driver getName]] -filter "name==A"] \
      arrival_max_rise] }]
    set best ""
    set best_offset 0
    set net [[$driver findITerm A] getNet]
    for { set level 0 } { $level < $depth } { incr level } {
      set source ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set source $iterm
        }
      }
      if { $source eq "" } {
        break
      }
      set source_inst [$source getInst]
      set source_pin [get_pins -of_objects [get_cells [$source_inst getName]] \
        -filter "name==[[$source getMTerm] getName]"]
      set offset [expr { [get_property $source_pin arrival_max_rise] + $after - $mean + $lateness }]
      if { $best eq "" || abs($offset) < abs($best_offset) } {
        set best $net
        set best_offset $offset
      }
      if { ![string match BUF* [[$source_inst getMaster] getName]] } {
        break
      }
      set net [[$source_inst findITerm A] getNet]
    }
    if { $best eq "" || abs($best_offset) >= $gate_mean - $mean } {
      puts [format "gate_clock: %s at %+.1f ps has no ancestor nearer the mean" $gate [expr { $gate_mean - $mean }]]
      continue
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_gate_early_$serial]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clknet_gate_early_$serial]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    $clock_iterm disconnect
    $clock_iterm connect $branch
    [$buffer findITerm A] connect $best
    puts [format "gate_clock: %s (%d flops) at %+.1f ps on clkbuf_gate_early_%d from %s, predicted %+.1f ps" \
      $gate [llength $arrivals] [expr { $gate_mean - $mean }] $serial [$best getName] $best_offset]
    incr serial
  }
  puts "gate_clock: $port gave [expr { $serial - $first }] gate branches"
}
