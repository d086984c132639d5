# Hold slack at FF of every register's data and scan-in pin
#
# Reads a database at FF with the given constraints and writes one line per
# register input pin (pin name, hold slack in ps, INF where untimed) to
# PROBE_OUT, on the global-route estimates (PROBE_SPEF unset: the database
# must hold global routes, as 5_1_grt.odb does) or on an extraction
# (PROBE_SPEF). Two runs, one on each side of routing, show how far hold
# falls from the estimates that the repair stages judge to the extraction
# that sign-off judges; the probe prints figures and judges nothing.
#
#   PROBE_DB=... PROBE_SDC=... PROBE_OUT=... [PROBE_SPEF=...] \
#     openroad -exit -no_splash -no_init -threads 2 scripts/hold_probe.tcl
#
# The probe fails when an input is missing or no register pin is found.

foreach name {PROBE_DB PROBE_SDC PROBE_OUT FLOW_HOME} {
  if { ![info exists ::env($name)] } {
    error "hold_probe: $name is not given"
  }
}
foreach name {PROBE_DB PROBE_SDC PROBE_SPEF} {
  if { [info exists ::env($name)] && ![file exists $::env($name)] } {
    error "hold_probe: $name $::env($name) does not exist"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/corner_libraries.tcl
read_corner_libraries $::env(FLOW_HOME) FF
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(PROBE_SPEF)] } {
  read_spef $::env(PROBE_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
}

set count 0
set channel [open $::env(PROBE_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match SDF* $master] && ![string match *DFF* $master] } {
    continue
  }
  foreach terminal {D SI} {
    set pin [get_pins -quiet [$inst getName]/$terminal]
    if { $pin eq "" } {
      continue
    }
    puts $channel "[$inst getName]/$terminal [get_property $pin slack_min]"
    incr count
  }
}
close $channel
if { $count == 0 } {
  error "hold_probe: no register pin found"
}
puts "hold_probe: $count register pins written to $::env(PROBE_OUT)"
