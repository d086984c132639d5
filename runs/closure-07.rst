closure-07: seventh closure pass, the STATUS mend and the macro pin sides
==========================================================================

This pass takes the RTL of commit 8332a7c, which mends STATUS bit 0 (``runs/rtl-07.rst``), through
the whole flow as flow run ``base`` at the pinned thread count of 8, with one new placement step
that settles the floorplan check's ``lit_buf1`` pin-side item. The RTL change voided the stamps of
every stage, so synthesis, floorplan and placement ran again (``make grt FLOW_RUN=base`` at commit
5cd6395, from 10:52).

The lit_buf1 pin-side item
--------------------------

The floorplan check counts the cells on each macro's signal pins by the side of the macro's centre
they lie on, and fails the item when most lie behind the side the plan turns the pins to. On
release 1.2's final layout it read 224 cells west of ``lit_buf1`` and 160 east. A probe of that
layout and of its placement listed them by pin:

* The write data of both literal buffers comes from one register for each bit, placed east of
  ``lit_buf1``. The resize step after global placement buffered each such net towards
  ``lit_buf0`` with a ``BUFx6f`` at x = 35.1 um, in the channel behind ``lit_buf1`` (which spans
  37.8 to 54.5 um), and hung that buffer on ``lit_buf1``'s pin net: 114 of the 128 bits.
* The hold repair after the tree then put a ``BUFx2`` at the head of 110 of those nets. Its loads,
  ``lit_buf1``'s pin on the macro's east edge and the buffer at 35.1 um, have their centre over the
  macro, and legalization took it to the nearer, west, side.

The read data (128 pins), address, enables and clock lay east. The item passed on release 1.1's
layout, whose placement put those buffers elsewhere; nothing in the flow held them.

A hook after the resize step (``flow/scripts/resize_post.tcl``, ``POST_RESIZE_TCL``) now moves each
buffer that sits on a macro's pin net, lies behind the macro's centre from its pins and drives
another macro's pin, to the channel in front of the nearer macro's pins; the detailed placement
that follows legalizes it. The net then forks on the side the pins face, and the farther macro's
branch runs over the nearer macro from there. Tried first on closure pass 5's resized database, it
moved 121 buffers and took ``lit_buf1``'s non-clock pin cells from 114 west and 271 east to 0 and
385, with ``lit_buf0``'s unchanged (0 west, 266 east).

Synthesis and placement (synth-10, place-21)
--------------------------------------------

Synthesis gave 110,198 cells and 24,026.5 um2 (synth-09: 110,362). In placement the hook moved
126 buffers: 115 in front of ``lit_buf1``, 10 of ``seq_buf1`` and 1 of ``code2``. Placement ended
at 11:08 with -267.1 ps of setup at SS on estimates before the tree (place-20: -227.8 ps). The
floorplan check on the placed database passed 99 items, with ``lit_buf1`` at 114 cells west (all on
the clock net, which has no tree yet) and 5,008 east, and left the ``seq_buf1`` item open as before
(2,904 west, 2,169 east, nearly all on the clock net).

Clock tree (cts-16)
-------------------

The tree stage ran from 11:08 to 11:24. The late-port step gave 29 branches. The early-port step
did not settle as it had on cts-15: the literal-queue registers read 45 to 50 ps early on the
first round, just past the 45 ps limit, and moving them moved the port-register mean, so that
each round found more:

.. code-block:: text

   port_clock: round 1, mean 544.5 ps over 579 port registers, -90.8 to +80.6 ps from it
   port_clock: round 2, mean 545.7 ps over 579 port registers, -59.0 to +79.4 ps from it
   port_clock: round 3, mean 547.9 ps over 579 port registers, -48.3 to +77.2 ps from it
   port_clock: round 4, mean 550.5 ps over 579 port registers, -48.1 to +74.6 ps from it
   port_clock: round 5, mean 554.9 ps over 579 port registers, -50.9 to +70.2 ps from it
   port_clock: round 6, mean 563.2 ps over 579 port registers, -56.6 to +61.9 ps from it
   port_clock: clk gave 114 delay buffers to 276 registers; mean 569.7 ps, -50.5 to +55.4 ps from it
   port_clock: registers still more than 45 ps early after 6 rounds

The step stopped at its cap of six rounds. Both port-clock steps measure against the mean of the
579 port registers, while sign-off measures each port register against the mean of all 23,433
registers of ``clk``. A probe of this database and of release 1.2's on placement estimates at SS,
with sign-off's ``mean_clock_arrival``, read:

=========================================== ============= ==================
Database                                    Port mean     All-register mean
=========================================== ============= ==================
cts-16, placement estimates                 569.2 ps      527.8 ps
release 1.2 final layout, estimates         543.3 ps      519.9 ps
release 1.2, signoff-12's SS extraction     454.2 ps      471.2 ps
=========================================== ============= ==================

On release 1.2's layout the port registers thus read 23 ps after the whole mean on estimates and
17 ps before it on the extraction; their offsets moved by -18 to -58 ps (median -44 ps) from one
to the other. Applying each register's move to cts-16's estimates put its port registers at -47 to
+53 ps from the whole mean on an extraction. The flow went on to global route with that tree; the
steps' mean was not changed, since on the estimates the whole mean alone would place the port
registers some 40 ps early on the extraction.

Global route (grt-15)
---------------------

Global route ran from 11:24 to 12:21 with no overflow (22.17% of the resource). Its hold repair put
in 552 buffers and gave up (RSZ-0064) on bits of ``u_cost.u_fse.e1_count`` at -116.9 ps at SS and
-93.6 ps at FF (grt-13 and grt-14: -52.4 and -38.7 ps). A report of ``e1_count[7]`` on cts-16's
database read the cause: the bit is captured from ``clkbuf_leaf_48_clk_regs`` at 683.9 ps, behind
slow stages of the register tree (``clkbuf_3_7_0_clk_regs`` 86.6 ps, ``clkbuf_4_15__f_clk_regs``
69.4 ps, the leaf 64.7 ps), some 156 ps after the whole-register mean, and its short paths start
at the histogram copies, which the gated tree ``u_input.copy_clk`` clocks at 392.0 ps. Its long
path, from ``u_cost.u_fse.table_index``, had 20.2 ps of setup at SS.

Detailed route (route-12)
-------------------------

The first start of the route stage ran the hold hook as it stood: twelve rounds of one ``BUFx2``
RVT on each failing branch, over the 200 worst paths to each endpoint, took the worst hold from
-116.9 to -58.9 ps, and -43.9 ps at SS and -58.2 ps at FF after legalization. Each ``e1_count``
bit has more failing branches than 200 (the copies of three tables reach it through one mux
tree), so each round reached only part of them and the worst moved a few ps a round. The stage
was stopped in its first detailed-routing pass. A second start with up to 40 rounds and two
buffers on a branch more than 30 ps under the margin, still at 200 paths, read -78.1 ps after five
rounds and was stopped. The third start (commit eff94fe) takes up to 1,000 paths an endpoint:

.. code-block:: text

   drt_pre: round 1, 56 endpoints under 15 ps, 129 buffers, worst hold now -97.8 ps
   drt_pre: round 5, 34 endpoints under 15 ps, 154 buffers, worst hold now -63.5 ps
   drt_pre: round 14, 34 endpoints under 15 ps, 122 buffers, worst hold now -27.9 ps
   drt_pre: round 25, 30 endpoints under 15 ps, 11 buffers, worst hold now 0.9 ps
   drt_pre: round 40, 26 endpoints under 15 ps, 1 buffers, worst hold now 13.2 ps
   drt_pre: 3364 hold buffers
   drt_pre: after slow setup 20.2 ps, hold 22.4 ps (TNS 0.0)
   drt_pre: after fast setup 351.9 ps, hold 13.2 ps (TNS 0.0)

(The count in each round line is of pins; a deep branch takes two buffers.) Detailed routing at 8
threads converged in seven passes, and the stage took 1 h 42 min at a 46.9 GB peak, within 1 GB of
the machine's memory:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 33900.
   [INFO DRT-0199]   Number of violations = 3345.
   [INFO DRT-0199]   Number of violations = 1714.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

The finished layout and its GDS (finish-10) were written at 14:28. ``runs/finish-10.png`` is its
picture, drawn from the ECO's GDS by ``make route_image``.

ECO (eco-13, eco_setup-07)
--------------------------

On the finished extraction the ECO read setup -11.5 ps at SS (TNS -16.1 ps) and hold -1.7 ps at FF
in ``func`` and ``capture``. Its late-port step made no branch (``g_lane[2]``'s ``half_word[3]``
has no ancestor nearer the mean). Four swaps of launching ``SDFHx1`` registers from LVT to RVT took
hold to +3.8 ps at FF, with no buffer, so no cell moved and no wire changed. The setup ECO then
swapped three cells for their faster twins: an ``OR3x1`` into ``u_cost.u_fse.present_high[1]``
(-11.5 to +10.5 ps) and an ``AO21x1`` and an ``OA211x2`` into the output buffer's write data
(-4.6 to +16.5 and +2.3 to +22.7 ps), which left setup at +5.7 ps at SS.

Sign-off (signoff-14)
---------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit eff94fe ran from 14:29 to 15:31, the ECO and the
setup ECO included (``make views`` ran beside it, views-05):

.. code-block:: text

   FAIL  clocks       20 of 24 items passed, 1525 s
           fail port_skew/func/SS/clk: 0.07074 ns (at most 0.0625), g_lane[2].u_lane.g_half[5].half_word[3]$_DFF_P_/CLK at 0.5485, mean 0.4778; 1 of 579 port registers over
           fail slew/func/TT: 61.331 ps (at most 60), u_huf_build.count_store[158]$_DFF_P_/CLK; 12 of 23665 pins over
   SIGNOFF FAIL kilkee_zenc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slew item fails alike in ``shift`` and ``capture``. ``half_word[3]`` is the head of scan chain
9 on the gated tree of lane 2's half-word 5; the tree stage's late-port step predicted it at +97.0
ps on estimates with no ancestor nearer the mean, and the ECO's step found none on the extraction
either. The port skew was 48.5 ps at TT and 40.2 ps at FF, and the literal-queue registers, the
earliest on release 1.2's layout, no longer bind. The clock-slew pins were not traced further.

Every other check passed: setup +5.7 ps, hold +3.4 ps, drop 1.75% on VDD and 1.66% on VSS at
80.2 mW, 769,460 um of wire, 0 router and DRC violations, LVS, ``rtl`` (7 of 7), gate-level
simulation (24 of 24, the new ``apb`` case among them), mutants (30 of 30 and 16 of 20) and
coverage (99.3% of lines, 98.3% of branches). ``runs/signoff.csv`` holds its figures.

The project's own checks ran beside it: approved cells pass (SLVT 8,060 of 141,296, 5.7%, and no
SLVT cell on the 2,417 clock nets), ``scripts/check_scan.sh`` shifted 5,596 bits through all 17
chains, and the four-state check passed in both forms. ``scripts/check_floorplan.tcl`` passed 99
of 100 items, ``lit_buf1``'s pin side among them (7 cells west, 362 east), and failed utilization:

.. code-block:: text

   FAIL  utilization                  58.79 % of 49694 um2, fill excluded (target 52 %, placed band 51 to 58 %)

The route stage's 3,364 hold buffers and their legalization took the cell area from 19,388 um2
at global route to 19,634 um2; release 1.2's layout had 19,150 um2 (about 57.8% by the same count). ``make signoff``
ended with exit status 2.

Not done
--------

* The tree was not built again. The three misses come from it: the late register-tree branch that
  captures ``e1_count`` (and the hold buffers that it cost), the gated Huffman-lane tree of
  ``half_word[3]``, and the slow clock pins. Building it again, with the gated ``copy_clk`` tree
  and that branch balanced in the tree stage, and routing again takes about four hours on this
  machine, which this session did not have.
* The port-clock steps still measure against the port registers' own mean rather than the whole
  mean that sign-off uses (see Clock tree above).
* ``signoff run --release`` was not run on this layout.
