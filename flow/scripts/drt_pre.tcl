# Slew repair and hold buffers on short branches, ahead of detailed routing

# The global-route stage's repair_timing -hold buffers an endpoint's own
# input, which delays the endpoint's long paths too, and gives up where those
# have little setup slack (RSZ-0064). On closure pass 5 five bits of
# u_cost.u_fse.e1_count kept -52.4 ps of hold at SS and -38.7 ps at FF on the
# estimates (grt-13), captured 116 ps after their launch from the copy clock's
# gated tree, with 22 ps of setup at SS on the long path into the same pin.
# Each endpoint under DRT_HOLD_MARGIN gets a delay buffer on the pin of its
# hold path that has the most setup slack, which lies ahead of the join with
# the long paths, as long as that slack is at least DRT_HOLD_SETUP_FLOOR.
# Every other cell stays locked while the buffers are legalized, and only
# their nets are routed globally again.
# On closure pass 7 the same bits came to global route at -116.9 ps at SS
# and -93.6 ps at FF, each with dozens of short branches, and 12 rounds of
# one buffer a branch left -43.9 ps at SS and -58.2 ps at FF: each bit had
# more failing branches than the 200 paths then taken from each endpoint in
# a round, so the worst moved a few ps a round. Each round now takes up to
# 1,000 paths an endpoint. A branch more
# than DRT_HOLD_DEEP ps under the margin now takes two buffers in a round,
# and the rounds run up to DRT_HOLD_ROUNDS; two BUFx2 RVT stay well inside
# the setup floor.
set block [ord::get_db_block]
set margin $::env(DRT_HOLD_MARGIN)
set setup_floor $::env(DRT_HOLD_SETUP_FLOOR)
set setup_floor_low $::env(DRT_HOLD_SETUP_FLOOR_LOW)
set rounds $::env(DRT_HOLD_ROUNDS)
set deep $::env(DRT_HOLD_DEEP)
set buffer_cell BUFx2_ASAP7_75t_R
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Report the worst slack at each corner
proc drt_hold_report { label } {
  foreach corner {slow fast} {
    puts [format "drt_pre: %s %s setup %.1f ps, hold %.1f ps (TNS %.1f)" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] \
      [sta::total_negative_slack -min -corner $corner]]
  }
}
drt_hold_report before

# Record every instance and its master, to lock the unchanged ones
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Set up the detailed placer with every cell locked
# insert_buffer legalizes each buffer through the detailed placer, and
# crashes with signal 8 where no detailed placement has run in the session.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -start_incremental

# Slew repair against a limit cut by the detailed route's excess
# The stages before repair slew on estimates with SLEW_MARGIN, 25% of the
# limit. On route-13's layout run_lit_count[2], an INVx1 SLVT to four loads
# and a flop 102 um off, read 227.5 ps at SS on the global-route estimate
# and 320.5 ps on the extraction (41% more; its wire capacitance 18.6 fF
# against 26.2), over the 320 ps limit, and sign-off read the same 320.5 ps
# (slewprobe-01). The ECO's one slew buffer on it then cost a detailed
# route of the whole block, which stopped on DRT-1231 (eco-15, eco-16).
# Here the repair runs again at DRT_SLEW_MARGIN: at 35% it took 377
# buffers and 104 resized drivers on 188 nets of route-13's global route,
# with the worst setup and hold slack at SS unchanged (grtrepair-01). It
# runs ahead of the hold buffers, since faster slews shorten hold paths:
# on route-14's start it took hold at FF from +11.8 to -17.4 ps on 22
# endpoints, and after four rounds of hold buffers at a 60 ps setup floor
# u_huf_build.count_store[1655]'s D pin stayed at -0.1 ps, with no pin of
# its hold path over the floor. Such a branch now takes one buffer on its
# pin with the most setup slack over DRT_HOLD_SETUP_FLOOR_LOW.
set_dont_use $::env(DONT_USE_CELLS)
set cells_before [llength [$block getInsts]]
repair_design -slew_margin $::env(DRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] ne [[$inst getMaster] getName] } {
    incr resized
  }
}
puts [format "drt_pre: slew repair at a %s%% margin, %d cells added and %d resized" \
  $::env(DRT_SLEW_MARGIN) [expr { [llength [$block getInsts]] - $cells_before }] $resized]
estimate_parasitics -global_routing
drt_hold_report slew

# Buffer every short branch of each endpoint, a round at a time
# An endpoint can miss hold on dozens of branches, such as the inputs of one
# mux chain, so each round takes every path under the margin to each failing
# endpoint and buffers each path on its pin with the most setup slack.
set added 0
for {set round 1} {$round <= $rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  set endpoints {}
  foreach end $ends {
    lappend endpoints [get_full_name [get_property $end endpoint]]
  }
  if { [llength $endpoints] == 0 } {
    break
  }

  # Choose the pins while the paths are fresh, then buffer them
  set pins [dict create]
  foreach endpoint $endpoints {
    # A query of setup slack leaves the search's paths stale, so each
    # path's input pins are listed first
    set branches {}
    foreach path [find_timing_paths -to [get_pins $endpoint] -path_delay min -group_path_count 1000 \
                    -endpoint_path_count 1000 -slack_max $margin] {
      set inputs {}
      foreach point [lrange [get_property $path points] 1 end-1] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] eq "input" } {
          lappend inputs [get_full_name $pin]
        }
      }
      lappend branches [list [get_property $path slack] $inputs]
    }
    foreach branch $branches {
      lassign $branch hold inputs
      set best ""
      set best_slack $setup_floor
      foreach pin $inputs {
        set slack [get_property [get_pins $pin] slack_max]
        if { $slack > $best_slack } {
          set best $pin
          set best_slack $slack
        }
      }
      # A branch with no pin over the floor takes one buffer on its pin with
      # the most setup slack over DRT_HOLD_SETUP_FLOOR_LOW
      set low 0
      if { $best eq "" } {
        set best_slack $setup_floor_low
        foreach pin $inputs {
          set slack [get_property [get_pins $pin] slack_max]
          if { $slack > $best_slack } {
            set best $pin
            set best_slack $slack
          }
        }
        set low 1
      }
      if { $best eq "" } {
        puts [format "drt_pre: %s hold %.1f ps, no pin with %s ps of setup" $endpoint $hold $setup_floor_low]
      } elseif { ![dict exists $pins $best] } {
        dict set pins $best [list $endpoint $hold $best_slack $low]
      }
    }
  }
  dict for {pin entry} $pins {
    lassign $entry endpoint hold setup low
    set name drt_hold_$added
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net
    incr added
    if { $low } {
      puts [format "drt_pre: %s hold %.1f ps, buffer on %s with %.1f ps of setup" $endpoint $hold $pin $setup]
    } elseif { $hold < $margin - $deep } {
      # The buffer just put in now drives the pin
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
      set first [get_full_name [get_cells -of_objects $driver]]
      set name drt_hold_$added
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $first/A] -buffer_name $name \
        -net_name ${name}_net
      incr added
    }
  }
  estimate_parasitics -global_routing
  puts [format "drt_pre: round %d, %d endpoints under %s ps, %d buffers, worst hold now %.1f ps" $round \
    [llength $endpoints] $margin [dict size $pins] [sta::worst_slack -min]]
  if { [dict size $pins] == 0 } {
    break
  }
}
puts "drt_pre: $added hold buffers"

# Legalize the new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
drt_hold_report after
