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
