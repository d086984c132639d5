signoff-01: the first whole sign-off run on a routed layout
===========================================================

``signoff run signoff/kilkee_zenc.toml -j 8 -D layout=base --record`` on the finished layout of
route-02 (finish-01), before any ECO: every check, every mode (``func``, ``shift``, ``capture``)
and every corner, in 50 minutes. The verdict is SIGNOFF FAIL: 22 checks pass, and ``rtl``, ``ir``,
``drc``, ``slack``, ``clocks`` and ``electrical`` fail. Each miss has a row in ``signoff/pending``.
The run wrote ``runs/signoff.csv`` (``--record``), which the ``record`` check compares from now on.

The command's own lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 92 s
   PASS  placement    4 of 4 items passed, 112 s
   PASS  structure    6 of 6 items passed, 119 s
   PASS  design       14 of 14 items passed, 134 s
   PASS  bench        15 of 15 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 227 s
           note: 7 points in constant functions, or in code that constants switch off, are not counted
   PASS  equiv        6 of 6 items passed, 303 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
   PASS  crossings    12 of 12 items passed, 333 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   FAIL  electrical   12 of 19 items passed, 865 s
           fail slew/func/SS: 33 pins over; worst _130972_/A1 0.331 ns (at most 0.32), _131038_/A1 0.331 ns (at most 0.32)
           fail capacitance/func/FF: 1 pins over; worst _151339_/Y 23.63 fF (at most 23.04)
           fail slew/shift/SS: 33 pins over; worst _130972_/A1 0.331 ns (at most 0.32), _131038_/A1 0.331 ns (at most 0.32)
           fail capacitance/shift/FF: 1 pins over; worst _151339_/Y 23.63 fF (at most 23.04)
           fail slew/capture/SS: 33 pins over; worst _130972_/A1 0.331 ns (at most 0.32), _131038_/A1 0.331 ns (at most 0.32)
           fail capacitance/capture/FF: 1 pins over; worst _151339_/Y 23.63 fF (at most 23.04)
           fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_in[14], scan_out[0], scan_out[10], scan_out[11], scan_out[13] and 7 more
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 869 s
   FAIL  slack        63 of 70 items passed, 886 s
           fail output_setup/func/SS: -2.9425 ns (at least 0), apb_presetn to apb_pready; 1 of 194 endpoints miss, by 2.943 ns in all
           fail output_setup/func/TT: -2.8774 ns (at least 0), apb_presetn to apb_pready; 1 of 194 endpoints miss, by 2.877 ns in all
           fail output_setup/func/FF: -2.8418 ns (at least 0), apb_presetn to apb_pready; 1 of 194 endpoints miss, by 2.842 ns in all
           fail hold/func/FF: -0.002656 ns (at least 0), u_input.lb_wdata[31]$_DFF_P_/QN to u_lit_buf1.g_256x128.u_macro/wd_in[31]; 7 of 48574 endpoints miss, by 0.009586 ns in all
           fail hold/shift/FF: -0.002656 ns (at least 0), u_input.lb_wdata[31]$_DFF_P_/QN to u_lit_buf1.g_256x128.u_macro/wd_in[31]; 7 of 48574 endpoints miss, by 0.009586 ns in all
           fail hold/capture/FF: -0.002656 ns (at least 0), u_input.lb_wdata[31]$_DFF_P_/QN to u_lit_buf1.g_256x128.u_macro/wd_in[31]; 7 of 48574 endpoints miss, by 0.009586 ns in all
           fail pending/setup/func/*: nothing fails under the pending row kilkee_zenc:slack:setup/func/*: remove the row
           note: paths that touch fakeram7_256x32, fakeram_256x128, fakeregfile_64x64 are estimates: the timing views are typical only
           note: the worst paths are in /var/cache/kilkee_zenc/build/signoff/full_base/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      14 of 14 items passed, 886 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  grid         7 of 7 items passed, 932 s
   PASS  lvs          7 of 7 items passed, 989 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  power        4 of 4 items passed, 1307 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x32, fakeregfile_64x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   FAIL  ir           1 of 2 items passed, 1862 s
           fail drop/VDD: 3.0356 % (at most 3), 19.1 mV at u_seq_enc.g_queue[1].word[88]$_DFF_P_ (190.917, 95.85)
           note: static, with ideal supplies: VSS over its 16 pin shapes on M9; VDD over its 15 pin shapes on M9
   PASS  exceptions   3 of 3 items passed, 1898 s
   PASS  constrained  26 of 26 items passed, 1900 s
   FAIL  clocks       21 of 24 items passed, 1900 s
           fail slew/func/TT: 61.549 ps (at most 60), u_input.g_lane[1].u_lane.update_valid$_SDFF_PN0_/CLK; 1 of 23634 pins over
           fail slew/shift/TT: 61.549 ps (at most 60), u_input.g_lane[1].u_lane.update_valid$_SDFF_PN0_/CLK; 1 of 23634 pins over
           fail slew/capture/TT: 61.549 ps (at most 60), u_input.g_lane[1].u_lane.update_valid$_SDFF_PN0_/CLK; 1 of 23634 pins over
   PASS  sdc          33 of 33 items passed, 1902 s
           note: the design's flow.sdc names flow/constraints/kilkee_zenc_flow.sdc, which the main [[mode]] does not list
   PASS  gatesim      22 of 22 items passed, 2054 s
   PASS  macros       15 of 15 items passed, 2470 s
   FAIL  rtl          3 of 6 items passed, 2717 s
           fail outputs: 1 of 177 outputs differ from the RTL: mf_valid
           fail registers: 2139 of 23587 registers' next states differ from the RTL: u_cost.u_fse.e1_count[0], u_cost.u_fse.e1_count[1], u_cost.u_fse.e1_count[2], u_cost.u_fse.e1_count[3], u_cost.u_fse.e1_count[4] and 2134 more
           fail macros: 192 of 1443 macro inputs differ from the RTL: u_input.g_lane[3].u_lane.u_hist.g_64x64.u_macro/wdata_in[0], u_input.g_lane[3].u_lane.u_hist.g_64x64.u_macro/wdata_in[1], u_input.g_lane[3].u_lane.u_hist.g_64x64.u_macro/wdata_in[2], u_input.g_lane[3].u_lane.u_hist.g_64x64.u_macro/wdata_in[3], u_input.g_lane[3].u_lane.u_hist.g_64x64.u_macro/wdata_in[4] and 187 more
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
           note: 248 registers of the RTL have no partner: u_seq_enc.u_ncount.zero_run[0], u_seq_enc.u_ncount.threshold[5], u_seq_enc.u_ncount.threshold[4], u_seq_enc.u_ncount.threshold[3], u_seq_enc.u_ncount.threshold[2] and 243 more
           note: 161 registers of the final netlist have no partner: _181590_, _181591_, _181592_, _181593_, _181594_ and 156 more
           note: all points that are not proved: /var/cache/kilkee_zenc/build/signoff/full_base/rtl/points.txt
   FAIL  drc          3 of 4 items passed, 2841 s
           fail rule/M7.W.2: 56 of 'Max. horizontal width of M7 : 640nm' at (80.64, 119.66) in kilkee_zenc, (82.24, 120.43) in kilkee_zenc, (80.64, 121.20) in kilkee_zenc and 53 more; stock blocks have none
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeregfile_64x64
           note: the deck ran on 108 of the die's 540 windows; --seed draws others
           note: 33072 markers lie in 23 rules that stock blocks break too, and are not judged
   PASS  routing      5 of 5 items passed, 2881 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 2973 s
           note: all: set aside by rule, without proof, and redrawn: 16. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 27 (all): rtl/zenc_fse_build.sv:789: u_cost.u_fse.s3_valid stuck at 0 in '!s3_valid', in the logic of u_cost.u_fse.phase
           note: survivor 92 (control): rtl/zenc_huf_lane.sv:273: '!code_arriving' stuck at 1 in 'state == STATE_RUN && symbols_left == 13'd0 && !code_arriving', in the logic of g_lane[3].u_lane.take_mark
           note: survivor 94 (control): rtl/kilkee_zenc.sv:484: intake_buf stuck at 0 in 'intake_buf == set[0]', in the logic of set_extra_bits
           note: survivor 96 (control): rtl/zenc_fse_build.sv:734: u_huf_build.u_weight_table.e3_valid stuck at 0 in 'e1_valid || e2_valid || e3_valid', in the logic of u_huf_build.u_weight_table.pipe_busy
           note: survivor 98 (control): rtl/zenc_huf_lane.sv:258: g_lane[1].u_lane.code_arriving stuck at 1 in 'code_arriving && code_write_ptr == 2'd2', in the logic of g_lane[1].u_lane.code_entry2
           note: survivor 106 (control): rtl/zenc_fse_ncount.sv:39: u_seq_enc.u_ncount.last_symbol stuck at 0
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_block_interval=826 bench_lanes=4 bench_paced_block_interval=1826 synth_cells=1.0956e+05 die_area_um2=50675 core_area_um2=49694 cell_area_um2=18625 wire_length_um=7.3577e+05 power_mw=79.524 period_ns=1.25 setup_slack_ns=-2.9425 hold_slack_ns=-0.002656 timed_endpoints=1.4633e+05 exceptions=20 excepted_endpoints=736 max_delays_ns=1.25 block_interval_over_lane_part=-198
   SIGNOFF FAIL kilkee_zenc (not signed off): 22 passed; failed: rtl, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
