# Setup repair on the placed database

# Read the slow corner and the macros
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [lsort [glob $platform/lib/NLDM/*_SS_*.lib*]] {
  if { [string match *SRAM* $library] || [string match *250407* $library] } {
    continue
  }
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the placed design and the functional constraints
read_db $::env(REPAIR_IN)
read_sdc $::env(REPAIR_SDC)
source $platform/setRC.tcl

# Keep to the approved list, and leave flops, clock gates and clock cells alone
set channel [open $::env(REPAIR_DONT_USE)]
set dont_use [split [string trim [read $channel]] "\n"]
close $channel
set_dont_use [concat $dont_use DFFHQx4_ASAP7_75t_* SDF* ICG* DFF* DHL* DLL* CKINV*]

# Report before
estimate_parasitics -placement
puts "place_repair: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair setup on the placement's wire estimates
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10

# Legalize the new and resized cells
detailed_placement
check_placement -verbose

# Report after
estimate_parasitics -placement
puts "place_repair: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -path_group clk
write_db $::env(REPAIR_OUT)
