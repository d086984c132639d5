closure-05: fifth closure pass, the mended RTL from an empty build folder
=========================================================================

The four RTL mends of rtl-06 (commit ed56253) reach every stage from synthesis on, so this pass is
the whole flow again from an empty build folder, as flow run ``base`` at the pinned thread count
of 8: ``make celllist`` and ``make finish FLOW_RUN=base``, with the flow of release 1.1 up to
global route. The outline, floorplan, constraints and flow settings are those of release 1.1.

Synthesis to global route (synth-09 to grt-13)
----------------------------------------------

Synthesis gave 110,362 cells (24,031.6 um2), 254 fewer than synth-08. Placement ended at 21:55,
the clock tree at 22:06 and global route at 22:49 (43 min), after a start at 21:39:

.. code-block:: text

   place: done
   cells              108870  (taps excluded)
   slow setup WNS       -227.8 ps  TNS -3447.4 ps  worst slack -227.8 ps
   fast hold worst       -12.4 ps
   cts: done
   cells              131397  (taps, fill and decap excluded)
   buffers             29130  (clock tree 2011)
   fast hold worst     -59.8 ps  TNS -6894.7 ps
   grt: done
   cells              134675  (taps, fill and decap excluded)
   buffers             32407  (clock tree 2011)
   SLVT cells           8284  6.2 %
   utilization           57.33 %
   slow setup WNS        0.0 ps  TNS 0.0 ps
   slow hold worst     -52.4 ps  TNS -75.0 ps
   fast hold worst     -38.7 ps  TNS -76.0 ps

Hold left at global route
-------------------------

Pass 4 left global route with +13.6 ps of hold at FF (grt-12). This pass left five bits of
``u_cost.u_fse.e1_count`` at -52.4 ps at SS and -38.7 ps at FF, with ``RSZ-0064`` from the
repair. The worst path, read at FF on grt-13's database:

.. code-block:: text

   236.15 ^ u_input.ml_copy[25][4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   269.97 ^ u_input.ml_copy[25][4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   302.18 ^ _141310_/Y (AO222x2_ASAP7_75t_SL)
   321.24 v u_cost.u_fse.e1_count[4]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_L)
   351.94 ^ u_cost.u_fse.e1_count[4]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_L)
   -38.73   slack (VIOLATED)

The histogram copies are clocked by ``u_input.copy_clk``, a gated tree whose gate hangs on a leaf
of the clock's root tree, and the counters of the sequence-table build by the registers' tree
(``clk_regs``), whose root carries six of the 69 delay buffers of latency balancing. The copies launch 116 ps
before the counters capture. Each copy bit enters the AO222 chain that selects a table's counts,
and the long path from ``u_cost.u_fse.table_index`` runs along that chain into the same D pins
with 22 ps of setup at SS. ``repair_timing`` buffers an endpoint's own input, which delays that
long path too, so it gave up.

Two fixes were tried on a copy of grt-13 with detailed routing skipped:

* Six LVT buffers after the copy clock's gate took the launch to within 24.6 ps of the capture,
  and sent the copies' own D pins to -105 ps, since they take the lanes' values with no logic
  between. It was dropped.
* A hook ahead of detailed routing, ``flow/scripts/drt_pre.tcl`` (commit c429d2e), takes every
  path under a margin to each failing endpoint and buffers it on its input pin with the most setup
  slack, at least 60 ps, a round at a time. It then legalizes the buffers with every other cell
  locked and routes only their nets globally. With a 10 ps margin, 8 rounds put in 156 buffers
  and left hold at -0.4 ps at FF and +25.2 ps at SS, with setup unchanged.

The route stage that had started at 22:56 was stopped at 23:32 and started again with the hook at
a 15 ps margin. In 12 rounds (8 min) it put in 245 BUFx2 RVT buffers:

.. code-block:: text

   drt_pre: before slow setup 20.7 ps, hold -52.4 ps (TNS -75.0)
   drt_pre: before fast setup 354.8 ps, hold -38.7 ps (TNS -76.0)
   drt_pre: round 1, 42 endpoints under 15 ps, 49 buffers, worst hold now -29.8 ps
   drt_pre: round 12, 19 endpoints under 15 ps, 6 buffers, worst hold now 7.0 ps
   drt_pre: 245 hold buffers
   drt_pre: after slow setup 20.7 ps, hold 29.6 ps (TNS 0.0)
   drt_pre: after fast setup 354.8 ps, hold 7.0 ps (TNS 0.0)

The 19 endpoints still under 15 ps at the end have no pin with 60 ps of setup on their paths.
