# Setup ECO on the routed database
# The ECO before this one (eco.tcl) repairs slew, load, hold and port skew but
# not setup. This session mends what still misses setup on the extraction by
# swapping cells on the failing paths for their faster threshold-voltage
# twins (RVT to LVT, LVT to SLVT). The kit draws the twins with the same
# outline and the same pin shapes, and differing only in their threshold
# implant layer, so no cell moves, no wire changes and the extraction of the
# nets stays as it was; the session neither places, routes nor extracts. A
# database read and written again in such a session gives the same DEF line
# for line (probe of the release run's finished layout), so the wires that
# passed lvs and drc go to the GDS as they are.
#
# Only combinational cells off the clock networks are swapped, to twins on
# the approved list and off the don't-use list. A swap stays only if the
# endpoint gains, the block's worst setup slack is no worse, and the hold
# slack through the cell stays at or above ECO_SETUP_HOLD_FLOOR (or at what it
# was, if that was lower); otherwise it is undone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_out.odb 6_eco_out.sdc
source $::env(FLOW_SCRIPT_DIR)/clock_eco.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Apply the ECO's swaps for hold
# The ECO stage writes its layout through unchanged when its only changes are
# swaps for slower twins (eco.tcl), so they are made again here, from its
# list; on a layout that the ECO wrote they are already in place.
set hold_swap_file $::env(RESULTS_DIR)/6_eco_hold_swaps.txt
if { ![file exists $hold_swap_file] } {
  error "eco_setup: the ECO's list of hold swaps $hold_swap_file is missing"
}
set hold_swaps 0
set channel [open $hold_swap_file]
foreach line [split [read $channel] "\n"] {
  if { [string trim $line] eq "" || [string match "#*" $line] } {
    continue
  }
  lassign $line name master twin
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "eco_setup: no instance $name for its hold swap"
  }
  set now [[$inst getMaster] getName]
  if { $now ne $master && $now ne $twin } {
    error "eco_setup: $name is a $now, neither $master nor $twin"
  }
  if { $now ne $twin } {
    $inst swapMaster [$db findMaster $twin]
  }
  incr hold_swaps
  puts "eco_setup: hold swap $name $master to $twin"
}
close $channel
puts "eco_setup: $hold_swaps hold swaps of the ECO in place"

set margin $::env(ECO_SETUP_MARGIN)
set hold_floor $::env(ECO_SETUP_HOLD_FLOOR)
set swap_limit $::env(ECO_SETUP_SWAP_LIMIT)

proc eco_setup_slack { label } {
  foreach corner {slow fast} {
    puts [format "eco_setup: %s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
}

proc eco_setup_violators { label } {
  set file $::env(REPORTS_DIR)/6_eco_setup_$label.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set channel [open $file]
  set count [llength [regexp -all -inline -line {\(VIOLATED\)} [read $channel]]]
  close $channel
  puts "eco_setup: $label $count slew, capacitance or fanout violators (report $file)"
  return $count
}

# Read the ECO's extraction of this layout for each corner
# One read annotates only the first corner. The session does not extract:
# extraction orders every net's wires anew in the database, and a database
# written after it (eco_setup-01: its DEF wrote the nets in 1,041,500 lines
# against the finished layout's 2,978,915) no longer gives the finished GDS.
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/6_eco.spef
read_spef -corner slow $spef
read_spef -corner fast $spef
eco_setup_slack before
set violators_before [eco_setup_violators before]

# Nets of the clock networks, whose cells are left alone
set clock_nets [dict create]
foreach port {clk apb_pclk} {
  foreach net [clock_network_nets $port] {
    dict set clock_nets [$net getName] 1
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    dict set clock_nets [$net getName] 1
  }
}

# Approved and don't-use cells
set approved [dict create]
set channel [open $::env(ECO_SETUP_APPROVED)]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if { $line ne "" && ![string match "#*" $line] } {
    dict set approved [lindex $line 0] 1
  }
}
close $channel
if { [dict size $approved] == 0 } {
  error "eco_setup: no approved cell read from $::env(ECO_SETUP_APPROVED)"
}

# The faster twin of a master, or "" if there is none to take
proc eco_setup_twin { name } {
  global approved db
  if { [regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour] == 0 } {
    return ""
  }
  set order [expr { $flavour eq "R" ? {L SL} : {SL} }]
  foreach next $order {
    set twin $stem$next
    if { ![dict exists $approved $twin] } {
      continue
    }
    set dont 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $twin] } {
        set dont 1
      }
    }
    if { $dont || [$db findMaster $twin] eq "NULL" } {
      continue
    }
    return $twin
  }
  return ""
}

# Whether an instance may be swapped at all
proc eco_setup_swappable { inst } {
  global clock_nets
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TAPCELL|FILLER|DECAP)} [$master getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [dict exists $clock_nets [$net getName]] } {
      return 0
    }
  }
  return 1
}

# The setup slack of an endpoint's worst path
proc eco_setup_endpoint { endpoint } {
  set path [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
  if { $path eq "" } {
    error "eco_setup: no path to [get_full_name $endpoint]"
  }
  return $path
}

# The worst hold slack through an instance, from its output pins
proc eco_setup_hold { inst } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_min]
    if { $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Swap cells on the worst path of each endpoint under the margin
set swaps {}
set tried [dict create]
for { set round 1 } { $round <= 20 } { incr round } {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  puts "eco_setup: round $round, [llength $ends] endpoints under $margin ps"
  if { [llength $ends] == 0 } {
    break
  }
  # A path end found before a swap is stale after it, so only the endpoint
  # pins are kept; each path is found again when its turn comes.
  set endpoints {}
  foreach end $ends {
    lappend endpoints [get_property $end endpoint]
  }
  set gained 0
  foreach endpoint $endpoints {
    if { [llength $swaps] >= $swap_limit } {
      break
    }
    set path [eco_setup_endpoint $endpoint]
    if { [get_property $path slack] >= $margin } {
      continue
    }

    # Stage delays of the path's cells, longest first
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { $previous ne "" && [get_property $pin direction] eq "output"
           && ![catch { get_cells -of_objects $pin } cell] && $cell ne "" } {
        # The database escapes the brackets in a name that the timer gives
        # plainly, so the instance is found through the timer's object: by
        # name, every cell of a bused register was passed over
        set inst [sta::sta_to_db_inst $cell]
        if { $inst ne "NULL" } {
          lappend stages [list [expr { $arrival - $previous }] $inst]
        }
      }
      set previous $arrival
    }
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      set inst [lindex $stage 1]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if { [dict exists $tried $name,$master] || ![eco_setup_swappable $inst] } {
        continue
      }
      dict set tried $name,$master 1
      set twin [eco_setup_twin $master]
      if { $twin eq "" } {
        continue
      }
      set slack_before [get_property [eco_setup_endpoint $endpoint] slack]
      set worst_before [sta::worst_slack -max]
      set hold_before [eco_setup_hold $inst]
      $inst swapMaster [$db findMaster $twin]
      set slack_after [get_property [eco_setup_endpoint $endpoint] slack]
      set worst_after [sta::worst_slack -max]
      set hold_after [eco_setup_hold $inst]
      set floor [expr { min($hold_floor, $hold_before) }]
      if { $slack_after > $slack_before + 0.1 && $worst_after >= $worst_before - 0.01 && $hold_after >= $floor } {
        lappend swaps [list $name $master $twin [get_full_name $endpoint] \
          [format %.1f $slack_before] [format %.1f $slack_after] [format %.1f $hold_before] [format %.1f $hold_after]]
        puts [format "eco_setup: %s %s to %s, %s setup %.1f to %.1f ps, hold through it %.1f to %.1f ps" \
          $name $master $twin [get_full_name $endpoint] $slack_before $slack_after $hold_before $hold_after]
        incr gained
        if { $slack_after >= $margin } {
          break
        }
      } else {
        $inst swapMaster [$db findMaster $master]
      }
    }
  }
  if { $gained == 0 || [llength $swaps] >= $swap_limit } {
    break
  }
}

# Report
set channel [open $::env(REPORTS_DIR)/6_eco_setup_swaps.txt w]
puts $channel "# instance master twin endpoint setup_before setup_after hold_before hold_after (ps)"
foreach swap $swaps {
  puts $channel [join $swap " "]
}
close $channel
puts "eco_setup: [llength $swaps] cells swapped (list in $::env(REPORTS_DIR)/6_eco_setup_swaps.txt)"
eco_setup_slack after
set violators_after [eco_setup_violators after]
set left [llength [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]]
puts "eco_setup: $left endpoints still miss setup"

# Write the layout
# With no swap, the ECO's layout goes through as it came.
if { [llength $swaps] == 0 && $hold_swaps == 0 } {
  puts "eco_setup: no cell swapped; the ECO's layout is written through unchanged"
  file copy -force $::env(RESULTS_DIR)/6_eco_out.odb $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
# What is left is for sign-off to judge; the stage does not stop on it.
if { $left > 0 || $violators_after > $violators_before } {
  puts "eco_setup: MISS, $left endpoints miss setup; slew, capacitance or fanout violators $violators_before before and $violators_after after"
}
