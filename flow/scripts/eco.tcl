# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_in.odb 6_eco_in.sdc
source $::env(FLOW_SCRIPT_DIR)/stage_report.tcl
source $::env(FLOW_SCRIPT_DIR)/clock_eco.tcl
set block [ord::get_db_block]

# The ECO repairs against the sign-off constraints: the extra hold
# uncertainty that the stages before routing put on the memories' clock pins
# goes.
memory_hold_uncertainty

# Sign-off's modes as case analysis on the flow's constraints
# The flow's constraints hold scan_mode at 0 and leave scan_en free, so that
# the stages before routing repair shift paths too. Sign-off times three
# modes, each with both held: func (scan_mode 0, scan_en 0), shift (1, 1)
# and capture (1, 0). With scan_en free the timer also times paths from the
# scan_en port to the scan flops' SE pins, which no mode of sign-off times:
# on closure pass 3's finished layout this timer read hold -5.5 ps at SS
# (finish-06) where sign-off passed hold in every mode at every corner
# (worst +3.2 ps at FF, signoff-07), and each such repair cost a detailed
# route of the whole block. The ECO therefore judges and repairs hold in
# each mode of sign-off in turn, on the flow's clock period and port
# delays, and puts the flow's case analysis back before it writes its SDC.
set ::eco_modes {func {0 0} shift {1 1} capture {1 0}}
proc eco_mode { mode } {
  set ports [get_ports {scan_mode scan_en}]
  if { [llength $ports] != 2 } {
    error "eco_mode: [llength $ports] of the ports scan_mode and scan_en found"
  }
  if { $mode eq "flow" } {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
    return
  }
  if { ![dict exists $::eco_modes $mode] } {
    error "eco_mode: no mode $mode"
  }
  lassign [dict get $::eco_modes $mode] scan_mode scan_en
  set_case_analysis $scan_mode [get_ports scan_mode]
  set_case_analysis $scan_en [get_ports scan_en]
}

# Report the worst slack at each corner, in each mode of sign-off
proc eco_slack { label } {
  foreach mode [dict keys $::eco_modes] {
    eco_mode $mode
    foreach corner {slow fast} {
      puts [format "eco: %s %s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $mode \
        $corner [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
  }
  eco_mode flow
}

# Take the fill out, so the repair has room
remove_fillers

# Global routing covers only the nets that the ECO changes
# A full global route gave every net new guides, and the detailed router then
# worked on the whole block: 1,230 and 1,136 violations and a stop on
# DRT-1231 in each of two starts of about 40 minutes (eco-06). The
# incremental global route below guides only the nets whose pins the ECO
# adds, resizes or moves; the other nets keep their detailed wires.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Read the finished layout's extraction for each corner
# The repair then sees the extracted nets; nets that it adds or changes are
# estimated (EST-0027), and the result is judged on a fresh extraction.
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/6_eco_in.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_eco_in.spef
eco_slack extracted

# Record every instance's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Keep the clock networks to LVT
# The clock tree step keeps SLVT cells off the clock nets; this stays as a
# guard.
clock_network_lvt clk
clock_network_lvt apb_pclk

# Give late port registers a branch of their own
balance_port_clocks clk [get_ports {lit_* seq_* mf_* out_* scan_in* scan_out*}] \
  $::env(ECO_PORT_SKEW_LIMIT) 4 $::env(PORT_BRANCH_LATENESS)
eco_slack balanced

# Repair slew, load and hold on the extraction
# Slew and load are repaired on the flow's constraints, hold in each mode
# of sign-off (eco_mode above).
# Setup repair is left to the stages before. On a routed database it stops
# with RSZ-0074 on a net whose global route misses a pin, or crashes in the
# router's callback, in this OpenROAD.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# Hold by threshold-voltage swaps first
# A hold miss of a few ps on a routed layout is often mended by swapping a
# cell on the path for its slower twin (SLVT to LVT, LVT to RVT), which the
# kit draws with the same outline and pin shapes, so that no cell moves and
# no wire changes: on pass 4's finished layout sign-off's only hold misses
# were 0.9 ps and 0.1 ps at FF (signoff-08), on a scan path from an LVT
# flop through one RVT hold buffer, and a hold buffer there costs a detailed
# route of the whole block. The candidates are the path's combinational
# cells off the clock networks and its launching register. A swap stays
# only if the endpoint's hold slack gains, the worst hold slack in the mode
# is no worse, the worst setup slack is no worse, and the setup slack
# through the cell stays at or above ECO_HOLD_SWAP_SETUP_FLOOR (or at what
# it was, if that was lower); otherwise it is undone. The swaps are listed
# in 6_eco_hold_swaps.txt, which the setup ECO applies again to the layout
# that it writes (eco_setup.tcl), since a layout whose only change is swaps
# goes through this stage unchanged. What the swaps leave goes to the
# buffer repair below.
set ::db [ord::get_db]
set ::approved [dict create]
set channel [open $::env(ECO_APPROVED)]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if { $line ne "" && ![string match "#*" $line] } {
    dict set ::approved [lindex $line 0] 1
  }
}
close $channel
if { [dict size $::approved] == 0 } {
  error "eco: no approved cell read from $::env(ECO_APPROVED)"
}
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

# The slower twin of a master, or "" if there is none to take
proc eco_hold_twin { name } {
  if { [regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> stem flavour] == 0 } {
    return ""
  }
  set twin $stem[dict get {SL L L R} $flavour]
  if { ![dict exists $::approved $twin] || [$::db findMaster $twin] eq "NULL" } {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $twin] } {
      return ""
    }
  }
  return $twin
}

# The worst setup slack through an instance, from its output pins
proc eco_hold_setup_through { inst } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if { $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# The hold slack of an endpoint's worst path
proc eco_hold_endpoint_slack { endpoint } {
  set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
  if { $path eq "" } {
    error "eco: no hold path to [get_full_name $endpoint]"
  }
  return [get_property $path slack]
}

set hold_swaps {}
set hold_floor $::env(ECO_HOLD_SWAP_SETUP_FLOOR)
foreach mode [dict keys $::eco_modes] {
  eco_mode $mode
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN) -sort_by_slack]
  puts "eco: hold swaps in mode $mode, [llength $ends] endpoints under $::env(ECO_HOLD_MARGIN) ps"
  set endpoints {}
  foreach end $ends {
    lappend endpoints [get_property $end endpoint]
  }
  foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
    if { $path eq "" || [get_property $path slack] >= $::env(ECO_HOLD_MARGIN) } {
      continue
    }
    # The path's cells: its combinational cells off the clock networks, and
    # its launching register
    set candidates {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" || [catch { get_cells -of_objects $pin } cell] || $cell eq "" } {
        continue
      }
      # The database escapes the brackets in a name that the timer gives
      # plainly, so the instance is found through the timer's object
      set inst [sta::sta_to_db_inst $cell]
      if { $inst eq "NULL" || [[$inst getMaster] isBlock] } {
        continue
      }
      set master [[$inst getMaster] getName]
      if { [regexp {^(DFF|SDF)} $master] } {
        if { [get_full_name [get_cells -of_objects [get_property $path startpoint]]] eq [get_full_name $cell] } {
          lappend candidates $inst
        }
        continue
      }
      if { [regexp {^(DHL|DLL|ICG|ASYNC|TAPCELL|FILLER|DECAP)} $master] } {
        continue
      }
      set on_clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [dict exists $clock_nets [$net getName]] } {
          set on_clock 1
        }
      }
      if { !$on_clock } {
        lappend candidates $inst
      }
    }
    # A cell may step twice (SLVT to LVT, then LVT to RVT) while each step
    # gains; the list keeps its first master and its last twin.
    set met 0
    foreach inst $candidates {
      set name [$inst getName]
      set first [[$inst getMaster] getName]
      set first_slack ""
      set first_through ""
      while { 1 } {
        set master [[$inst getMaster] getName]
        set twin [eco_hold_twin $master]
        if { $twin eq "" } {
          break
        }
        set slack_before [eco_hold_endpoint_slack $endpoint]
        set worst_hold_before [sta::worst_slack -min]
        set worst_setup_before [sta::worst_slack -max]
        set through_before [eco_hold_setup_through $inst]
        $inst swapMaster [$::db findMaster $twin]
        set slack_after [eco_hold_endpoint_slack $endpoint]
        set worst_hold_after [sta::worst_slack -min]
        set worst_setup_after [sta::worst_slack -max]
        set through_after [eco_hold_setup_through $inst]
        set floor [expr { min($hold_floor, $through_before) }]
        if { !($slack_after > $slack_before + 0.1 && $worst_hold_after >= $worst_hold_before - 0.01
               && $worst_setup_after >= $worst_setup_before - 0.01 && $through_after >= $floor) } {
          $inst swapMaster [$::db findMaster $master]
          break
        }
        if { $first_slack eq "" } {
          set first_slack $slack_before
          set first_through $through_before
        }
        set kept_slack $slack_after
        set kept_through $through_after
        puts [format "eco: hold swap %s %s to %s, %s (%s) hold %.1f to %.1f ps, setup through it %.1f to %.1f ps" \
          $name $master $twin [get_full_name $endpoint] $mode $slack_before $slack_after $through_before $through_after]
        if { $kept_slack >= $::env(ECO_HOLD_MARGIN) } {
          set met 1
          break
        }
      }
      set last [[$inst getMaster] getName]
      if { $last ne $first } {
        lappend hold_swaps [list $name $first $last [get_full_name $endpoint] $mode \
          [format %.1f $first_slack] [format %.1f $kept_slack] [format %.1f $first_through] [format %.1f $kept_through]]
      }
      if { $met } {
        break
      }
    }
  }
}
eco_mode flow
set channel [open $::env(RESULTS_DIR)/6_eco_hold_swaps.txt w]
puts $channel "# instance master twin endpoint mode hold_before hold_after setup_through_before setup_through_after (ps)"
# One Tcl list a line, so that a name with escaped brackets reads back as it was
foreach swap $hold_swaps {
  puts $channel $swap
}
close $channel
puts "eco: [llength $hold_swaps] cells swapped for hold (list in $::env(RESULTS_DIR)/6_eco_hold_swaps.txt)"
set swapped [dict create]
foreach swap $hold_swaps {
  dict set swapped [lindex $swap 0] [lindex $swap 2]
}
eco_slack swapped

# Hold buffers for what is left
# A buffer costs a detailed route of the whole block, so buffers go only where
# hold still misses ECO_HOLD_BUFFER_MARGIN after the swaps.
foreach mode [dict keys $::eco_modes] {
  eco_mode $mode
  puts "eco: hold repair in mode $mode"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_BUFFER_MARGIN) -verbose
}
eco_mode flow

# Legalize the new and resized cells, and route their nets globally
# Every cell that the repair left as it was is locked while the placer
# legalizes, so that only new and resized cells move and only their nets are
# routed again; unlocked, the placer shifted thousands of cells by a site
# and 9,660 nets had to be routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    continue
  }
  # Resized cells may move; cells swapped for a twin of the same outline stay
  if { [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
       && !([dict exists $swapped $name] && [dict get $swapped $name] eq [[$inst getMaster] getName]) } {
    continue
  }
  set status [$inst getPlacementStatus]
  if { $status eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the nets whose pins were added, resized or moved
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  # A cell swapped for hold, in its place, changes no wire
  if { [dict exists $swapped $name] && [dict exists $before $name]
       && [dict get $swapped $name] eq [lindex $now 0]
       && [lindex [dict get $before $name] 1] eq [lindex $now 1] } {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $changed] cells new, resized or moved; [dict size $touched] nets on them"

# Reroute the touched nets
# A fresh session's detailed router rebuilds pin access and track assignment
# for the whole block and takes as long as the route stage (eco-01), so it
# runs only when the repair changed a net; the finished wires stay otherwise.
# With the finished wires in place, the router can find no access point on a
# pin of a net that the ECO did not touch, and stops with DRT-1231 (eco-02:
# u_out.out_data[102]'s SE pin, after 32 minutes). Such nets are routed again
# too: those named in ECO_REROUTE_NETS, and those that an earlier run of this
# stage wrote to 6_eco_reroute.txt when it stopped. A second start of the
# router in the same session kept the first one's 27 GB, so a stop ends the
# stage, and the next run takes the new nets.
set reroute_file $::env(RESULTS_DIR)/6_eco_reroute.txt
set reroute [split [string trim [expr { [info exists ::env(ECO_REROUTE_NETS)] ? $::env(ECO_REROUTE_NETS) : "" }]]]
if { [file exists $reroute_file] } {
  set channel [open $reroute_file]
  lappend reroute {*}[split [string trim [read $channel]]]
  close $channel
}
# They matter only when the router runs at all, and a name from another
# layout may not be in this one.
foreach name [lsort -unique $reroute] {
  if { $name eq "" || [dict size $touched] == 0 } {
    continue
  }
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    puts "eco: no net $name in this layout to route again"
    continue
  }
  # Reconnecting a pin puts the net on the incremental global route's list
  if { ![dict exists $touched $name] } {
    set iterm [lindex [$net getITerms] 0]
    if { $iterm ne "" } {
      $iterm disconnect
      $iterm connect $net
    }
  }
  dict set touched $name $net
  puts "eco: $name routed again, named before"
}

# Take the touched nets' wires out, and guide them
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb

if { [dict size $touched] > 0 } {
  puts "eco: [dict size $touched] nets to route"
  if { [catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 } message] } {
    set log_file $::env(LOG_DIR)/6_eco.log
    set added {}
    if { [string match *DRT-1231* $message] && [file exists $log_file] } {
      set channel [open $log_file]
      foreach line [split [read $channel] "\n"] {
        if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
          continue
        }
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr { $cut - 1 }]]]
        if { $inst eq "NULL" } {
          continue
        }
        set net [[$inst findITerm [string range $pin [expr { $cut + 1 }] end]] getNet]
        if { $net ne "NULL" } {
          lappend added [$net getName]
        }
      }
      close $channel
    }
    if { [llength $added] > 0 } {
      set channel [open $reroute_file a]
      puts $channel [join [lsort -unique $added] "\n"]
      close $channel
      puts "eco: wrote [join [lsort -unique $added]] to $reroute_file for the next run"
    }
    error "eco: detailed routing stopped: $message"
  }
} else {
  puts "eco: no net touched, detailed routing skipped"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect

# Write the layout
# When the repair changed no cell, the finished layout goes through as it
# came. Otherwise it is written before the extraction below: extraction
# orders every net's wires anew in the database (a session that only read
# the release run's finished layout and extracted it wrote its DEF in
# 1,041,500 lines against 2,978,915), and on release-01 the GDS streamed
# from a database written after it lacked 31 M2 shapes, which sign-off's lvs
# check failed (signoff-03), while the finished layout passed. Whether this
# session's global routing rewrites wires too has not been probed. The SDC
# is this session's, without the hold uncertainty of the memory clock pins.
# The setup ECO (eco_setup.tcl) reads the layout, the SDC and the
# extraction.
if { [llength $changed] == 0 } {
  puts "eco: no cell changed; the finished layout is written through unchanged"
  file copy -force $::env(RESULTS_DIR)/6_eco_in.odb $::env(RESULTS_DIR)/6_eco_out.odb
} else {
  orfs_write_db $::env(RESULTS_DIR)/6_eco_out.odb
}
orfs_write_sdc $::env(RESULTS_DIR)/6_eco_out.sdc

# Report after, on fresh parasitics, read for each corner
# One read annotates only the first corner, which leaves fast-corner hold off.
# When no cell moved and no wire changed, the finished layout's extraction
# stands: the swaps for twins change no wire, and in the session that made
# them the extractor leaves out every net on a swapped cell (eco-09: 16 nets
# on five swapped cells were missing from its extraction, and the report
# read hold at -23.0 ps on them, while the final report's extraction of the
# written layout, in a session of its own, had all 134,603 nets). With
# changed cells the fresh extraction is needed, and nets on cells swapped in
# this session are then missing from it.
set spef $::env(RESULTS_DIR)/6_eco.spef
if { [llength $changed] == 0 } {
  file copy -force $::env(RESULTS_DIR)/6_eco_in.spef $spef
  puts "eco: no cell changed; the finished layout's extraction is kept"
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef
eco_slack after
