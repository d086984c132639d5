# Placement report and checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells and areas
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set name [$master getName]
  if { [string match TAPCELL* $name] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match *_SL $name] } {
    incr slvt
  }
  if { [string match SDFH* $name] || [string match *DFF* $name] } {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set utilization [expr { 100 * ($cell_area + $macro_area) / $core_area }]

# Measure slack at each corner
proc slack_figures { corner } {
  set wns [sta::worst_slack -max -corner $corner]
  set tns [sta::total_negative_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  return [list [expr { min(0, $wns) }] $tns $hold $wns]
}
estimate_parasitics -placement
set slow [slack_figures slow]
set fast [slack_figures fast]

# Count unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $setup_text -> unconstrained

# Write the summary
set lines [list \
  [format "cells            %8d  (taps excluded)" $cells] \
  [format "flops            %8d" $flops] \
  [format "SLVT cells       %8d  %.1f %%" $slvt [expr { 100.0 * $slvt / $cells }]] \
  [format "cell area        %10.1f um2" $cell_area] \
  [format "macro area       %10.1f um2" $macro_area] \
  [format "utilization      %10.2f %%" $utilization] \
  [format "slow setup WNS   %10.1f ps  TNS %.1f ps  worst slack %.1f ps" [lindex $slow 0] \
    [lindex $slow 1] [lindex $slow 3]] \
  [format "slow hold worst  %10.1f ps" [lindex $slow 2]] \
  [format "fast setup WNS   %10.1f ps  TNS %.1f ps" [lindex $fast 0] [lindex $fast 1]] \
  [format "fast hold worst  %10.1f ps" [lindex $fast 2]] \
  [format "unconstrained    %8d endpoints" $unconstrained]]
set channel [open $::env(REPORTS_DIR)/3_place_summary.txt w]
foreach line $lines {
  puts "Place: $line"
  puts $channel $line
}
close $channel

# Write the worst paths
sta::redirect_file_begin $::env(REPORTS_DIR)/3_place_paths.txt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
sta::redirect_file_end

# Check the constraints cover every endpoint
if { $unconstrained > 0 } {
  puts $setup_text
  error "$unconstrained unconstrained endpoints"
}

# Check every cell reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
