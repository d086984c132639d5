# Data-pin slew at one corner, and what a slew repair at a given margin does
#
# Reads the standard-cell Liberty of one corner (scripts/corner_libraries.tcl),
# a database and its SDC. With PROBE_SPEF it reads that extraction; without
# it, it estimates the parasitics from the database's global route. It prints
# the slew at each pin named in PROBE_PINS and how many input pins lie over
# each of 200 to 300 ps. With PROBE_MARGIN it then runs repair_design at that
# slew margin (in % of the limit, off the don't-use list), counts the added
# and resized cells, and prints the worst setup and hold slack and the named
# pins' slew again. It is a probe: it prints figures, judges nothing and writes
# no database.
#
#   PROBE_DB=... PROBE_SDC=... CORNER=SS FLOW_HOME=... PROBE_PINS='u_x/D' \
#     [PROBE_SPEF=...] [PROBE_MARGIN=35] PROBE_DONT_USE=build/celllist/dont_use.txt \
#     openroad -exit -no_splash -no_init scripts/slew_probe.tcl
#
# The probe stops with an error when the database, the SDC, the extraction
# or the don't-use list does not exist, or when a named pin is not found.

foreach name {PROBE_DB PROBE_SDC CORNER FLOW_HOME PROBE_PINS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "slew_probe: $name is not given"
  }
}
foreach name {PROBE_DB PROBE_SDC} {
  if { ![file exists $::env($name)] } {
    error "slew_probe: $name $::env($name) does not exist"
  }
}
source [file dirname [info script]]/corner_libraries.tcl
read_corner_libraries $::env(FLOW_HOME) $::env(CORNER)
read_db $::env(PROBE_DB)
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(PROBE_SPEF)] && $::env(PROBE_SPEF) ne "" } {
  if { ![file exists $::env(PROBE_SPEF)] } {
    error "slew_probe: PROBE_SPEF $::env(PROBE_SPEF) does not exist"
  }
  read_spef $::env(PROBE_SPEF)
  set source extraction
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
  set source global-route
}

proc probe_pins { label } {
  foreach name $::env(PROBE_PINS) {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      error "slew_probe: no pin $name"
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    puts [format "slew_probe: %s %s slew %.1f ps, net %s driven by %s (%s)" $label $name \
      [get_property $pin slew_max] [get_full_name $net] [get_full_name $driver] \
      [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]]
  }
}

proc probe_slack { label } {
  puts [format "slew_probe: %s worst setup %.1f ps, worst hold %.1f ps at %s" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] $::env(CORNER)]
}

puts "slew_probe: $::env(CORNER) on $source parasitics"
probe_pins before
set bounds {200 220 240 260 280 300}
foreach bound $bounds {
  set over($bound) 0
}
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] ne "input" } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew eq "" } {
    continue
  }
  foreach bound $bounds {
    if { $slew > $bound } {
      incr over($bound)
    }
  }
}
foreach bound $bounds {
  puts "slew_probe: input pins over $bound ps: $over($bound)"
}
probe_slack before

if { [info exists ::env(PROBE_MARGIN)] && $::env(PROBE_MARGIN) ne "" } {
  if { ![info exists ::env(PROBE_DONT_USE)] || ![file exists $::env(PROBE_DONT_USE)] } {
    error "slew_probe: PROBE_DONT_USE is not given or does not exist"
  }
  set dont_use {}
  set channel [open $::env(PROBE_DONT_USE)]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if { $line ne "" && ![string match "#*" $line] } {
      lappend dont_use [lindex $line 0]
    }
  }
  close $channel
  set_dont_use [get_lib_cells -quiet $dont_use]
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_design -slew_margin $::env(PROBE_MARGIN) -cap_margin 20
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      incr added
    } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
      incr resized
    }
  }
  puts "slew_probe: repair at a $::env(PROBE_MARGIN)% margin added $added cells and resized $resized"
  if { $source eq "extraction" } {
    puts "slew_probe: the added cells' nets are estimated, not extracted"
  } else {
    estimate_parasitics -global_routing
  }
  probe_pins after
  probe_slack after
}
