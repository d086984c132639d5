signoff-09: the closing sign-off of release 1.1
===============================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 0c0d0a2, 09:07 to 09:48 on 2026-12-23, after the
stages through the finished layout had run from an empty build folder (synth-08 to finish-07,
``runs/closure-04.rst``). The ECO (eco-10) and the setup ECO (eco_setup-04) ran, then the project's
own checks beside ``signoff run signoff/kilkee_zenc.toml -j 8 --record --out build/signoff/full``
on ``build/flow/results/asap7/kilkee_zenc/base_eco/6_final.odb`` and its GDS. The sign-off
command's verdict lines, and the lines under them that give a figure, as it printed them:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  bench        15 of 15 items passed, 79 s
   PASS  crossings    12 of 12 items passed, 157 s
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  lvs          7 of 7 items passed, 430 s
   PASS  power        4 of 4 items passed, 568 s
   PASS  parasitics   3 of 3 items passed, 588 s
   PASS  electrical   19 of 19 items passed, 588 s
   PASS  slack        69 of 69 items passed, 592 s
   PASS  corners      14 of 14 items passed, 592 s
   PASS  macros       15 of 15 items passed, 742 s
   PASS  gatesim      22 of 22 items passed, 786 s
   PASS  ir           2 of 2 items passed, 911 s
   PASS  constrained  26 of 26 items passed, 1073 s
   PASS  exceptions   3 of 3 items passed, 1074 s
   PASS  clocks       24 of 24 items passed, 1074 s
   PASS  sdc          33 of 33 items passed, 1074 s
   PASS  rtl          7 of 7 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 1429 s
   PASS  routing      5 of 5 items passed, 1450 s
   PASS  mutants      2 of 2 items passed, 1520 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kilkee_zenc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from ``build/signoff/full/report.json`` of the same run:

.. code-block:: text

   slack setup/func/SS: 0.014578 ns (at least 0), u_huf_build.ob_req$_SDFFE_PN0P_/QN to u_out_buf.g_256x128.u_macro/wd_in[35]
   slack hold/func/SS: 0.014469 ns (at least 0), g_lane[1].u_lane.bit_buffer[9]$_SDFFE_PP0P_/QN to g_lane[1].u_lane.g_half[6].half_word[9]$_DFF_P_/D
   slack setup/func/TT: 0.29861 ns (at least 0), out_ready to u_out.out_data[119]$_DFFE_PP_/D
   slack hold/func/FF: 0.003618 ns (at least 0), u_cost.huf_lit_count[5]$_DFF_P_/QN to g_lane[0].u_lane.g_half[0].half_word[15]$_DFF_P_/SI
   clocks port_skew/func/SS/clk: 0.04888 ns (at most 0.0625), u_input.g_lit_queue[1].entry_data[94]$_DFF_P_/CLK at 0.3951, mean 0.444; 0 of 579 port registers over
   clocks slew/func/TT: 47.848 ps (at most 60), u_cost.u_fse.g_table[2].g_bank[1].cumul_bank[283]$_DFF_P_/CLK; 0 of 23661 pins over
   clocks port_skew/func/TT/clk: 0.032722 ns (at most 0.0625), u_input.g_lit_queue[1].entry_data[94]$_DFF_P_/CLK at 0.2949, mean 0.3276; 0 of 579 port registers over
   clocks port_skew/func/FF/clk: 0.032313 ns (at most 0.0625), u_out.out_data[10]$_DFFE_PP_/CLK at 0.2942, mean 0.2618; 0 of 579 port registers over
   ir drop/VDD: 1.7468 % (at most 3), 11 mV at u_input.g_lane[2].u_lane.u_hist.g_64x64.u_macro (107.06, 165.504)
   ir drop/VSS: 1.6575 % (at most 3), 10.4 mV at u_input.g_lane[0].u_lane.u_hist.g_64x64.u_macro (78.7, 165.504)
   power total: 80.11 mW on the run +test=workload, mode func, corner SS
   electrical slew/func/SS: 0 pins over; worst u_cost.cfg_huf_min[7]$_DFF_P_/D 0.2854 ns (at most 0.32)
   electrical capacitance/func/FF: 0 pins over; worst _154347_/Y 17.86 fF (at most 23.04)
   electrical port_buffers: 0 ports meet logic with no buffer or pad between
   routing opens: 0 of 134674 signal nets open
   routing rules: 0 violations
   routing shorts: 0 shorts
   drc gds/wires: 0 wires, vias or pins of the database are missing from the GDS
   drc deck: ran 258 rules; markers in build/signoff/full/drc/violations.txt
   lvs ports: 0 of 468 ports lack their label on their pin
   lvs shorts: 0 shorts
   lvs opens: 0 of 134676 nets open
   rtl outputs: 177 of 177 outputs proved equal to the RTL
   rtl registers: 23751 of 23793 registers' next states proved equal to the RTL
   rtl random: 0 differences from the RTL in 64 random runs of 20000 cycles
   mutants all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent); see build/signoff/full/mutants/mutants.csv
   coverage lines: 99.273 % (at least 90), 2596 of 2615 covered; not rtl/kilkee_zenc.sv:475, rtl/kilkee_zenc.sv:476, rtl/kilkee_zenc.sv:511, rtl/kilkee_zenc.sv:512 and 15 more; see build/si
   coverage branches: 98.214 % (at least 90), 1155 of 1176 covered; not rtl/kilkee_zenc.sv:475 (case), rtl/kilkee_zenc.sv:511 (case), rtl/kilkee_zenc.sv:512 (cond_else), rtl/kilkee_zenc.sv:512

The project's own checks, from ``build/flow/own_checks_final.log``:

.. code-block:: text

   SLVT: 9055 of 134118 logic cells (6.8%, limit 25%)
   CELL CHECK PASS
   check_floorplan: 100 passed, 0 failed, 0 open
   scan: 5600 bits compared on 17 chains
   check_scan: PASS
   check_xprop: PASS
   own checks: exit 0
   clock nets: 2267, SLVT cells driving them: 0
