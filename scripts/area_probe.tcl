# Cell area by kind on a database
#
# Sums the area of a database's instances by kind: macros, fill (the
# CORE_SPACER cells), tap cells, decap cells, the hold buffers that timing
# repair names hold* and the route stage's hook names drt_hold*, clock-tree
# cells (names starting clkbuf, delaybuf or clkload) and the other cells, and
# gives each as a share of the core. The floorplan check's utilization counts
# every kind but fill. It is a probe: it prints figures and judges nothing.
#
#   PROBE_DB=... openroad -exit -no_splash -no_init scripts/area_probe.tcl
#
# The probe stops with an error when the database does not exist.

if { ![info exists ::env(PROBE_DB)] || ![file exists $::env(PROBE_DB)] } {
  error "area_probe: PROBE_DB is not given or does not exist"
}
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set kinds {macro fill tap decap hold clock other}
foreach kind $kinds {
  set area($kind) 0.0
  set count($kind) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set inst_name [$inst getName]
  if { [$master getType] eq "BLOCK" } {
    set kind macro
  } elseif { [$master getType] eq "CORE_SPACER" } {
    set kind fill
  } elseif { [string match TAPCELL* $name] } {
    set kind tap
  } elseif { [string match DECAP* $name] } {
    set kind decap
  } elseif { [regexp {^(hold|drt_hold)} $inst_name] } {
    set kind hold
  } elseif { [regexp {^(clkbuf|delaybuf|clkload)} $inst_name] } {
    set kind clock
  } else {
    set kind other
  }
  set area($kind) [expr { $area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  incr count($kind)
}
puts [format "area_probe: core %.1f um2" $core_area]
set counted 0.0
foreach kind $kinds {
  puts [format "area_probe: %-6s %8d cells %10.1f um2 %6.2f %% of the core" $kind $count($kind) $area($kind) \
    [expr { 100 * $area($kind) / $core_area }]]
  if { $kind ne "fill" } {
    set counted [expr { $counted + $area($kind) }]
  }
}
puts [format "area_probe: all but fill %.1f um2, %.2f %% of the core" $counted [expr { 100 * $counted / $core_area }]]
