signoff-05: whole sign-off of release 1.0
=========================================

``make signoff SIGNOFF_FLAGS=--record`` in the checkout of commit 97817b2, right after signoff-04
in the same checkout. Every flow stage, the ECO (eco-05) and the setup ECO (eco_setup-02) reported
``inputs unchanged``; the project's own checks ran on the setup ECO's layout, then one whole
``signoff run`` (``-j 8``) in every mode and corner. The only change from signoff-04 is
``signoff/pending``: the rows of the setup miss, the ECO copy's lvs, drc and routing faults were
removed, since signoff-04 found nothing failing under them. ``make signoff`` took 1 h 02 min, the
``signoff run`` 53 min (its routing check the longest, 3,204 s).

Own checks on the final layout:

.. code-block:: text

   SLVT: 7257 of 131779 logic cells (5.5%, limit 25%)
   CELL CHECK PASS
   OPEN  macro seq_buf1 pins          pins face east, plan east; cells on them 161 west, 131 east
   check_floorplan: 99 passed, 0 failed, 1 open
   scan: 5589 bits compared on 17 chains
   check_scan: PASS
   xcheck: 2 output beats, no unknown control output
   check_xprop: PASS

The sign-off command's summary:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 92 s
   PASS  placement    4 of 4 items passed, 106 s
   PASS  structure    6 of 6 items passed, 120 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  bench        15 of 15 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  crossings    12 of 12 items passed, 334 s
   PASS  lvs          7 of 7 items passed, 778 s
   PASS  grid         7 of 7 items passed, 901 s
   PASS  parasitics   3 of 3 items passed, 1363 s
   PASS  electrical   19 of 19 items passed, 1363 s
   PASS  slack        69 of 69 items passed, 1378 s
   PASS  corners      14 of 14 items passed, 1378 s
   PASS  macros       15 of 15 items passed, 1444 s
   PASS  gatesim      22 of 22 items passed, 1470 s
   PASS  power        4 of 4 items passed, 1499 s
   PASS  ir           2 of 2 items passed, 2507 s
   PASS  exceptions   3 of 3 items passed, 2668 s
   PASS  constrained  26 of 26 items passed, 2669 s
   PASS  clocks       24 of 24 items passed, 2670 s
   PASS  sdc          33 of 33 items passed, 2673 s
   PASS  drc          3 of 3 items passed, 2698 s
   OPEN  rtl          3 of 6 items passed, 2760 s
   PASS  mutants      2 of 2 items passed, 2836 s
   PASS  routing      5 of 5 items passed, 3204 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: bench_block_interval=826 bench_lanes=4 bench_paced_block_interval=1826 synth_cells=1.0911e+05 die_area_um2=50675 core_area_um2=49694 cell_area_um2=18855 wire_length_um=7.24e+05 power_mw=79.678 period_ns=1.25 setup_slack_ns=0.011913 hold_slack_ns=0.002311 timed_endpoints=1.4625e+05 exceptions=23 excepted_endpoints=739 max_delays_ns=11.25 block_interval_over_lane_part=-198 die_aspect=1.3946
   SIGNOFF OPEN kilkee_zenc (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``rtl`` check is open on its ``tool:`` row, with the same figures as signoff-04: ``mf_valid``,
2,005 of 23,721 registers and 192 of 1,443 macro inputs, by the pairing of merged and recoded
registers described in that row. Static drop: VDD 1.7467% (11.0 mV at the histogram macro of lane
2), VSS 1.8176% (11.5 mV at ``clkbuf_leaf_156_clk_regs``). Routing: 0 of 132,337 signal nets open,
0 violations, 0 shorts, 723,997 um of wire and 1,252,628 vias. The record in ``runs/signoff.csv``
holds the same 18 figures as signoff-04 wrote.
