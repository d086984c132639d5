# Four-state check netlist

# Run: XCHECK_RTL=rtl XCHECK_NETLIST=out.v yosys -c scripts/xcheck_netlist.tcl
yosys -import

# Read the macros and the clock gate cell as black boxes
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty -lib $lib_dir/fakeram_256x128.lib
read_liberty -lib $lib_dir/fakeram7_256x32.lib
read_liberty -lib $lib_dir/fakeregfile_64x64.lib
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# Read the RTL in the flow's order
set rtl $::env(XCHECK_RTL)
set files [list $rtl/zenc_pkg.sv $rtl/zenc_tables_pkg.sv]
foreach file [lsort [glob $rtl/*.sv]] {
  if {[file tail $file] ni {zenc_pkg.sv zenc_tables_pkg.sv kilkee_zenc.sv}} {
    lappend files $file
  }
}
lappend files $rtl/kilkee_zenc.sv
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top kilkee_zenc {*}$files
hierarchy -check -top kilkee_zenc

# Turn processes into muxes and flops
# The Tcl name of the proc pass is procs.
procs
flatten

# Map the flop arrays to flops and muxes
# A write whose enable or address is unknown then merges into every word
# that it may reach, as gates do, not skipped as an array write in Icarus.
memory_collect
memory_map

# Write parallel cases as trees of 2:1 muxes
pmuxtree
opt_clean

# Drop initial values, as synthesis does
setattr -unset init

# Check that no case, array or latch is left
select -assert-none t:\$pmux t:\$mem_v2 t:\$dlatch t:\$sr

# Write the netlist
tee -o $::env(XCHECK_NETLIST).stat stat
write_verilog -noattr $::env(XCHECK_NETLIST)
