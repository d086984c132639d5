closure-08: eighth closure pass, the clock tree balanced against the mean of all flops
======================================================================================

This pass builds the clock tree and everything after it again on closure pass 7's placement
(place-21, kept by its stamp), as flow run ``base`` at the pinned thread count of 8, to mend the
three misses of signoff-14: the port skew at SS of ``g_lane[2].u_lane.g_half[5].half_word[3]``
(70.7 ps against 62.5), the clock slew at TT at ``u_huf_build.count_store[158]`` (61.3 ps
against 60) and the floorplan check's utilization (58.79% against 58%).

What the tree of closure pass 7 did
-----------------------------------

``scripts/tree_probe.tcl`` builds the tree on a placed database as the tree stage does and runs the
completion steps of ``cts_post.tcl`` up to the timing repair, then prints the clock arrivals by
clock gate on placement estimates at SS. On place-21 (ctsprobe-01, ctsprobe-02):

* The tree builder puts the clock gates on a tree of their own and the ungated flops on the
  register tree ``clk_regs`` behind a string of seven delay buffers. The 1,210 flops behind
  ``u_input``'s copy gate read 110 ps before the mean of all 23,433 flops, 16 more gates 52 to
  112 ps before it, and 22 lane half-word and histogram-bin gates 54 to 83 ps after it, behind
  strings of the builder's delay buffers. The lane half-word flop that failed the port skew sits
  behind one of those gates.
* The memory clock step hung each memory's buffer on the net one level above the nearest leaf,
  and the wire from that net to the buffer at the macro's edge (up to 83 um from the nearest leaf)
  loaded a register-tree net:
  ``clkbuf_3_7_0_clk_regs``, which also fed ``u_out_buf``'s buffer, took 35.0 ps before the step
  and 86.6 ps after it (grt-15), and the register tree's flops then reached 685.6 ps against a
  mean of 562.5 ps. ``u_cost.u_fse.e1_count`` was captured there, 292 ps after its launch from the
  copy gate's tree, which cost the 3,364 hold buffers of route-12.
* The early-port step then moved 279 port registers behind 118 buffers and chased their own mean
  from 544.8 to 571.9 ps, leaving them -41.3 to +56.7 ps from the mean of all flops.
* The final layout carried 29,489 hold buffers, 2,149.7 um2 or 4.33% of the core (areaprobe-01):
  the utilization miss of 0.79 points is a fifth of that.
* The leaf that failed the clock slew, ``clknet_leaf_12_u_huf_build.g_count[0].gated_clk``, had
  24 flops over 80 um; the long-leaf step had moved its driver to the middle, still 47.5 um from
  the furthest flop.

What changed in the tree stage
------------------------------

* Memory taps (``cts_post.tcl``): each memory's buffer now hangs behind a tap buffer that stands
  beside the tree buffer two levels above the nearest leaf and takes its input from the net above
  that buffer. The tree's nets keep their own wires, and the memory keeps its depth.
* Gated-subtree balancing (``clock_eco.tcl``, ``delay_early_gates`` and ``advance_late_gates``):
  a gate whose own flops' mean reads more than 50 ps before the mean of all flops gets a string of
  ``BUFx4`` in front of its clock pin, one for each 25 ps, and the rounds go on, with the mean
  taken again, until no moved gate reads more than 25 ps early; a gate more than 50 ps late gets
  a buffer of its driver's master beside it, fed from the ancestor net that brings it nearest the
  mean, with the 30 ps of lateness that the port branches allow for the new wire.
* Long-leaf split (``cts_post.tcl``): a leaf of flops alone that still reaches more than 35 um
  after the driver's move is cut across the middle of its longer side, and the far half gets a
  buffer of the same master.
* Hold margin 12 ps in place of 15 for the tree and global-route stages' repair and the route
  stage's hook, and 48 ps of hold uncertainty at the memories' clock pins in place of 45, so that
  the memories keep 50 ps on estimates. On the new tree, before repair, 18,174 endpoints read under
  15 ps at FF, 12,369 of them scan inputs and 8,488 of them 12.5 to 15 ps (ctsprobe-02): at 15
  each of those takes a buffer.

On place-21 the new steps left the port registers -43.5 to +40.6 ps from the mean of all flops,
with 2 early-port buffers in place of 118, and the worst hold before repair at -142.5 ps SS in
place of -173.5 (ctsprobe-02). The port registers' own mean now lies 1 ps from the mean of all
flops, so the flow's port-clock steps and sign-off measure against nearly the same mean.

The tree stage (cts-17, cts-18)
-------------------------------

cts-17 ran the new steps with the old margin of 15 ps: the repair found 18,185 hold endpoints,
added 5.7% of area and left -62.0 ps at SS and -51.0 ps at FF (RSZ-0064 on a scan input of
``u_cost.u_fse``), at 57.10% utilization. It was stopped in global routing, and the margin set to
12 ps.

cts-18, at 12 ps: 50 gate delay buffers, 24 gate branches, 15 port branches and 6 early-port
buffers; the port registers -44.2 to +39.4 ps from their mean of 572.2 ps; the repair found 8,937
hold endpoints and put in 3,754 hold buffers; hold +22.9 ps at SS and +6.2 ps at FF, setup met,
cell area 18,559.9 um2 and 56.19% utilization (cts-17: 19,013.3 um2, 57.10%).

Global and detailed routing (grt-16, route-13, finish-11)
---------------------------------------------------------

Global routing used 21.84% of the resource without overflow; its repair found 558 hold endpoints
and put in 483 hold buffers, leaving +22.7 ps at SS and +11.8 ps at FF on estimates (grt-15: 552
buffers and -116.9 ps at SS left on ``e1_count``). The hook ahead of detailed routing needed one
buffer in one round (route-12: 3,364 in 40 rounds). Detailed routing went 31,695, 2,818, 1,522,
26, 3, 3, 2 and 0 violations in 1 h 34 min with a 44.2 GB peak. The finished layout has 127,432
cells (pass 7: 141,296) and 18,624.6 um2 of cells besides taps and macros (19,634).

The ECO (eco-14, eco-15)
------------------------

The first ``make signoff SIGNOFF_FLAGS=--record`` (eco-14) read the extraction at -17.6 ps of
setup at SS (TNS -36.0) and +0.2 ps of hold at FF; its eight swaps for slower twins took hold to
+3.3 ps with no hold buffer. Its slew repair put in one buffer, so it routed the block again,
and the kernel's out-of-memory killer stopped that detailed route at 43.4 GB about 16
minutes in, because a clean-clone CI dry run had been started beside it. The second start ran
alone.

The second ``make signoff`` ran alone. Each start of its ECO read the same extraction, made the
same eight swaps, and its slew repair on the extraction (``repair_design`` at a margin of 0) found
one slew violation and put in one buffer; a comparison of the ECO's input and placed databases
afterwards named it ``wire21631``, the one new cell, which the legalization moved 0.2 um. It sits
on ``run_lit_count[2]``, which an ``INVx1`` SLVT drives to four loads, and drives
``u_out.lit_count_q[2]``'s D pin. That buffer alone makes the ECO route the whole block again. The
first start's detailed route went 1,237 and 1,130 violations and stopped on DRT-1231 (a pin with
no access point, on ``u_input.g_ll_bin[33].bin_count[9]``'s scan enable) about 65 minutes in
(eco-15); ``make signoff`` named the net and started the ECO again, which went 1,237 and 1,163
violations at a 44.0 GB peak and stopped on DRT-1231 at three more pins (eco-16). The third start
(eco-17) was stopped in pin access to land these records. The sign-off command did not run on
this layout.

Open after this pass
--------------------

* Read which net the ECO's slew repair buffers, at which corner and by how much, and mend it before
  the ECO; with no cell added, the ECO's swaps change no wire and the block is not routed again
  (pass 7's ECO, eco-13, routed nothing).
* Then run ``make signoff SIGNOFF_FLAGS=--record`` to its end with nothing beside it, and the
  views and ``signoff run --release`` after it.
* The port registers' mean and the mean of all flops on the extraction (the ECO's late-port step
  read the port registers' mean at 519.1 ps on the first start's extraction).
