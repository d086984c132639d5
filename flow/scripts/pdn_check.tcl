# Supply check

set block [ord::get_db_block]

# Check every supply pin and the grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      puts "Grid: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  error "$unconnected supply pins are not connected"
}
# The floorplan's cells stand unlegalized until placement, so only the grid
# and the macros are checked here; place_report.tcl checks the cells.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
