# Port-register clock arrivals: extraction against the flow's estimates
#
# Reads a finished layout at SS with the functional constraints and prints,
# for the registers on paths from and to the core-clock ports, the mean clock
# arrival and the registers furthest from it, twice: on the layout's
# extraction (PROBE_SPEF) and on placement estimates with the clock wires
# estimated on M5, as the clock-tree stage estimates them. The two means and
# each register's offset, late and early, show whether the estimates misjudge the tree as a
# whole or some branches more than others.
#
#   PROBE_DB=... PROBE_SPEF=... openroad -exit -no_splash -no_init -threads 4 scripts/clock_probe.tcl
#
# The probe fails when an input is missing or no port register is found.

foreach name {PROBE_DB PROBE_SPEF FLOW_HOME} {
  if { ![info exists ::env($name)] || ($name ne "FLOW_HOME" && ![file exists $::env($name)]) } {
    error "clock_probe: $name is not given or does not exist"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/corner_libraries.tcl
read_corner_libraries $::env(FLOW_HOME) SS
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../flow/constraints/kilkee_zenc_func.sdc
set_propagated_clock [all_clocks]

# The port registers of clk, as the flow's clock ECO collects them
source [file dirname [info script]]/../flow/scripts/clock_eco.tcl
set ports [get_ports {lit_* seq_* mf_* out_* scan_in* scan_out*}]

proc arrivals { cells } {
  set result [dict create]
  foreach cell $cells {
    set pin [get_pins -quiet -of_objects [get_cells $cell] -filter "name==CLK"]
    if { $pin eq "" } {
      continue
    }
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 || [get_name $clocks] ne "clk" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      dict set result $cell $arrival
    }
  }
  return $result
}

# Estimates first: the extraction read after them replaces them on every net
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set cells [dict keys [port_registers $ports]]
set estimated [arrivals $cells]

read_spef $::env(PROBE_SPEF)
set extracted [arrivals $cells]
if { [dict size $extracted] == 0 } {
  error "clock_probe: no port register of clk found"
}
if { [dict size $estimated] != [dict size $extracted] } {
  error "clock_probe: [dict size $estimated] registers estimated against [dict size $extracted] extracted"
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}
set mean_x [mean [dict values $extracted]]
set mean_e [mean [dict values $estimated]]
puts [format "clock_probe: %d port registers; mean arrival %.1f ps extracted, %.1f ps estimated" \
  [dict size $extracted] $mean_x $mean_e]

# Offsets from each mean, the largest on extraction first
set rows {}
dict for {cell arrival} $extracted {
  set offset_x [expr { $arrival - $mean_x }]
  set offset_e [expr { [dict get $estimated $cell] - $mean_e }]
  lappend rows [list $cell $offset_x $offset_e]
}
set rows [lsort -real -decreasing -index 1 $rows]
set over 0
foreach row $rows {
  if { [lindex $row 1] > 62.5 } {
    incr over
  }
}
set early 0
foreach row $rows {
  if { [lindex $row 1] < -62.5 } {
    incr early
  }
}
puts "clock_probe: $over registers more than 62.5 ps after the extracted mean, $early more than 62.5 ps before it"
puts "clock_probe: register, offset on extraction, offset on estimates (ps); the ten latest, then the ten earliest"
foreach row [concat [lrange $rows 0 9] [lrange $rows end-9 end]] {
  puts [format "clock_probe: %-60s %+7.1f %+7.1f" {*}$row]
}
set shift {}
foreach row $rows {
  lappend shift [expr { [lindex $row 1] - [lindex $row 2] }]
}
set shift [lsort -real $shift]
puts [format "clock_probe: extracted minus estimated offset: least %+.1f, median %+.1f, most %+.1f ps" \
  [lindex $shift 0] [lindex $shift [expr { [llength $shift] / 2 }]] [lindex $shift end]]
