# Synthesis with register names kept

yosys -import

# Map register arrays to flops before the coarse passes
# Arrays written in full every cycle (the code histogram copies) are inferred
# as memories, and the memory passes widen them to words of four entries, so
# their flops were named ll_copy[1][0] for the RTL's ll_copy[4][0], and the
# sign-off RTL comparison paired them wrongly. Mapped here, each flop takes
# the entry and bit of the RTL.
set ::arrays_mapped 0
proc map_register_arrays { args } {
  if { $::arrays_mapped } {
    return
  }
  set ::arrays_mapped 1
  yosys proc
  yosys memory_collect
  yosys memory_map
  # Keep every register as the RTL writes it
  # opt_merge merged registers with equal next-state logic (mf_valid_q with
  # blk_done_q, lanes 1 to 3's update_dump with lane 0's), and the sign-off
  # RTL comparison then left the registers that read them unpaired. A kept
  # flop is neither merged nor swept; constant bits still go.
  yosys setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffsr} {t:$aldff} {t:$dffe} {t:$adffe} \
    {t:$sdff} {t:$sdffe} {t:$sdffce}
  yosys select -assert-min 100 {t:$dff} {t:$adff} %u a:keep %i
}
trace add execution synth enter map_register_arrays

# Name each flop after the wire it drives, bit by bit, before mapping
proc name_registers { args } {
  yosys splitnets
  yosys rename -wire t:*DFF*
}
trace add execution dfflibmap enter name_registers

# Run the platform's synthesis
source $::env(SCRIPTS_DIR)/synth.tcl
