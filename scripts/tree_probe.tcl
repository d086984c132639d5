# Clock tree and its completion steps, without timing repair
#
# Builds the clock tree on a placed database as the clock-tree stage does
# (cts_pre.tcl, clock_tree_synthesis with the stage's settings from
# flow/config.mk, cts_post.tcl up to its timing repair) in one corner's
# libraries, and prints the clock arrivals that the steps leave on placement
# estimates: the mean over all flops of clk, each clock gate's own flops
# (count, mean, earliest, latest), a histogram in 20 ps bins, the port
# registers furthest from the mean of all flops, and the worst setup and hold
# slack. With PROBE_OUT the database is written; with PROBE_TREE_DB a
# database so written is read instead and only the hold histogram at
# PROBE_CORNER is printed (endpoints under 15 ps, in 2.5 ps bins, and how
# many of them are scan inputs). It is a probe: it prints figures and judges
# nothing.
#
#   PROBE_DB=build/flow/results/asap7/kilkee_zenc/base/3_place.odb \
#   PROBE_STEPS=flow/scripts PROBE_OUT=/tmp/tree.odb FLOW_HOME=/opt/orfs/flow \
#     openroad -exit -no_splash -no_init -threads 4 scripts/tree_probe.tcl
#   PROBE_TREE_DB=/tmp/tree.odb PROBE_CORNER=FF FLOW_HOME=/opt/orfs/flow \
#     openroad -exit -no_splash -no_init -threads 4 scripts/tree_probe.tcl
#
# PROBE_STEPS names the folder whose cts_post.tcl, clock_eco.tcl and
# stage_report.tcl are used, so that an older commit's steps can be compared
# (git show COMMIT:flow/scripts/cts_post.tcl and the other two into a
# folder). The probe stops with an error when an input is missing.

set root [file normalize [file dirname [info script]]/..]
set corner [expr { [info exists ::env(PROBE_CORNER)] ? $::env(PROBE_CORNER) : "SS" }]
if { ![info exists ::env(FLOW_HOME)] } {
  error "tree_probe: FLOW_HOME is not given"
}
set tree_only [info exists ::env(PROBE_TREE_DB)]
set input [expr { $tree_only ? $::env(PROBE_TREE_DB) : [expr { [info exists ::env(PROBE_DB)] ? $::env(PROBE_DB) : "" }] }]
if { $input eq "" || ![file exists $input] } {
  error "tree_probe: database '$input' is not given or does not exist"
}

# The stage's settings from config.mk
set settings [dict create]
set channel [open $root/flow/config.mk]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $channel
foreach name {CTS_LEAF_SPAN_LIMIT CTS_LEAF_SPLIT_LIMIT CTS_PORT_SKEW_LIMIT PORT_BRANCH_LATENESS
              CTS_EARLY_PORT_LIMIT CTS_EARLY_PORT_TARGET MEMORY_HOLD_UNCERTAINTY CTS_GATE_EARLY_LIMIT
              CTS_GATE_EARLY_TARGET CTS_GATE_LATE_LIMIT CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER} {
  if { [dict exists $settings $name] } {
    set ::env($name) [dict get $settings $name]
  } elseif { ![info exists ::env($name)] } {
    # Older steps may not read every setting
    set ::env($name) 0
  }
}
set ::env(FLOW_SDC_PATH) $root/flow/constraints/kilkee_zenc_flow.sdc
set ::env(REPORTS_DIR) [file dirname [file normalize $input]]

source $root/scripts/corner_libraries.tcl
read_corner_libraries $::env(FLOW_HOME) $corner
read_db $input
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]

if { $tree_only } {
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_PATH)
  source $root/flow/scripts/clock_eco.tcl
  memory_hold_uncertainty $::env(MEMORY_HOLD_UNCERTAINTY)
  estimate_parasitics -placement
  set bins [dict create]
  set scan 0
  set count 0
  foreach path [find_timing_paths -path_delay min -group_path_count 500000 -endpoint_path_count 1 -slack_max 15] {
    set slack [get_property $path slack]
    set bin [expr { max(-20.0, floor($slack / 2.5) * 2.5) }]
    dict incr bins $bin
    incr count
    if { [string match */SI [get_full_name [get_property $path endpoint]]] } {
      incr scan
    }
  }
  foreach bin [lsort -real [dict keys $bins]] {
    puts [format "tree_probe: hold %s %+6.1f ps bin %6d endpoints" $corner $bin [dict get $bins $bin]]
  }
  puts "tree_probe: hold $corner $count endpoints under 15 ps, $scan of them scan inputs"
  return
}

# The steps to compare
set steps [expr { [info exists ::env(PROBE_STEPS)] ? [file normalize $::env(PROBE_STEPS)] : "$root/flow/scripts" }]
foreach file {cts_post.tcl clock_eco.tcl stage_report.tcl} {
  if { ![file exists $steps/$file] } {
    error "tree_probe: $steps/$file does not exist"
  }
}
set ::env(FLOW_SCRIPT_DIR) $steps

# The cell list, as the flow gives it
set channel [open $root/build/celllist/dont_use.txt]
set ::env(DONT_USE_CELLS) [concat [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*(#|$)}] \
  DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_SL]
close $channel

read_sdc $::env(FLOW_SDC_PATH)
source $root/flow/scripts/cts_pre.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use *_ASAP7_75t_SL
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -buf_list $::env(CTS_BUF_LIST)
estimate_parasitics -placement
detailed_placement

# The completion steps up to the timing repair
set channel [open $steps/cts_post.tcl]
set text [read $channel]
close $channel
set cut [string first "\n# Repair setup and hold" $text]
if { $cut < 0 } {
  error "tree_probe: $steps/cts_post.tcl has no timing-repair section"
}
set truncated [file tempfile path /tmp/tree_probe_steps.tcl]
puts $truncated [string range $text 0 $cut]
close $truncated
source $path
file delete $path
detailed_placement
estimate_parasitics -placement

# Arrivals by clock gate
source $root/flow/scripts/clock_eco.tcl
set found [gate_register_arrivals clk]
set mean [dict get $found mean]
set all {}
set rows {}
dict for {gate arrivals} [dict get $found gates] {
  lappend all {*}$arrivals
  lappend rows [list [expr { $gate eq "" ? "(ungated)" : $gate }] [llength $arrivals] [list_mean $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts [format "tree_probe: %d flops, mean clock arrival %.1f ps at %s" [llength $all] $mean $corner]
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row gate flops gate_mean earliest latest
  puts [format "tree_probe: gate %-70s %5d flops mean %+6.1f ps, %+6.1f to %+6.1f" $gate $flops \
    [expr { $gate_mean - $mean }] [expr { $earliest - $mean }] [expr { $latest - $mean }]]
}
set bins [dict create]
foreach arrival $all {
  dict incr bins [expr { int(floor($arrival / 20.0)) * 20 }]
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "tree_probe: arrival %4d ps bin %6d flops" $bin [dict get $bins $bin]]
}

# Port registers against the mean of all flops
set ports [port_register_arrivals clk [get_ports {lit_* seq_* mf_* out_* scan_in* scan_out*}]]
set offsets {}
dict for {cell arrival} [dict get $ports arrivals] {
  lappend offsets [list $cell [expr { $arrival - $mean }]]
}
set offsets [lsort -real -index 1 $offsets]
puts [format "tree_probe: %d port registers, their mean %+.1f ps from the mean of all flops" [llength $offsets] \
  [expr { [dict get $ports mean] - $mean }]]
foreach entry [concat [lrange $offsets 0 4] [lrange $offsets end-4 end]] {
  puts [format "tree_probe: port register %+6.1f ps %s" [lindex $entry 1] [lindex $entry 0]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if { [info exists ::env(PROBE_OUT)] } {
  write_db $::env(PROBE_OUT)
  puts "tree_probe: wrote $::env(PROBE_OUT)"
}
