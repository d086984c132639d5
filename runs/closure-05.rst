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

Detailed route and finish (route-10, finish-08)
-----------------------------------------------

Detailed routing at 8 threads converged in five passes, and the route stage took 1 h 37 min with
the hook, at a 43.9 GB peak:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31730.
   [INFO DRT-0199]   Number of violations = 3136.
   [INFO DRT-0199]   Number of violations = 1617.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 0.

The finished layout and its GDS (finish-08) were written at 01:15. ``runs/finish-08.png`` is its
picture, drawn from the ECO's GDS by ``flow/scripts/gds_image.py``.

ECO and sign-off (eco-11, eco_setup-05, signoff-11)
---------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 37e8267 ran from 01:23 to 02:12. On the
finished extraction the ECO read setup +14.3 ps at SS and hold +0.7 ps at FF in ``func`` and
``capture``. Four swaps for slower twins took hold to +3.3 ps, with no buffer, so no cell moved
and no wire changed. The setup ECO found no endpoint under its 5 ps margin.

.. code-block:: text

   SIGNOFF FAIL kilkee_zenc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail port_skew/func/SS/clk: 0.090662 ns (at most 0.0625), u_input.of_copy[26][3]$_DFF_P_/CLK at 0.3798, mean 0.4705; 1 of 579 port registers over
   fail port_skew/func/TT/clk: 0.065722 ns (at most 0.0625), u_input.of_copy[26][3]$_DFF_P_/CLK at 0.2818, mean 0.3475; 1 of 579 port registers over

Every other check passed: setup +14.3 ps (``func``, SS), hold +3.3 ps (``func``, FF), clock slew
56.7 ps at TT, drop 1.76% on VDD and 1.66% on VSS at 80.0 mW, 743,349 um of wire, 0 router and
DRC violations, LVS, ``rtl`` (7 of 7), gate-level simulation (24 of 24), mutants (30 of 30 and
16 of 20) and coverage (99.3% of lines, 98.3% of branches). The one port register over the limit
is a histogram copy on ``u_input.copy_clk``, the gated tree that runs early (see above). It is
90.7 ps before the mean of the 579 port registers at SS, where the ECO's port balancing moves only
late registers.

The project's own checks ran beside it: approved cells pass (SLVT 8,283 of 134,920, 6.1%),
``scripts/check_scan.sh`` shifted 5,597 bits through all 17 chains (9 of 1,464 flops, 7 of 1,465
and 1 of 229), and the four-state check passed in both forms. ``scripts/check_floorplan.tcl``
passed 99 of 100 items and failed ``macro lit_buf1 pins``: 224 of the cells on its pins lie west
of its east-facing pins and 160 east, where release 1.1's final layout passed it.

The run wrote its figures to ``runs/signoff.csv`` through ``--record``. That file was put back to
release 1.1's figures (signoff-09), since this layout is not signed off.

Not done
--------

* The early gated tree was not mended at its cause, in the clock tree stage. Each fix tried at the
  route stage moved the miss elsewhere, and a new tree stage costs the whole flow after it.
* No ECO delays the early port register's clock: a buffer on its clock pin needs an ECO route,
  which has not converged on this block before (eco-08).
* No ``make views`` ran on this layout, and ``signoff run --release`` was not run.
