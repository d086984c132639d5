# Branch buffers in front of the macro pins, after the resize step
#
# Two macros side by side share nets: the literal buffers' write data, for
# one, comes from one register for both. Where such a net reaches the nearer
# macro's pins first, the resize step hangs the buffer that drives the farther
# macro's branch on the nearer macro's pin net and places it on the way to
# the farther one, which is behind the nearer macro's pins. The hold repair
# after the tree then puts its buffers between the two, also behind the pins,
# and the cells on the nearer macro's pins sit on the side the plan turns
# them away from. Each such buffer moves to the channel in front of the
# nearer macro's pins, so the net forks on the side its pins face; the
# detailed placement that follows legalizes it.
#
# A buffer moves only when its input net holds a macro pin, it lies on the
# other side of that macro's centre from the macro's pins, and its output net
# holds another macro's pin and none of this macro's.

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::plan_halo * $dbu) }]
set slots [plan_slot_instances $block]

# True when a net holds a pin of a macro other than the given one
proc branch_feeds_other_macro { net macro } {
  set other_macro 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { $inst eq $macro } {
      return 0
    }
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      set other_macro 1
    }
  }
  return $other_macro
}

set moved_total 0
foreach {slot master_name pattern pin_side} $::plan_macros {
  set macro [dict get $slots $slot]
  set box [$macro getBBox]
  set centre_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set moved 0
  foreach iterm [$macro getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set master [$cell getMaster]
      if { $cell eq $macro || [$master getType] eq "BLOCK" || ![$other isInputSignal] } {
        continue
      }
      if { ![string match BUF* [$master getName]] || [$cell isFixed] } {
        continue
      }
      lassign [$cell getLocation] cell_x cell_y
      set behind [expr { $pin_side eq "east" ? $cell_x < $centre_x : $cell_x > $centre_x }]
      if { !$behind } {
        continue
      }
      set output_net "NULL"
      foreach cell_iterm [$cell getITerms] {
        if { [$cell_iterm isOutputSignal] } {
          set output_net [$cell_iterm getNet]
        }
      }
      if { $output_net eq "NULL" || ![branch_feeds_other_macro $output_net $macro] } {
        continue
      }
      if { $pin_side eq "east" } {
        set new_x [expr { [$box xMax] + $halo }]
      } else {
        set new_x [expr { [$box xMin] - $halo - [$master getWidth] }]
      }
      $cell setLocation $new_x $cell_y
      incr moved
    }
  }
  if { $moved > 0 } {
    puts [format "resize_post: macro %s: %d branch buffers moved in front of its %s-facing pins" \
      $slot $moved $pin_side]
  }
  incr moved_total $moved
}
puts "resize_post: $moved_total branch buffers moved"
