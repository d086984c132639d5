closure-03: third closure pass, from the stages that its fixes change
=====================================================================

Closure pass 2's finished layout (finish-05) missed sign-off on three counts (signoff-06): hold at
FF at four endpoints by up to 1.9 ps, the port skew of chain 10's gated tail (73.3 ps against
62.5) and the clock slew at TT on one leaf of u_out's descriptor clock (82.8 ps against 60). Its
ECO (eco-06) could not route. Pass 3 takes one fix for each, from the earliest stage that it
changes, as flow run ``base`` in the working build of the repository at the pinned thread count of
8:

- scan chains end on an ungated flop, and the tree stage balances port registers to 25 ps in
  place of 50 (both in commit 9b1b1da, tried through the tree as cts-10);
- the tree stage moves the driver of a clock net whose flops lie far from it to the middle of its
  loads (``CTS_LEAF_SPAN_LIMIT``, slewprobe-01 below);
- the ECO routes only the nets that it changes, by an incremental global route in place of a full
  one (eco-07 below), and repairs hold to 3 ps on the extraction in place of 0.

Synthesis and the floorplan were the same as pass 2's (their stamps matched); placement ran again
for the new chains. This record gains a section as each stage finishes.

Clock slew: the tree stage's estimates against the extraction (slewprobe-01)
-----------------------------------------------------------------------------

``scripts/clock_slew_probe.tcl`` (new) writes, for each clock net, the worst slew at its loads
other than tree buffers and the distance from its driver to its furthest flop. It was run on
pass 2's clock-tree database (cts-09) at SS with the clock wires estimated on M5, as the tree
stage estimates them, and on its finished layout (finish-05) at TT with sign-off's extraction
(``build/signoff/finish05/parasitics/TT.spef``). It stops with an error on a corner that has no
library (seen with ``PROBE_CORNER=XX``).

.. code-block:: text

   net                                      SS estimate  flop span  TT extracted
   clknet_4_12__leaf_u_out.descriptor_clk    68.0 ps      73.8 um    82.8 ps
   every other clock net (2,263)              -            -         52.2 ps at most (clknet_memory_6)
   every other net with flop loads            -           50.5 um    45.5 ps at most
   largest TT/SS ratio of the other nets      1.07 (clknet_leaf_38_clk, 32.2 to 34.3 ps)

The tree stage upsizes a driver only where a load reads over 75 ps on these estimates, so the
68.0 ps leaf was left as built. Its driver stood at its east end; sign-off's TT extraction gives
the net 17.1 fF and 3,068 Ohm of resistance summed over its segments. In trial sessions of the
same measurement with other wire settings, no setting separated it from the rest: with the clock
wires on M3, or every wire on M3, it read 68.0 ps again, and with every wire on M2, 89.8 ps, where
other nets then read up to 95.5 ps. What set it apart was the distance from its driver to its
flops, 73.8 um against at most 50.5 um on every other net with flop loads. ``cts_post.tcl`` now
moves the driver of any clock net with a flop more than ``CTS_LEAF_SPAN_LIMIT`` (55 um) away to the
middle of its loads' bounding box, ahead of legalization. On cts-09 the step moved this one driver,
from x = 198.8 um to 162.6 um, leaving 37.5 um to the furthest load; in a trial session the
net's estimate with every wire on M2 fell from 89.8 to 55.5 ps, and its parent's loads read 27.1
to 32.9 ps.

Hold: global-route estimates against the extraction (holdprobe-01)
-------------------------------------------------------------------

``scripts/hold_probe.tcl`` (new) writes the hold slack at FF of every register's D and SI pin. It
was run on pass 2's global-route database (grt-09) with the flow's constraints on global-route
estimates, and on its finished layout (finish-05) with the functional constraints on sign-off's FF
extraction. It stops with an error on a database that does not exist (seen with ``PROBE_DB=x``).

.. code-block:: text

   endpoint                                            grt-09    finish-05   fall
   g_lane[0].u_lane.ob_req_data[63]/SI                 16.5 ps   -1.9 ps     18.4
   u_input.g_lane[2].u_lane.written_word[48]/SI        15.7      -1.2        16.9
   u_input.check_literal_lengths/SI                    23.4      -1.1        24.5
   u_input.seq_ended/D                                 19.3      -0.9        20.2
   pins timed on both sides                            47,304
   pins whose slack fell by more than 15 ps            81
   pins under 20 / 25 ps on the estimates              9,318 / 18,182

These are sign-off's four misses, with its figures. On the worst, the launch flop's
clock-to-output delay fell from 61.3 to 48.9 ps from the estimates to the extraction. A repair
margin that covered the largest fall at global route would have put 18,182 endpoints under repair,
about seven times the 2,420 hold buffers that global route added with 15 (grt-09), so the margin
stays at 15 and the ECO repairs hold on the extraction. Its margin goes from 0 to 3 ps, which on
finish-05 covers 10 endpoints in place of 4, so that a fresh extraction after the ECO keeps some
room.

ECO with an incremental global route, trial on finish-05 (eco-07, stopped)
---------------------------------------------------------------------------

``eco.tcl`` no longer runs a full ``global_route``, which gave every net new guides and set the
detailed router to work on the whole block (eco-06: 1,230 and then 1,136 violations, and a stop
on DRT-1231 at an untouched net in each of two starts). The stage opens an incremental global
route before its edits and, once the new and moved cells are legal, takes out the wires of every
net on them and closes the incremental route, so that only those nets get guides; the other nets
keep their detailed wires. A net named for rerouting (``ECO_REROUTE_NETS`` or a DRT-1231 stop of
an earlier start) has a pin disconnected and connected again, which puts it on the incremental
route's list. The stage now also drops the reroute list of an earlier layout when its input
layout changes (``flow/flow.mk``).

The new stage ran on finish-05's layout as flow run ``ecotest``, with 6 threads, beside the tree
stage of pass 3, in a memory cgroup of 36 GiB so that it could not take the tree stage's memory:

.. code-block:: text

   eco: extracted fast setup 401.7 ps (TNS 0.0), hold -1.9 ps (TNS -5.1)
   [INFO RSZ-0032] Inserted 16 hold buffers.
   eco: 19 cells new, resized or moved; 30 nets on them
   eco: scan_enable_0_1021_net routed again, named before
   eco: 31 nets to route
   [INFO DRT-0267] cpu time = 00:59:28, elapsed time = 00:09:56, memory = 4954.12 (MB), peak = 4991.05 (MB)
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
       elapsed time = 00:04:49, memory = 33064.88 (MB).
   Maximum resident set size (kbytes): 37729372

The cgroup stopped it 19 min after the start, in the first routing pass, at 36 GiB. Up to then the
router had found no violation, where eco-06's full global route had left 1,230 after that pass.
Pin access still covers the whole block (10 min), and the router's memory grows over the whole
block as in the route stage, so the ECO cannot share the machine with another stage; run alone
after the finish stage, it has the route stage's 43 GB. Whether this ECO routes to no violation has
not been seen on finish-05.

Placement to global route (place-18, cts-11, grt-10)
-----------------------------------------------------

Synthesis and the floorplan kept pass 2's results (synth-07), since their inputs' contents had not
changed. Placement ran again for the new scan chains and gave the trial's figures (place-17) to the
last digit. The tree stage moved the one long leaf's driver and then built what the trial had
built (cts-10), with the same 14 port branches:

.. code-block:: text

   cts_post: clknet_4_12__leaf_u_out.descriptor_clk had 3 flops over 55 um from clkbuf_4_12__f_u_out.descriptor_clk; moved to (162.1, 107.5) um, 37.0 um to the furthest load
   cts_post: 1 long leaves' drivers moved
   port_clock: clk mean arrival 528.9 ps over 579 port registers
   port_clock: clk gave 14 branches
   [INFO RSZ-0032] Inserted 19344 hold buffers.
   [INFO RSZ-0038] Inserted 116 buffers in 59 nets.
   [INFO RSZ-0032] Inserted 2217 hold buffers.
   Total          5873207       1286463           21.90%             0 /  0 /  0

======================================= ==================== ====================
Figure                                  closure-02 (pass 2)  closure-03 (pass 3)
======================================= ==================== ====================
Placed cells (taps excluded)            108,962 (place-16)   108,964 (place-18)
Setup WNS at SS before the tree         -336.1 ps            -334.7 ps
Hold buffers after the tree             19,104 (cts-09)      19,344 (cts-11)
Port branches after the tree            9                    14, predicted -32.5 to +33.0 ps
Cells after global route                133,521 (grt-09)     133,539 (grt-10)
Hold buffers at global route            2,420                2,217
Global-route usage, overflow            21.96%, 0            21.90%, 0
Setup at SS and FF after global route   met, met             met, met
Hold at SS and FF after global route    +21.1, +14.4 ps      +25.5, +14.0 ps
======================================= ==================== ====================

The new branches are predicted up to 33.0 ps after the mean, over the stage's limit of 25, because
no tap of the tree lay closer; clockprobe-01 saw late registers move up to 25.3 ps later on
extraction, which would leave them at 58 ps against 62.5. Times: placement 8 min 29 s, clock tree
11 min 10 s at 2.7 GB, global route 29 min 32 s at 4.1 GB, each beside probes at 2 threads.

Detailed route and finish (route-08, finish-06)
-----------------------------------------------

8 threads and the iteration bound of 20, as route-07:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31409.
   [INFO DRT-0199]   Number of violations = 2773.
   [INFO DRT-0199]   Number of violations = 1764.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:23:39[h:]min:sec. CPU time: user 36139.39 sys 1064.25 (741%). Peak memory: 42994604KB.

The finish stage then wrote the GDS and the extraction (its report step took 5 min 22 s). On that
extraction the ECO stage read:

.. code-block:: text

   eco: extracted slow setup 10.5 ps (TNS 0.0), hold -5.5 ps (TNS -18.7)
   eco: extracted fast setup 365.3 ps (TNS 0.0), hold -1.4 ps (TNS -4.4)
   port_clock: clk mean arrival 476.3 ps over 579 port registers
   port_clock: u_out.out_data[109]$_DFFE_PP_ at 566.3 ps, +90.0 ps from the mean

120 port registers of ``u_out`` (``out_data`` and ``out_bytes``) lay 85.4 to 90.0 ps after the mean,
against 62.5. They are the registers of the five 24-register branches that the tree stage had hung
from ``clknet_4_15__leaf_clk_regs`` at a predicted +30.1 to +33.0 ps (cts-11): the tree stage's
estimates put those branches about 57 ps early. With the stage's old limit of 50 ps, pass 2 had
not moved them, and they passed sign-off there (signoff-06 failed port skew only on chain 10's
tail). The lower limit thus traded one late register for 120; the estimate of a new branch, not
the limit, is what misleads.

ECO on finish-06 (eco-08, two starts, stopped)
----------------------------------------------

``make eco`` on finish-06, alone on the machine, at 8 threads. The port-register step hung the
five late ``u_out`` branches from ``clknet_3_7_0_clk_regs``, one level up, at a predicted -7.8 to
-10.0 ps; with them, setup at SS read -10.5 ps (TNS -30.3) and hold at FF -23.3 ps on the
extraction and the estimates of the new nets (EST-0027: wire-load models, since the stage no
longer routes every net globally). Hold repair to 3 ps added 11 buffers:

.. code-block:: text

   port_clock: clk gave 5 branches
   eco: balanced slow setup -10.5 ps (TNS -30.3), hold -5.5 ps (TNS -24.7)
   eco: balanced fast setup 316.6 ps (TNS 0.0), hold -23.3 ps (TNS -67.1)
   [INFO RSZ-0032] Inserted 11 hold buffers.
   eco: 16 cells new, resized or moved; 24 nets on them

Start 1 stopped 19 min in with DRT-1231 at ``g_lane[0].u_lane.ob_req_data[29]/SE``, a pin of
``scan_enable_0_836_net``, which the ECO had not touched; the stage wrote the net to its reroute
list, as designed. Start 2 routed it again with the 25 others. Its first pass ended with as many
violations as eco-06's full global route had left, over the whole block:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1216.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      334    774      0      3      0      2      0      0
   Short                0     24      4      8      0      4      0     10
   [INFO DRT-0267] cpu time = 02:28:56, elapsed time = 00:19:43, memory = 42076.88 (MB), peak = 44012.49 (MB)

So the full global route was not what set the router to work on the whole block: with guides on
26 nets only, the first pass found M1 and M2 spacing violations over the whole block, as eco-06's
had. Their cause has not been found; the router's report of the stopped start was not written. With eco-06's second start in mind
(1,136 violations after its second pass), start 2 was stopped in its second pass, and the
finished layout before the ECO went to sign-off (signoff-07).

Sign-off of the finished layout before the ECO (signoff-07)
-----------------------------------------------------------

``signoff run signoff/kilkee_zenc.toml -D layout=base -j 8 --out build/signoff/finish06`` on
finish-06 (30 min 42 s), with signoff/pending as pass 2 left it. The project's own checks ran
beside it on the same layout, as ``make signoff`` runs them, and passed: the approved list and
SLVT share (9,063 of 133,539 logic cells, 6.8%, no SLVT cell on any of 2,267 clock nets), the
floorplan targets (100 of 100 items; the ``seq_buf1`` pin item passes here with 133 cells west and
145 east), the scan shift (5,600 bits through all 17 chains) and the four-state reset check.

.. code-block:: text

   FAIL  slack        69 of 70 items passed, 936 s
           fail pending/hold/*/FF: nothing fails under the pending row kilkee_zenc:slack:hold/*/FF: remove the row
   FAIL  clocks       21 of 25 items passed, 1685 s
           fail pending/slew/*/TT: nothing fails under the pending row kilkee_zenc:clocks:slew/*/TT: remove the row
           fail port_skew/func/SS/clk: 0.085196 ns (at most 0.0625), u_out.out_data[29]$_DFFE_PP_/CLK at 0.53, mean 0.4448; 120 of 579 port registers over
           fail port_skew/func/TT/clk: 0.071628 ns (at most 0.0625), ...; 120 of 579 port registers over
           fail port_skew/func/FF/clk: 0.063605 ns (at most 0.0625), ...; 31 of 579 port registers over
   OPEN  record       19 of 20 items passed, 0 s
           fail wire_length_um: 7.4235e+05, recorded as 7.24e+05 (within 1.45e+04)
   SIGNOFF FAIL kilkee_zenc (not signed off): 26 passed; failed: slack, clocks; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Two of pass 2's three misses are fixed at their cause, with no ECO:

- hold passes in every mode at every corner, worst +3.2 ps at FF (+10.9 ps at SS). The ECO's own
  timer, which reads the flow's constraints with the scan enable free, had read -5.5 ps at SS and
  -1.4 ps at FF on the same extraction (eco-08); sign-off holds the scan enable by case analysis in
  each mode;
- clock slew at TT passes, at most 48.6 ps against 60 (pass 2: 82.8 ps on the long leaf).

Chain 10's gated tail is gone from the port-skew list, but the 120 ``u_out`` registers of the tree
stage's five new branches (finish-06 above) are up to 85.2 ps late at SS. Setup passes at +10.5 ps
(SS), IR drop is 1.75% at 80.1 mW, and routing, drc (0 markers beyond a stock block's), lvs, rtl
(7 of 7 items), gatesim, crossings and mutants pass. The two rows with nothing left under them have
left signoff/pending; the port-skew and record rows carry this run's figures.

Probes of the finished layout (clockprobe-02, slewprobe-02)
----------------------------------------------------------

``scripts/clock_probe.tcl`` on finish-06 at SS, with sign-off's extraction
(``build/signoff/finish06/parasitics/SS.spef``):

.. code-block:: text

   clock_probe: 583 port registers; mean arrival 475.4 ps extracted, 531.0 ps estimated
   clock_probe: 120 registers more than 62.5 ps after the extracted mean
   clock_probe: u_out.out_data[29]$_DFFE_PP_                                   +91.0   +75.9
   clock_probe: u_out.out_data[116]$_DFFE_PP_                                  +90.9   +77.3
   clock_probe: extracted minus estimated offset: least -12.0, median -3.2, most +27.3 ps

So the 120 registers read +75.9 to +77.3 ps on the placement estimates of the finished layout
itself, against the +30.1 to +33.0 ps that the tree stage predicted for their branches: most of the
miss is in the prediction, not in the step from estimates to extraction (+15 ps here). The
finished layout's netlist shows why: each of the five branches is driven by a ``BUFx4``, the
step's fixed master, where the leaf buffers that the prediction stands in for are ``BUFx8``.

``scripts/clock_slew_probe.tcl`` on finish-06 at TT with sign-off's TT extraction: the moved leaf,
``clknet_4_12__leaf_u_out.descriptor_clk``, reads 37.0 ps with its furthest flop 37.2 um from the
driver (pass 2: 82.8 ps, 73.8 um); the highest of the 2,267 clock nets is ``clknet_memory_6`` at
52.4 ps. Both probes now read their Liberty through one procedure
(``scripts/corner_libraries.tcl``); the slew probe was seen to stop on ``PROBE_CORNER=XX`` again
after the change.

Fix taken into the next pass
----------------------------

The port-register step predicts a new branch's arrival from the tap net's arrival and the old
leaf's delay after its buffer, and counts no wire from the tap to the new buffer at the registers'
centre. On cts-11 it chose, for each of the five ``u_out`` leaves, the leaf's own input net at
+30.1 to +33.0 ps over the net one level up at -33.8 to -36.7 ps; pass 2 (cts-09) had made the
other choice for the same registers (-22.2 to -28.1 ps against +37.9 to +43.9) and sign-off passed
them. Two changes follow, in ``balance_port_clocks`` (the tree stage and the ECO both call it): the new
branch buffer takes the leaf buffer's own master in place of a fixed ``BUFx4``, so that the
prediction's premise holds (clockprobe-02); and every tap is judged by its prediction plus
``PORT_BRANCH_LATENESS`` (30 ps), for the wire from the tap to the new buffer that the prediction
does not count, so that a tap predicted a little late loses to one predicted early. The pass that
takes them (from the clock tree on) was started at the end of this record's session and is not
recorded here beyond its clock tree:

.. code-block:: text

   port_clock: clk mean arrival 528.9 ps over 579 port registers
   port_clock: 24 registers of clknet_leaf_45_clk_regs on clkbuf_port_7 from clknet_3_7_0_clk_regs, predicted -3.8 ps from the mean
   port_clock: 12 registers of clknet_leaf_50_clk_regs on clkbuf_port_12 from clknet_3_7_0_clk_regs, predicted -0.8 ps from the mean
   port_clock: clk gave 14 branches
   [INFO RSZ-0032] Inserted 19263 hold buffers.

In cts-12 all 14 branches hang one tree level above their leaf, at predicted -11.0 to -0.8 ps
with the 30 ps of lateness, each on its leaf's own master. Hold before global route reads -25.6 ps
at SS and -72.2 ps at FF (TNS -5,712.9 ps; cts-11: -43.4 ps), which the global route's repair has
still to take up; setup is met.

Global route then took it up (grt-11): 21.92% usage without overflow, 118 repair buffers and 2,868
hold buffers (grt-10: 2,217), setup met at SS and FF, hold +25.5 ps at SS and +13.6 ps at FF on
estimates, in 33 min 42 s at 4.1 GB. Detailed routing of pass 4 started at 05:09 on this machine;
its result is not in this record.
