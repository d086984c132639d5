closure-02: the flow again from the synthesis that keeps every register
========================================================================

The sign-off ``rtl`` check passes on the netlist of the new synthesis (rtl-03), so the whole flow
runs again from it, as flow run ``base`` in the working build of the repository: every stage ran,
because synthesis's inputs changed and each later stage's stamp holds the hash of the stage before.
The settings of every later stage are those of the release run (release-01), at the same pinned
thread counts (8 for the flow). This record gains a section as each stage finishes.

Synthesis to global route (synth-05, place-14, cts-07, grt-07)
---------------------------------------------------------------

======================================= ==================== ====================
Figure                                  release run          closure-02
======================================= ==================== ====================
Synthesized cells                       109,126 (synth-04)   110,616 (synth-05)
Flip-flops after the floorplan          23,621               23,661
Placed cells (taps excluded)            107,773 (place-13)   108,962 (place-14)
Placed utilization                      52.69%               53.05%
Setup WNS at SS before the tree         -328.7 ps            -336.1 ps
Hold buffers after the tree             18,933 (cts-06)      19,104 (cts-07)
Hold worst at FF after the tree         -38.2 ps             -63.1 ps
Cells after global route                131,779 (grt-06)     133,521 (grt-07)
Hold buffers at global route            2,062                2,420
Global-route usage, overflow            21.39%, 0            21.96%, 0
Setup at SS and FF after global route   met, met             met, met
Hold at SS and FF after global route    +15.5, +13.5 ps      +21.1, +14.4 ps
======================================= ==================== ====================

The hold figures before routing include the 45 ps of added hold uncertainty on the 17 memory clock
pins and the 15 ps repair margin. After the tree, repair stopped with RSZ-0064 at
``u_out_buf.g_256x128.u_macro/wd_in[48]`` (-63.8 ps against those allowances); the write-data pins
of that memory also carry the tightest setup paths at SS (the release run's only setup miss was at
``wd_in[78]``). Global routing's repair then met every hold check at both corners after 1,660
iterations, with no setup loss:

.. code-block:: text

   [INFO RSZ-0034] Found 66 slew violations.
   [INFO RSZ-0038] Inserted 118 buffers in 60 nets.
   [INFO RSZ-0046] Found 1647 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2420 hold buffers.
   M2              565640        261579           46.24%             0 /  0 /  0
   M3              842848        405942           48.16%             0 /  0 /  0
   Total          5873194       1289518           21.96%             0 /  0 /  0
   5_1_grt: slow hold worst      21.1 ps  TNS 0.0 ps
   5_1_grt: fast hold worst      14.4 ps  TNS 0.0 ps

The floorplan check on place-14 passes 99 items and leaves the ``seq_buf1`` pin item open (2,907
cells on its pins west of it, 2,144 east). ``runs/place-14.png`` is the placement. Times: synthesis
5 min, floorplan 3, placement 13, clock tree 22 min 31 s at 2.7 GB, global route 55 min 29 s at
3.9 GB. A CI run on a clean clone of commit 1db4c34 with an empty HOME (the same synthesis and
placement) passed its 12 stages.

Detailed route and finish (route-05, finish-04)
-----------------------------------------------

8 threads and the iteration bound of 20, as the release run's route-04:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31921.
   [INFO DRT-0199]   Number of violations = 2931.
   [INFO DRT-0199]   Number of violations = 1637.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 3:29:14[h:]min:sec. CPU time: user 91673.01 sys 1362.40 (741%). Peak memory: 43115188KB.

Detailed routing converged to no violation and no antenna violation (route-04: 31,813 in the first
iteration, 3 h 43 min, 42.3 GB). The finish stage then wrote the finished layout and its GDS. The
ECO, the setup ECO, the project's own checks and ``signoff run`` on this layout have not run yet.

Rebuild from an empty build folder (synth-06, place-15, cts-08, grt-08)
-----------------------------------------------------------------------

The build folder of route-05 and finish-04 did not survive onto a new machine, so ``make signoff
SIGNOFF_FLAGS=--record`` ran again from an empty build folder in a checkout of commit a4a266e,
with the same pinned thread counts. Every stage it finished gave pass 2's figures again:
``1_2_yosys.v`` has 110,616 cells and 24,068.9 um2 (synth-05), and the stage summaries read as
place-14, cts-07 and grt-07 to the last digit:

.. code-block:: text

   cells              108962  (taps excluded)            <- place-15
   slow setup WNS       -336.1 ps  TNS -8702.9 ps
   cells              130915  (taps, fill and decap excluded)   <- cts-08
   fast hold worst     -63.1 ps  TNS -4967.5 ps
   cells              133521  (taps, fill and decap excluded)   <- grt-08
   slow hold worst      21.1 ps  TNS 0.0 ps
   fast hold worst      14.4 ps  TNS 0.0 ps

Times from the start of make signoff: synthesis 7 min, floorplan 3, placement 14, clock tree 19, global route 54. The run
was stopped when detailed routing began, since detailed routing (3 h 29 min in route-05) and the
stages after it could not end inside the working stretch; the stages through global route stay in
the build folder, stamped by content.

Router threads (route-06, stopped)
----------------------------------

Detailed routing of grt-08's database at 12 threads in place of 8, in a flow variant of its own,
to learn whether the machine has the memory for it:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31921.
   [INFO DRT-0267] cpu time = 06:13:51, elapsed time = 00:33:33, memory = 37331.70 (MB), peak = 39619.72 (MB)

The first iteration found the same 31,921 violations as route-05 at 8 threads, in 34 minutes.
During the second, the router's resident peak reached 45.1 GB (VmHWM) and the machine's free
memory fell to zero, so the run was stopped at 78 minutes. 12 threads do not fit in 47 GB;
detailed routing stays pinned at 8 threads.

``rtl`` check on an intermediate database (rtl-04)
--------------------------------------------------

``signoff run --only rtl -D layout=cts_chk`` on a copy of cts-08's database did not compare
anything: Yosys stopped on the netlist written from it (``Cannot add cell `\fanout_tree_0_0_0'
because a signal with the same name was already created``). Scan stitching names each tree buffer
and its output net alike (1,649 such pairs, ``scan_enable_*`` and ``fanout_tree_*``), and the
finish stage's ``flow/scripts/final_pre.tcl`` renames those nets before the finished layout is
written, so only databases before finish carry the clash. A copy of grt-08's database with the
same renaming was then given to the check; its result is not recorded here, because the working
stretch ended before the check did.

``rtl`` check on the post-CTS database, nets renamed (rtl-05)
-------------------------------------------------------------

A second rebuild from an empty build folder (synth-07, place-16 and cts-09; every summary figure
as pass 2's again) gave the clock-tree database. A copy of it was renamed by the loop of
``flow/scripts/final_pre.tcl`` (``read_db``, ``source flow/scripts/final_pre.tcl``, ``write_db``
into the layout ``cts_chk``; ``final_pre: renamed 1649 nets that shared an instance's name``), and
the check ran alone on it: ``signoff run signoff/kilkee_zenc.toml --only rtl -D layout=cts_chk -j 3
--out build/signoff/rtl_cts``. It took 11 min 23 s at a resident peak of 5.0 GB:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 671 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: not a full proof: 37 of 72723 compare points rest on 20000 random cycles (u_cost.literal_mode[1], u_cost.u_fse.e1_count[0], u_cost.u_fse.e1_count[1] and 34 more)
           note: nothing fails under the pending row kilkee_zenc:rtl:* in signoff 1.6d: remove the row if its fault is mended

The items: 177 of 177 outputs, 23,756 of 23,793 registers' next states, 23,655 of 23,655
registers' clocks and resets and 1,443 of 1,443 macro inputs proved equal to the RTL, and no
difference in 64 random runs of 20,000 cycles. So the netlist of the scan-stitched, clock-tree
database, with its 19,104 hold buffers, matches the RTL as rtl-03's floorplan netlist did. The
``kilkee_zenc:rtl:*`` row is taken out of ``signoff/pending`` ahead of the closing run, since a
row with nothing failing under it fails the run. Global routing, detailed routing and the ECOs add
buffers and resize cells but rename no register; the closing run checks the final layout itself.

Second rebuild through finish on another machine (synth-07 to finish-05)
------------------------------------------------------------------------

``make celllist eco`` in a checkout of commit c461277 with an empty build folder, on a machine of
the same size (15 cores, 47 GB) whose cores ran these stages about 1.6 times as fast. Every stage
gave pass 2's figures again (synth-07, place-16, cts-09, grt-09; the summaries as quoted above),
and detailed routing took route-05's path to the violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31921.
   [INFO DRT-0199]   Number of violations = 2931.
   [INFO DRT-0199]   Number of violations = 1637.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 1:22:47[h:]min:sec. CPU time: user 35676.72 sys 1061.03 (739%). Peak memory: 42785920KB.

Times from the start: synthesis 3 min 39 s, floorplan 1 min 29 s, placement 7 min 19 s, clock
tree 9 min 18 s, global route 32 min 37 s, detailed route 1 h 22 min 47 s (route-07), finish and
GDS about 10 min (finish-05): the finished layout stood 2 h 23 min after the start.

ECO on finish-05 (eco-06, three starts, stopped)
------------------------------------------------

The ECO read finish-05's extraction at both corners and found setup met (+5.6 ps at SS) and hold
1.9 ps short at FF (TNS -5.1 ps). Its port-clock step found five port registers later than
62.5 ps after their mean and gave them three new branches; hold repair then added 16 buffers:

.. code-block:: text

   eco: extracted slow setup 5.6 ps (TNS 0.0), hold 2.6 ps (TNS 0.0)
   eco: extracted fast setup 401.7 ps (TNS 0.0), hold -1.9 ps (TNS -5.1)
   port_clock: clk mean arrival 456.8 ps over 581 port registers
   port_clock: g_lane[2].u_lane.g_half[3].half_word[4]$_DFF_P_ at 553.7 ps, +96.9 ps from the mean
   port_clock: g_lane[3].u_lane.half_index[2]$_SDFFE_PP0P_ at 521.0 ps, +64.2 ps from the mean
   port_clock: u_input.mf_depth[0]$_SDFFE_PN0P_ at 526.9 ps, +70.1 ps from the mean
   port_clock: u_input.mf_depth[3]$_SDFFE_PN0P_ at 527.0 ps, +70.2 ps from the mean
   port_clock: u_out.done$_SDFF_PN0_ at 526.7 ps, +69.9 ps from the mean
   port_clock: 1 registers of clknet_port_0 on clkbuf_port_9 from g_lane\[2\].u_lane.g_half\[3\].half_clock, predicted +95.7 ps from the mean
   [INFO RSZ-0032] Inserted 16 hold buffers.
   eco: 19 cells new, resized or moved; 30 nets on them

The router, started on the whole block in the ECO's session, found 1,230 violations in its first
pass and 1,136 in its second, nearly all metal spacing on M1 (320) and M2 (814), which the second
pass did not reduce. Each start then stopped in its third pass on a pin of a net that the ECO had
not touched, and named that net for the next start, as the stage is written to do:

.. code-block:: text

   start 1  [ERROR DRT-1231] Pin u_out.queue_data\[0\]\[9\]$_DFFE_PN_/D does not have access point
   start 2  [ERROR DRT-1231] Pin u_huf_build.count_array\[1713\]$_DFF_P_/SE does not have access point

Each start takes about 40 minutes to that point at a resident peak of 44.6 GB, and found a new pin
each time. The third start was stopped, because the port-clock step cannot bring chain 10's tail
register (``half_word[4]``) within the limit whatever the router does: its leaf hangs from a lane's
half-word clock gate, and the only ancestor that the step can move it to predicts +95.7 ps against
+96.9. No ECO layout was written.

Port-register clock arrivals on finish-05 (clockprobe-01)
---------------------------------------------------------

``scripts/clock_probe.tcl`` reads finish-05's layout at SS with the functional constraints, and
gives each port register's clock arrival on the flow's placement estimates (clock wires on M5, as
the clock-tree stage estimates them) and on the layout's extraction:

.. code-block:: text

   clock_probe: 585 port registers; mean arrival 455.9 ps extracted, 510.7 ps estimated
   clock_probe: 5 registers more than 62.5 ps after the extracted mean
   clock_probe: g_lane[2].u_lane.g_half[3].half_word[4]$_DFF_P_                +97.8   +72.5
   clock_probe: u_input.mf_depth[3]$_SDFFE_PN0P_                               +71.1   +59.4
   clock_probe: u_input.mf_depth[0]$_SDFFE_PN0P_                               +71.0   +57.8
   clock_probe: u_out.done$_SDFF_PN0_                                          +70.9   +57.8
   clock_probe: g_lane[3].u_lane.half_index[2]$_SDFFE_PP0P_                    +65.1   +51.4
   clock_probe: extracted minus estimated offset: least -15.6, median -2.2, most +25.3 ps

So the estimates put the tree 55 ps late as a whole, and the late registers a further 13 to 25 ps
early against their mean. The latest ones also stand 9 ps past the clock-tree stage's limit of
50 ps on the finished layout's estimates, since repair at global route moved them after the tree.
``half_word[4]`` is chain 10's tail (``Scan: chain 10 clk 1464 flops ... tail
g_lane\[2\].u_lane.g_half\[3\].half_word\[4\]$_DFF_P_`` in the placement log): it is a port
register only because it drives ``scan_out[10]``, and it is the only one behind a clock gate.

Sign-off of the finished layout before the ECO (signoff-06)
-----------------------------------------------------------

With the ECO stopped, the whole sign-off ran on finish-05's finished layout as it stands:
``signoff run signoff/kilkee_zenc.toml -D layout=base -j 8 --out build/signoff/finish05``, after
the ``kilkee_zenc:rtl:*`` row had left ``signoff/pending``. It took 29 min 11 s, its largest
process 13.2 GB:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 460 s
   PASS  power        4 of 4 items passed, 638 s
   PASS  electrical   19 of 19 items passed, 936 s
   FAIL  slack        66 of 69 items passed, 946 s
           fail hold/func/FF: -0.001914 ns (at least 0), u_huf_build.count_store[393]$_DFF_P_/QN to g_lane[0].u_lane.ob_req_data[63]$_DFF_P_/SI; 4 of 48628 endpoints miss, by 0.005095 ns in all
   PASS  ir           2 of 2 items passed, 1042 s
   FAIL  clocks       20 of 24 items passed, 1496 s
           fail port_skew/func/SS/clk: 0.07326 ns (at most 0.0625), g_lane[2].u_lane.g_half[3].half_word[4]$_DFF_P_/CLK at 0.5199, mean 0.4467; 1 of 581 port registers over
           fail slew/func/TT: 82.841 ps (at most 60), u_out.lit_count_q[9]$_DFF_P_/CLK; 5 of 23661 pins over
   PASS  routing      5 of 5 items passed, 1568 s
   PASS  rtl          7 of 7 items passed, 1592 s
           note: not a full proof: 43 of 72723 compare points rest on 20000 random cycles (u_cost.literal_mode[1], u_cost.u_fse.e1_count[0], u_cost.u_fse.e1_count[1] and 40 more)
   PASS  drc          3 of 3 items passed, 1625 s
   PASS  mutants      2 of 2 items passed, 1730 s
   FAIL  record       19 of 20 items passed, 0 s
           fail wire_length_um: 7.4406e+05, recorded as 7.24e+05 (within 1.45e+04)
   SIGNOFF FAIL kilkee_zenc (not signed off): 26 passed; failed: slack, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

The hold and port-skew misses are the same two that the ECO read on the extraction (above); the
shift-path hold miss holds in capture and shift too. Setup is met (+5.6 ps at SS), and so are
static drop (VDD 1.75%, VSS 1.66%), power (80.0 mW), routing (134,085 signal nets, none open, no
violation), ``drc`` and ``lvs``. The ``rtl`` check passes on a routed layout for the first time.
The ``record`` check compares the run with release 1.0's figures in ``runs/signoff.csv``: this
layout has 744,060 um of wire against 724,000, which a closing run with ``--record`` writes anew.

The clock slew at TT, a new miss: ``u_out.lit_count_q[9]``'s clock pin is on
``clknet_4_12__leaf_u_out.descriptor_clk``, a leaf of the tree under ``u_out``'s descriptor clock
gate with 9 registers, whose ``BUFx8`` driver stands at x = 198.3 um at one end of the registers'
spread from x = 126.7 to 198.3 um (read from the finished database in an openroad session). A
72 um leaf is longer than the tree's 40 um cluster diameter allows for; the tree stage's slew
target is met on estimates and not on the extraction.

Fixes taken into the next pass, and what is left
------------------------------------------------

* Scan chains end on an ungated flop (``flow/scripts/scan_stitch.tcl``): the flops behind the
  clock port with no gate go last in each chain, so the tail that drives ``scan_out`` is on the
  balanced register tree. In the trial run ``tailfix`` (place-17) chain 10 ends on
  ``g_lane[3].u_lane.half_index[1]`` instead of ``half_word[4]``; chains 0 and 1 hold no ungated
  flop and keep a gated tail, which the stage reports.
* The clock-tree stage moves port registers later than 25 ps after their mean on estimates, in
  place of 50 (``CTS_PORT_SKEW_LIMIT``): the probe's worst gap between estimate and extraction is
  25.3 ps, and the latest registers drift 9 ps by the end of routing.
* Not changed yet: the leaf that breaks the clock slew at TT (the tree's leaf placement or a slew
  target with margin for extraction), the hold margin that leaves the shift paths 1.9 ps short at
  FF after extraction (global route ended at +14.4 ps on estimates), and the ECO's routing, which
  routes globally anew for every net and then cannot finish on the whole block; the sign-off
  command's notes on closing (``signoff help closing``, section "ECOs") route an ECO with an
  incremental global route around its edits (``global_route -start_incremental`` and
  ``-end_incremental``), which has not been tried here.

Trial of the two changes through the clock tree (place-17, cts-10)
------------------------------------------------------------------

``make celllist cts FLOW_RUN=tailfix`` on the commit with both changes. Placement: 108,964 cells,
WNS -334.7 ps at SS, the chains as long as before, chain 10 ending on
``g_lane[3].u_lane.half_index[1]``, and ``scan_stitch: chain 0 has no ungated flop to end on``
(and chain 1). Clock tree:

.. code-block:: text

   port_clock: clk mean arrival 528.9 ps over 579 port registers
   port_clock: 24 registers of clknet_leaf_45_clk_regs on clkbuf_port_7 from clknet_4_15__leaf_clk_regs, predicted +33.0 ps from the mean
   port_clock: 12 registers of clknet_leaf_50_clk_regs on clkbuf_port_12 from clknet_3_7_0_clk_regs, predicted -32.5 ps from the mean
   port_clock: clk gave 14 branches
   cells              131151  (taps, fill and decap excluded)
   fast hold worst     -43.4 ps  TNS -2999.8 ps

Chain 10's gated tail no longer counts as a port register (579 in place of 581). The step gave 14
branches in place of 9, each as near the mean as the tree's levels allow: the moved registers are
predicted between -32.5 and +33.0 ps, so the limit of 25 ps is a target that the tree's level
steps of about 40 to 65 ps cannot always meet, and the latest of them keep 29.5 ps for the
estimate-to-extraction gap and the drift that finish-05 showed (25.3 and 9.4 ps). The trial was
not routed.
