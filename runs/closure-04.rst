closure-04: fourth closure pass, rebuilt from an empty build folder
===================================================================

Closure pass 3's finished layout (finish-06) missed sign-off on port skew alone, besides the
record check (signoff-07): 120 ``u_out`` port registers on five branches that the tree stage had
hung at a predicted +30 to +33 ps read up to 85.2 ps after the mean at SS. The fix (commit
17b7888) gives a new port branch the leaf buffer's own master and judges each tap with 30 ps of
lateness (``PORT_BRANCH_LATENESS``). Pass 4 took it through the clock tree and global route on
an earlier machine (cts-12, grt-11, in ``runs/closure-03.rst``); that build folder was lost with
its machine before detailed routing ended, so this pass is the whole flow again from an empty
build folder, as flow run ``base`` at the pinned thread count of 8, with ``make celllist`` and
``make finish FLOW_RUN=base`` on commit 4f5c0cd's flow (the ECO change of commit fafb27a touches
no stage before the ECO). Nothing else ran on the machine beside it except one CI dry run during
the tree stage and global route.

Synthesis to global route (synth-08 to grt-12)
----------------------------------------------

Every summary figure repeats the earlier machine's to the last digit, at the same thread count:

.. code-block:: text

   place: done
   cells              108964  (taps excluded)
   slow setup WNS       -334.7 ps  TNS -8924.9 ps  worst slack -334.7 ps
   fast hold worst       -12.4 ps
   cts: done
   cells              131088  (taps, fill and decap excluded)
   buffers             28558  (clock tree 1974)
   fast hold worst     -72.2 ps  TNS -5712.9 ps
   grt: done
   cells              134118  (taps, fill and decap excluded)
   buffers             31585  (clock tree 1974)
   SLVT cells           9054  6.8 %
   utilization           57.30 %
   slow hold worst      25.5 ps  TNS 0.0 ps
   fast hold worst      13.6 ps  TNS 0.0 ps

The flow started at 05:43 on this machine; placement ended at 05:58, the clock tree at 06:17 and
global route at 06:55 (38 min), when detailed routing began.

Detailed route and finish (route-09, finish-07)
-----------------------------------------------

Detailed routing at 8 threads converged as pass 3's had, in 1 h 14 min 37 s of ``detailed_route``
at a 41.5 GB peak:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31302.
   [INFO DRT-0199]   Number of violations = 2768.
   [INFO DRT-0199]   Number of violations = 1626.
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The route stage ended at 08:15 and the finished layout with its GDS (finish-07) at 08:24.
``runs/finish-07.png`` is its picture, drawn from the GDS by ``flow/scripts/gds_image.py``.

Sign-off of the finished layout before the ECO (signoff-08)
-----------------------------------------------------------

``signoff run signoff/kilkee_zenc.toml -D layout=base -j 8 --out build/signoff/finish07`` on
finish-07 (27 min), with signoff/pending as pass 3 left it:

.. code-block:: text

   FAIL  slack        62 of 69 items passed, 786 s
           fail setup/func/SS: -0.000467 ns (at least 0), u_huf_build.ob_req$_SDFFE_PN0P_/QN to u_out_buf.g_256x128.u_macro/wd_in[96]; 1 of 48634 endpoints miss, by 0.000467 ns in all
           fail hold/func/FF: -0.000904 ns (at least 0), u_input.g_seq_queue[1].entry_data[9]$_DFF_P_/QN to u_input.g_of_bin[15].bin_count[3]$_DFF_P_/SI; 2 of 48628 endpoints miss, by 0.001031 ns in all
           (the same hold miss at TT, and in the shift and capture modes)
   FAIL  clocks       24 of 25 items passed, 1287 s
           fail pending/port_skew/*: nothing fails under the pending row kilkee_zenc:clocks:port_skew/*: remove the row
   OPEN  record       19 of 20 items passed, 0 s
           fail wire_length_um: 7.4395e+05, recorded as 7.24e+05 (within 1.45e+04)
   SIGNOFF FAIL kilkee_zenc (not signed off): 26 passed; failed: slack, clocks; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Port skew passes: the 579 port registers of ``clk`` lie within 48.9 ps of their mean at SS, 32.7
ps at TT and 32.3 ps at FF (limit 62.5), so the leaf master and the 30 ps of lateness did what
they were for. Clock slew at TT is at most 47.8 ps. What is left is 0.5 ps of setup at one
write-data pin of the output-buffer memory and two hold misses at FF of 0.9 and 0.1 ps, both on
scan paths into an SI pin through one RVT hold buffer (the second from
``u_huf_build.count_store[393]`` to ``g_lane[0].u_lane.ob_req_data[63]``). IR drop is 1.75% on
VDD and 1.66% on VSS at 80.1 mW; drc, lvs, routing, rtl (7 of 7), gatesim, crossings and mutants
pass. The project's own checks passed beside it on the same layout: the approved list and SLVT
share (9,054 of 134,118 logic cells, 6.8%; no SLVT cell on any of 2,267 clock nets), the
floorplan targets (100 of 100; the ``seq_buf1`` pin item 134 west, 145 east), the scan shift
(5,600 bits through 16 chains of 1,464 or 1,465 flops and one of 228) and the four-state reset
check.

ECO by swaps for hold (eco-09, three starts)
--------------------------------------------

The ECO (``make eco``, commit fafb27a on) judges and repairs hold in each mode of sign-off by case
analysis on ``scan_mode`` and ``scan_en``, in place of the flow's constraints with the scan enable
free. On finish-07's extraction it read, at FF in ``func`` and ``capture``, hold -1.3 ps with 5
endpoints under its 3 ps margin, and setup -0.5 ps at SS:

.. code-block:: text

   eco: extracted func slow setup -0.5 ps (TNS -0.5), hold 4.5 ps (TNS 0.0)
   eco: extracted func fast setup 406.5 ps (TNS 0.0), hold -1.3 ps (TNS -3.0)
   eco: extracted shift fast setup 477.8 ps (TNS 0.0), hold 5.8 ps (TNS 0.0)

Sign-off (``timing/func/FF/sta.tsv`` of signoff-08) read the same worst miss at -0.9 ps as this
timer, and passed at +3.7 to +4.9 ps three endpoints that this timer read at -1.3 to -0.1 ps.

- Start 1 (commit fafb27a): ``repair_timing -hold`` put in 5 hold buffers, and the stage went on
  to a detailed route of the whole block. It was stopped in pin access, since the router of pass 3's
  ECO (eco-08) had not converged and its 44 GB would not fit beside signoff-08.
- Start 2: a first form of the swap step (below) swapped three port buffers from LVT to RVT; the
  launching registers were passed over, since the step looked their names up in the database,
  which escapes the brackets of a bused register's name. Three hold buffers followed, and the
  start was stopped before routing.
- Start 3 (commit 0c0d0a2's ECO scripts): five swaps, no buffer and no route.

.. code-block:: text

   eco: hold swap scan_port_scan_in_11 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, g_lane[2].u_lane.ob_req_data[0]$_DFF_P_/SI (func) hold -1.3 to 2.0 ps, setup through it 635.4 to 622.4 ps
   eco: hold swap u_input.g_seq_queue\[1\].entry_data\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, u_input.g_of_bin[15].bin_count[3]$_DFF_P_/SI (func) hold -0.9 to 7.3 ps, setup through it 919.4 to 891.8 ps
   eco: hold swap scan_port_scan_in_3 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, u_cost.u_fse.g_table[1].g_bank[0].norm_bank[32]$_DFF_P_/SI (func) hold -0.6 to 3.2 ps, setup through it 651.8 to 636.2 ps
   eco: hold swap u_huf_build.count_store\[393\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, g_lane[0].u_lane.ob_req_data[63]$_DFF_P_/SI (func) hold -0.1 to 10.6 ps, setup through it 1033.0 to 997.5 ps
   eco: hold swap input538 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, u_input.lit_queue_count[1]$_SDFF_PN0_/D (func) hold -0.1 to 4.3 ps, setup through it 313.4 to 296.9 ps
   eco: swapped func fast setup 406.5 ps (TNS 0.0), hold 2.0 ps (TNS 0.0)
   [INFO RSZ-0033] No hold violations found.
   eco: 0 cells new, resized or moved; 0 nets on them
   eco: no net touched, detailed routing skipped

The swap step takes, for each endpoint under ``ECO_HOLD_MARGIN`` (3 ps) in each mode, the cells
of its worst path (combinational cells off the clock networks, and the launching register) and
swaps each for its slower twin of the same outline and pin shapes (SLVT to LVT, LVT to RVT) on the
approved list. A swap stays only if the endpoint gains, the mode's worst hold and the worst setup
are no worse, and the setup slack through the cell stays at 10 ps or more
(``ECO_HOLD_SWAP_SETUP_FLOOR``) or where it was. Hold buffers then go only where hold still misses
``ECO_HOLD_BUFFER_MARGIN`` (0 ps), since each costs a detailed route of the whole block. The
setup ECO applies the ECO's list of swaps (``6_eco_hold_swaps.txt``) to the layout that it writes,
and then swapped two ``OA211x2`` cells to faster twins, taking the write-data pin's setup from
-0.5 to +19.1 ps and the worst setup to +14.6 ps on the ECO's extraction (eco_setup-03).

Start 3's report after the ECO read hold at -23.0 ps in ``func`` and ``capture``. It came from
the stage's own extraction, made in the session that had swapped the cells: that extraction has
16 fewer nets than the finished layout's (134,587 against 134,603), and the missing nets are
those on the five swapped cells (a ``BUFx2`` has two, an ``SDFHx1`` five), so the report timed
them without wires; the final report's extraction of the written layout, in a session of its own,
has all 134,603. A single-corner session on that extraction read the worst path from
``count_store[393]`` with 1.02 fF on its launching net against 6.34 fF in sign-off's. The stage
now keeps the finished layout's extraction when no cell moved and no wire changed. The setup ECO
of start 3 had judged its swaps on the stage's extraction with those 16 nets missing.

Closing run (eco-10, eco_setup-04, signoff-09): SIGNOFF PASS
------------------------------------------------------------

With the port-skew and record rows out of signoff/pending (signoff-08 reported the first empty,
and the second goes to a closing run with ``--record``), ``make signoff SIGNOFF_FLAGS=--record``
ran at commit 0c0d0a2 in this checkout from 09:07 to 09:48. The stages through the finished layout
were kept by content (their stamps matched finish-07's); the ECO (eco-10) made the same five hold
swaps as eco-09's third start, with no buffer and no route, and kept the finished extraction:

.. code-block:: text

   eco: 5 cells swapped for hold (list in .../base_eco/6_eco_hold_swaps.txt)
   eco: swapped func fast setup 406.5 ps (TNS 0.0), hold 2.0 ps (TNS 0.0)
   eco: no cell changed; the finished layout is written through unchanged
   eco: no cell changed; the finished layout's extraction is kept
   eco: after func fast setup 406.5 ps (TNS 0.0), hold 2.0 ps (TNS 0.0)

The setup ECO (eco_setup-04) applied them and swapped the same two ``OA211x2`` cells as
eco_setup-03 (``wd_in[96]`` -0.5 to +19.1 ps, ``wd_in[35]`` +4.7 to +14.6 ps). The project's own
checks on the final layout passed (``own checks: exit 0``): 9,055 SLVT of 134,118 logic cells
(6.8%), no SLVT cell on any of 2,267 clock nets, the floorplan targets 100 of 100 (the ``seq_buf1``
pin item 134 west, 145 east), 5,600 bits shifted through all 17 chains, and the four-state reset
check. The sign-off command in every mode at every corner:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 430 s
   PASS  power        4 of 4 items passed, 568 s
   PASS  slack        69 of 69 items passed, 592 s
   PASS  ir           2 of 2 items passed, 911 s
   PASS  clocks       24 of 24 items passed, 1074 s
   PASS  rtl          7 of 7 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 1429 s
   PASS  routing      5 of 5 items passed, 1450 s
   PASS  mutants      2 of 2 items passed, 1520 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kilkee_zenc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: worst setup +14.6 ps (``func``, SS, at ``wd_in[35]`` of the output-buffer memory);
worst hold +3.6 ps (``func``, FF, at an SI pin); port registers of ``clk`` within 48.9 ps of their
mean at SS (limit 62.5); clock slew at TT at most 47.8 ps (limit 60); no slew or capacitance
over Liberty's limits at any corner; IR drop 1.75% on VDD and 1.66% on VSS at 80.1 mW (the
workload at SS); 743,946 um of wire; 0 routing violations, shorts or opens; drc with no marker
beyond the 17 rules that stock blocks break; lvs by tracing metal to the cells' pins, since the
kit has no deck; rtl 7 of 7 items (177 of 177 outputs, and 23,751 of 23,793 registers proved
equal, 42 compare points resting on 20,000 random cycles); mutants 30 of 30 and 16 of 20 caught,
with survivors 92, 94, 98 and 106 as before. Paths through the memories rest on their typical-only
timing views, and the memories' power on Liberty and the configured estimate, so those figures are
estimates, as sign-off's notes say.

No run took this commit from a clean clone through every stage in one ``make signoff``: the stages
through the finished layout ran from an empty build folder in this checkout (``make finish`` on
4f5c0cd's flow, whose content for those stages 0c0d0a2 keeps), and the closing run reused them.

Release bars (signoff-10)
-------------------------

``signoff run signoff/kilkee_zenc.toml --release -j 8 --out build/signoff/release`` on the same
final layout, 09:51 to 10:19, with signoff/pending holding only the project's own-check rows:

.. code-block:: text

   PASS  slack        69 of 69 items passed, 613 s
   PASS  rtl          7 of 7 items passed, 1668 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kilkee_zenc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` gives ``"verdict": "PASS"`` and ``"release": true``. The record check compared
this run's 20 figures with those that signoff-09 wrote to ``runs/signoff.csv`` and passed them all.
