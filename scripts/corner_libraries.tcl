# Liberty of one corner for the project's probes
#
# Reads the platform's standard-cell Liberty of one corner (SS, TT or FF), as
# sign-off reads it, and the three memory views, which have a typical view
# only. Stops with an error when the corner has no library.

proc read_corner_libraries { flow_home corner } {
  set platform $flow_home/platforms/asap7
  set libraries {}
  foreach library [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib*]] {
    if { ![regexp {SRAM|FAKE|250407} [file tail $library]] } {
      lappend libraries $library
    }
  }
  if { [llength $libraries] == 0 } {
    error "read_corner_libraries: no library for corner $corner"
  }
  foreach library $libraries {
    read_liberty $library
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
