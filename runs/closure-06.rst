closure-06: sixth closure pass, early port registers delayed in the tree stage
=============================================================================

Closure pass 5 (``runs/closure-05.rst``) took the mended RTL through the whole flow, and its
closing run signoff-11 failed one item: port skew at ``u_input.of_copy[26][3]``, 90.7 ps before
the mean of the 579 port registers at SS and 65.7 ps at TT, against 62.5 ps. This pass mends that
in the clock tree stage and runs the flow again from there, as flow run ``base`` at the pinned
thread count of 8. Synthesis, floorplan and placement (synth-09, place-20) were kept by their
stamps, since their inputs did not change.

The early register
------------------

``scripts/clock_probe.tcl``, which now lists the earliest port registers too, read finish-08 with
signoff-11's SS extraction (clockprobe-03). ``u_input.of_copy[26][3]`` is the first register of
scan chain 15: its ``SI`` pin takes ``scan_in[15]`` through two port buffers, which makes it a
port register. It is a histogram copy, clocked by the gated tree ``u_input.copy_clk``, whose gate
the tree builder hung on a leaf of the root tree. The 1,210 copies all read 84 to 95 ps before
sign-off's mean at SS (signoff-11), but only this one is on a port path.

The register cannot take a later branch of the register tree, since that would take it off its
clock gate. The clock tree stage now delays it below its own leaf (``delay_early_port_clocks`` in
``flow/scripts/clock_eco.tcl``, commit e1303c3). On each round, every port register more than
``CTS_EARLY_PORT_LIMIT`` (45 ps) before the mean, and every one moved before that still more than
``CTS_EARLY_PORT_TARGET`` (20 ps) before it, moves behind a new buffer on its leaf net, one buffer
for each net. The buffer is a ``BUFx4`` LVT for up to 16 registers. The mean is taken again after
each round on fresh placement estimates. The stage's timing repair, which follows, mends the hold
that the later clock costs at the moved registers' inputs.

The step was tried first on cts-14's database (clockprobe-04, ``scripts/early_port_probe.tcl``):

* At a limit of 30 ps it also took the 248 literal-queue registers, which read 30 to 40 ps early
  on the estimates. Moving them moved the mean by 13 ps in the first round, which made others
  early in turn: six rounds moved 423 registers on 132 buffers and the mean by 34 ps, and
  registers were still 43.2 ps early.
* At 45 ps it moved three registers on 7 buffers, and the mean stayed within 0.3 ps.

Clock tree and global route (cts-15, grt-14)
--------------------------------------------

The tree stage ran from 03:21 to 03:32. The step read the same tree as the trial:

.. code-block:: text

   port_clock: round 1, mean 543.0 ps over 579 port registers, -93.9 to +71.1 ps from it
   port_clock: round 1, 1 registers of clknet_port_2, the earliest at -47.2 ps, behind clkbuf_delay_0_5660 (BUFx4_ASAP7_75t_L)
   port_clock: round 1, 1 registers of clknet_leaf_5_u_huf_build.u_weight_table.g_table\[0\].g_bank\[0\].state_clock, the earliest at -61.5 ps, behind clkbuf_delay_1_5661 (BUFx4_ASAP7_75t_L)
   port_clock: round 1, 1 registers of clknet_leaf_14_u_input.copy_clk, the earliest at -93.9 ps, behind clkbuf_delay_2_5662 (BUFx4_ASAP7_75t_L)
   port_clock: round 2, mean 543.1 ps over 579 port registers, -61.9 to +71.0 ps from it
   port_clock: round 3, mean 543.3 ps over 579 port registers, -40.3 to +70.9 ps from it
   port_clock: round 4, mean 543.3 ps over 579 port registers, -40.3 to +70.8 ps from it
   port_clock: clk gave 7 delay buffers to 3 registers; mean 543.3 ps, -40.3 to +70.8 ps from it

The first of the three, ``ob_priority[4]``, sits on a branch that the late-register step had made
for it earlier in the same stage. The stage ended with the same slack as cts-14 (hold -86.7 ps at
SS and -59.8 ps at FF before global route). Global route ran from 03:32 to 04:20 with no overflow,
and its repair left the same five ``u_cost.u_fse.e1_count`` bits as grt-13, at -52.4 ps at SS and
-38.7 ps at FF.

Detailed route and finish (route-11, finish-09)
-----------------------------------------------

The hook ahead of detailed routing put in 216 ``BUFx2`` RVT buffers in 12 rounds and took hold at
FF from -38.7 ps to +6.2 ps on the estimates, with setup at SS unchanged at +17.8 ps. Detailed
routing at 8 threads converged in five passes; the route stage took 1 h 44 min, from 04:20 to
06:04, at a 43.3 GB peak:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31361.
   [INFO DRT-0199]   Number of violations = 3131.
   [INFO DRT-0199]   Number of violations = 1420.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.

The finished layout and its GDS (finish-09) were written at 06:11. ``runs/finish-09.png`` is its
picture, drawn from the ECO's GDS by ``make route_image``.

ECO and sign-off (eco-12, eco_setup-06, signoff-12)
---------------------------------------------------

On the finished extraction the ECO read setup +8.6 ps at SS and hold +0.9 ps at FF in ``func`` and
``capture``. Five swaps for slower twins took hold to +3.5 ps, with no buffer, so no cell moved
and no wire changed. Its late-port step made no branch; the one register past its limit,
``g_lane[1].u_lane.g_half[5].half_word[1]``, had no ancestor net nearer the mean. The setup ECO
found no endpoint under its 5 ps margin.

``make signoff SIGNOFF_FLAGS=--record`` at commit 873526d ran from 06:30 to 07:06 with the stages
kept by their stamps:

.. code-block:: text

   PASS  clocks       24 of 24 items passed, 1580 s
   SIGNOFF PASS kilkee_zenc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The port-skew items of ``func``:

.. code-block:: text

   port_skew/func/SS/clk: 0.05773 ns (at most 0.0625), u_input.g_lit_queue[1].entry_data[115]$_DFF_P_/CLK at 0.4135, mean 0.4712; 0 of 579 port registers over
   port_skew/func/TT/clk: 0.041121 ns (at most 0.0625), u_input.g_lit_queue[0].entry_data[118]$_DFF_P_/CLK at 0.307, mean 0.3481; 0 of 579 port registers over
   port_skew/func/FF/clk: 0.031551 ns (at most 0.0625), u_input.g_lit_queue[0].entry_data[124]$_DFF_P_/CLK at 0.2464, mean 0.2779; 0 of 579 port registers over

``u_input.of_copy[26][3]`` read 9.4 ps before the mean at SS, 5.6 ps at TT and 3.8 ps at FF, read
from the timing tables of the run. The literal-queue registers are now the earliest, 4.8 ps inside
the limit at SS, as they were in signoff-11 (56.2 ps).

Every other check passed: setup +8.6 ps (``func``, SS), hold +3.5 ps (``func``, FF), clock slew
54.5 ps at TT, drop 1.75% on VDD and 1.66% on VSS at 80.0 mW, 743,529 um of wire, 0 router and
DRC violations, LVS, ``rtl`` (7 of 7), gate-level simulation (24 of 24), mutants (30 of 30 and
16 of 20) and coverage (99.3% of lines, 98.3% of branches). ``runs/signoff.csv`` holds its
figures.

The project's own checks ran beside it: approved cells pass (SLVT 8,269 of 134,952, 6.1%, and no
SLVT cell on the 2,313 clock nets), ``scripts/check_scan.sh`` shifted 5,597 bits through all 17
chains (9 of 1,464 flops, 7 of 1,465 and 1 of 229), and the four-state check passed in both forms.
``scripts/check_floorplan.tcl`` passed 99 of 100 items and failed ``macro lit_buf1 pins`` as in
signoff-11 (224 west, 160 east), since the placement is the same. ``make signoff`` therefore ended
with exit status 2.

Release bars (signoff-13)
-------------------------

``signoff run signoff/kilkee_zenc.toml --release -j 8 --out build/signoff/release`` at commit
3d8f0ae ran on the same layout from 07:06 to 07:49:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kilkee_zenc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A clean-clone CI dry run of that commit with an empty HOME passed 13 of 13 stages beside it.

Views (views-04)
----------------

``make views`` ran beside the sign-off run, from 06:31 to 06:38, and wrote every view; the pin
table came out the same as release 1.1's. The integration notes give the models' arcs and the
SDC views' reference registers.

Not done
--------

* The literal-queue registers' early gated trees were not balanced (see clockprobe-04).
* The ``lit_buf1`` pin-side item of the floorplan check fails; the placement was not run again.
* The shape-alike pair that ``duplicates`` finds between the two port-clock steps in
  ``flow/scripts/clock_eco.tcl`` (the lookup of a leaf net's buffer) was left, since any change to
  that file runs the flow again from the clock tree.
