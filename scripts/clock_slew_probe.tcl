# Clock slew by clock net: the tree stage's estimates against an extraction
#
# Reads a database at one corner (PROBE_CORNER: SS, TT or FF) with the
# functional constraints and writes one line per clock net to PROBE_OUT: the
# net, the worst slew in ps at its loads other than tree buffers, and the
# distance in um from its driver to its furthest flop (0 where it drives no
# flop). The slews come from placement estimates with the clock wires
# estimated on M5, as the clock-tree stage estimates them (PROBE_SPEF unset),
# or from an extraction (PROBE_SPEF). The probe prints figures and judges
# nothing.
#
#   PROBE_DB=... PROBE_CORNER=... PROBE_OUT=... [PROBE_SPEF=...] \
#     openroad -exit -no_splash -no_init -threads 2 scripts/clock_slew_probe.tcl
#
# The probe fails when an input is missing or no clock net is found.

foreach name {PROBE_DB PROBE_CORNER PROBE_OUT FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    error "clock_slew_probe: $name is not given"
  }
}
foreach name {PROBE_DB PROBE_SPEF} {
  if { [info exists ::env($name)] && ![file exists $::env($name)] } {
    error "clock_slew_probe: $name $::env($name) does not exist"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/corner_libraries.tcl
read_corner_libraries $::env(FLOW_HOME) $::env(PROBE_CORNER)
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../flow/constraints/kilkee_zenc_func.sdc
set_propagated_clock [all_clocks]
if { [info exists ::env(PROBE_SPEF)] } {
  read_spef $::env(PROBE_SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
set channel [open $::env(PROBE_OUT) w]
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if { $sta_net eq "" } {
    continue
  }
  set worst 0
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
    if { ![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]] } {
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
  }
  set span 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found driver_x driver_y
      set driver $found
    }
  }
  if { $driver eq "1" } {
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { [$iterm isInputSignal] && ([string match *DFF* $master] || [string match SDF* $master]) } {
        lassign [$iterm getAvgXY] found x y
        set span [expr { max($span, abs($x - $driver_x) + abs($y - $driver_y)) }]
      }
    }
  }
  puts $channel [format "%s %.1f %.1f" [$net getName] $worst [expr { double($span) / $dbu }]]
  incr count
}
close $channel
if { $count == 0 } {
  error "clock_slew_probe: no clock net found"
}
puts "clock_slew_probe: $count clock nets written to $::env(PROBE_OUT)"
