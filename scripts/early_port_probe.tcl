# Early port registers: a trial of the tree stage's delay step on a database
#
# Reads a clock-tree database at SS with the flow's constraints on placement
# estimates (clock wires on M5, as the tree stage estimates them), runs
# delay_early_port_clocks of flow/scripts/clock_eco.tcl with the limit and
# target given, and prints the mean and the extremes of the port registers'
# clock offsets after it. Nothing is written.
#
#   PROBE_DB=build/flow/results/asap7/kilkee_zenc/base/4_cts.odb PROBE_LIMIT=45 PROBE_TARGET=20 \
#     openroad -exit -no_splash -no_init -threads 4 scripts/early_port_probe.tcl
#
# The probe fails when an input is missing or no port register is found.

foreach name {PROBE_DB PROBE_LIMIT PROBE_TARGET FLOW_HOME} {
  if { ![info exists ::env($name)] || ($name eq "PROBE_DB" && ![file exists $::env($name)]) } {
    error "early_port_probe: $name is not given or does not exist"
  }
}
set root [file dirname [info script]]/..
source $root/scripts/corner_libraries.tcl
read_corner_libraries $::env(FLOW_HOME) SS
read_db $::env(PROBE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $root/flow/constraints/kilkee_zenc_flow.sdc
estimate_parasitics -placement
# insert_buffer needs a detailed placement in the session
detailed_placement
source $root/flow/scripts/clock_eco.tcl
set ports [get_ports {lit_* seq_* mf_* out_* scan_in* scan_out*}]
delay_early_port_clocks clk $ports $::env(PROBE_LIMIT) $::env(PROBE_TARGET) 6 BUFx4_ASAP7_75t_L
