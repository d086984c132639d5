Kilkee-ZENC integration notes
=============================

Kilkee-ZENC is one flat hard block on ASAP7 that sits between the match finder and the output
consumer of one compression engine. Both neighbors connect on the north edge, and the APB bus,
clocks, resets and scan connect on the east edge. The die is 265.842 x 190.620 um (50,674.8 um2),
with the core 1.08 um inside it on every side. ``make views`` builds the views below from the final
layout.

The figures on this page name the run that produced them. They come from the signed-off layout of
the current RTL, closure pass 9: its closing run signoff-15 (``make signoff SIGNOFF_FLAGS=--record``
at commit 835f265) and the release run signoff-16 passed every check of the sign-off command, and the
project's own checks passed beside the closing run. Runs synth-10 to grt-16 built that layout through
global routing, and route-15 routed it. The ECO (eco-18) swapped ten cells for their slower twins of
the same outline and pin shapes to mend hold, and the setup ECO (eco_setup-08) six for their faster
twins. No cell moved and no wire changed in either. The views below are those of that layout
(views-06).

Hand-off views
--------------

``make views`` writes every view into ``build/views`` and ends with one line for each file, giving
its size and a line that its writer always puts in it. The target fails when any view is missing,
empty or lacks that line.

======================== ============ ================================================= =====================================================
File                     Corner, mode Holds                                             Leaves out
======================== ============ ================================================= =====================================================
kilkee_zenc.gds          none         every layer of the final layout, with the         the memory layouts: ``fakeram_256x128``,
                                      standard cells merged from the kit                ``fakeram7_256x32`` and ``fakeregfile_64x64`` are
                                                                                        referenced by name but not defined
kilkee_zenc.lef          none         size, every signal pin, the ``VDD`` and ``VSS``   any free routing over the block (M1 to M9 are
                                      M9 straps as pins, obstruction on M1 to M9 over   obstructed across the core)
                                      the core
kilkee_zenc_slow.lib     SS, func     setup, hold and clock-to-output arcs of every     shift and capture modes, power, and any timing at
                                      port, the ``rst_n`` and ``apb_presetn`` arcs to   the inputs' transition (the arcs are taken with an
                                      the outputs they force low, and the clock-tree    ideal input edge)
                                      insertion of both clocks
kilkee_zenc_fast.lib     FF, func     the same at FF                                    as above
kilkee_zenc.v            none         the flat final netlist, with every cell of the    supply connections
                                      layout (filler and tap cells included)
kilkee_zenc.spef         one RC set   the flow's extraction of the final layout         a separate RC corner, since the kit has one set
kilkee_zenc_func.sdc     func         the signed-off constraints of the mode, written   nothing, but the reference register is the one
kilkee_zenc_shift.sdc    shift        at SS with each port budget tied to the register  found at SS
kilkee_zenc_capture.sdc  capture      nearest the mean clock arrival
======================== ============ ================================================= =====================================================

Each timing model comes from an openroad session that holds its corner alone, since with several
corners loaded the fast model takes the slow clock-to-output. The models are written from the
functional SDC without its ``set_driving_cell``, because the model would otherwise count the
clock port's driving cell into every arc. The SDC views keep the driving cell (``BUFx2_ASAP7_75t_R``
on every input) and the 5 fF load on every output that sign-off used. The SDC and Liberty views give
times in ps and capacitance in fF, the kit's units, and the SDC views do not set them. Each SDC view
ties the budgets to the register nearest the mean arrival as found on the flow's parasitics at SS.
Each SDC view names that register in its ``-reference_pin`` options. On closure pass 9's layout (views-06)
the functional and capture views take ``u_cost.u_fse.g_table[0].g_bank[1].cumul_bank[175]`` for
``clk``, and the shift view takes ``u_cost.u_fse.fse_cost[4]``. All three take
``u_apb.depth_level_q[13]`` for ``apb_pclk``. Sign-off chooses its own reference on its own
extraction, which may be a different register of the same mean arrival.

The memories have only typical Liberty views and LEF abstracts. Every path through a memory is
timed from that view with a 10% derate, so such figures in the models and in the sign-off reports
are estimates. Top-level DRC and LVS must treat the three memory masters as black boxes, as the
block's own sign-off did.

Pins
----

The north edge carries the streams in the order below, from west to east, each bus from bit 0. The
match finder's and the consumer's pins must follow the same order so that the buses do not cross.

===== ========================================================================
Group Ports
===== ========================================================================
1     ``lit_valid``, ``lit_ready``, ``lit_last``, ``lit_bytes``, ``lit_data``
2     ``seq_valid``, ``seq_ready``, ``seq_last``, ``seq_data``
3     ``mf_valid``, ``mf_raw``, ``mf_depth``
4     ``out_valid``, ``out_ready``, ``out_last``, ``out_bytes``, ``out_data``
===== ========================================================================

The east edge carries, from north to south, the APB ports, ``clk``, ``rst_n``, ``apb_pclk``,
``apb_presetn``, ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out``. The table below is
written by ``flow/scripts/pin_table.tcl`` from the layout that it names, each time ``make views``
runs, so it always matches the views. A bus whose bits stand at an even pitch takes one row.

.. include:: integration_pins.inc
   :end-before: .. supply straps

Clocks and modes
----------------

``clk`` (800 MHz) and ``apb_pclk`` (100 MHz) are asynchronous to each other. Neither is divided or
generated inside the block. The three modes differ only in the scan controls and the clock
periods.

======= ============= =========== ======= ============
Mode    ``scan_mode`` ``scan_en`` ``clk`` ``apb_pclk``
======= ============= =========== ======= ============
func    0             0           1.25 ns 10 ns
shift   1             1           10 ns   10 ns
capture 1             0           10 ns   10 ns
======= ============= =========== ======= ============

In functional use you tie ``scan_mode`` and ``scan_en`` low. Every mode is timed with 40 ps of
setup and 10 ps of hold uncertainty and 5% OCV on cells and nets, setup at SS (0.63 V, 100 C) and
hold at SS and FF.

Each port budget is the part of the clock period that lies outside the block, counted from the
clock edge at the block's mean register arrival. An input budget is the latest time after that edge
at which the input may settle, and an output budget is the time that the receiver needs before the
next edge. Every minimum is 0 ps.

============================================================================ === ============ ===========
Ports (func)                                                                 Dir Clock        Budget (ps)
============================================================================ === ============ ===========
``lit_valid``, ``lit_data``, ``lit_bytes``, ``lit_last``                     in  ``clk``      450
``lit_ready``                                                                out ``clk``      450
``seq_valid``, ``seq_data``, ``seq_last``                                    in  ``clk``      450
``seq_ready``                                                                out ``clk``      450
``mf_valid``, ``mf_raw``, ``mf_depth``                                       out ``clk``      600
``out_ready``                                                                in  ``clk``      500
``out_valid``, ``out_data``, ``out_bytes``, ``out_last``                     out ``clk``      500
``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata`` in  ``apb_pclk`` 4,000
``apb_prdata``, ``apb_pready``, ``apb_pslverr``                              out ``apb_pclk`` 4,000
``scan_en``, ``scan_mode``, ``scan_in[15:0]``                                in  ``clk``      375
``scan_out[15:0]``                                                           out ``clk``      375
``scan_en``, ``scan_mode``, ``scan_in[16]``                                  in  ``apb_pclk`` 3,000
``scan_out[16]``                                                             out ``apb_pclk`` 3,000
============================================================================ === ============ ===========

``out_ready`` drives the load enable of the output register directly, so that the register can take
a new word on every edge that the port takes one. The 500 ps budget leaves about 700 ps for that
enable inside the block.

In shift and capture every port has a budget of 3,000 ps, against ``clk`` for the core-domain ports
(``rst_n`` included) and against ``apb_pclk`` for the APB ports, ``apb_presetn``, ``scan_in[16]``
and ``scan_out[16]``. ``scan_en`` and ``scan_mode`` are timed against both clocks.

The constraints carry two kinds of exception:

* In every mode, each path between ``clk`` and ``apb_pclk`` has ``set_max_delay`` of 1,250 ps
  without clock latency and no hold check, since each crossing ends on a synchronizer or on a
  register that a handshake holds.
* In func, each reset port has ``set_max_delay`` of 1,250 ps to every endpoint and no hold check.
  This bounds the assertion through the reset synchronizer and the gates that force the valid and
  ready outputs low. The path from ``apb_presetn`` to ``apb_pready`` is bounded by one APB period
  (10,000 ps) instead, in every mode, because that port also carries the 4 ns APB output budget,
  which one core period cannot hold. Sign-off run signoff-15 meets every bound of both kinds.

The models place the block's clock insertion on the clock pins, and give the reset arcs. The
figures below were read from the models of closure pass 9's layout (views-06). Each arc is the ``cell_rise`` and
then the ``cell_fall`` value at the third load point of its table, 5.76 fF. Each insertion range
runs from the smaller of the rise and fall values of the pin's ``min_clock_tree_path`` to the
larger of those of its ``max_clock_tree_path``.

========================================== ========== ==========
Arc                                        SS (ps)    FF (ps)
========================================== ========== ==========
``clk`` insertion, least to greatest       380 to 587 231 to 349
``apb_pclk`` insertion, least to greatest  85 to 103  51 to 58
``clk`` to ``out_valid``                   713, 709   420, 422
``rst_n`` to ``lit_ready``                 420, 447   241, 250
``apb_presetn`` to ``apb_pready``          165, 177   84, 86
========================================== ========== ==========

The budgets were signed off against the block's own register clock, so your clock tree must reach
``clk`` early by about the block's insertion. The neighbors' registers then see the block's
registers at the same time as their own.

Resets
------

Each reset port is asserted asynchronously and released through its own two-flop synchronizer,
which lets the domain out of reset on the second clock edge after release. No port accepts or
offers a transfer while the logic behind it is in reset. You must hold each reset low across at
least one rising edge of its own clock. A shorter pulse resets the domain on the first edge after
the release, while ``lit_ready``, ``out_valid`` or ``apb_pready`` can still show 1 from before it,
so a transfer on that edge is lost.

``rst_n`` alone
   The whole engine is reset. ``lit_ready``, ``seq_ready``, ``mf_valid`` and ``out_valid`` fall
   with ``rst_n``, not at the next edge, so no transfer completes on the edge that resets the logic.
   Blocks in flight are dropped, an output block can end without ``out_last``, and the repeat
   tables are forgotten. A reset between a block's last word and its sideband word leaves no
   sideband word to come. The match finder and the output consumer must therefore restart the
   frame together with the block. The APB registers keep their values and reach the core again by a
   copy. ``lit_ready`` and ``seq_ready`` rise once the histogram lanes have cleared their memories
   (64 cycles) and the core has taken that copy, so every block after release uses the bank's
   settings. The interface document gives the cycles under Where requests meet. While
   ``apb_presetn`` is low no copy can come, and the intake opens only after its release. ``STATUS`` and ``BLOCKS`` show the
   core's reset values once the core has sent them.

``apb_presetn`` alone
   ``apb_pready`` falls with ``apb_presetn``. Traffic goes on with the core's shadow registers. After
   release the register bank holds its reset values, and a copy brings them to the core, so the
   core then runs with the default settings until you write the registers again. An access in the
   first cycle after release completes, with ``apb_pready`` low for about three cycles. ``STATUS``
   and ``BLOCKS`` read zero, but for the copy-pending bit of ``STATUS``, until the core has sent its
   unchanged values again.

In ``scan_mode`` the reset synchronizers are bypassed and each reset port drives its domain
directly, so you must hold both resets high while the chains shift.

Block delivery
--------------

The stated throughput, one 4 KiB block every 2,048 cycles at four Huffman lanes, holds only when
the match finder delivers each block within 1,816 cycles of its first word being accepted. Intake
and the rest of the pipeline then fit in two block intervals. The bench's ``paced`` run, whose
source takes exactly that long for each block, measures 1,826 cycles a block, and its full-rate
``workload`` run 826 cycles (the bench of signoff-15). A slower match finder lowers the block rate
and corrupts nothing. The block is built with four lanes. At two lanes the bound would be 2,840
cycles.

Output blocks
-------------

Every output block is a complete Zstandard block with its 3-byte header. The engine writes the frame
header (no dictionary, a window of at least the match finder's offsets) and an optional checksum.
Repeat tables are dropped after a block that carries the last-block flag, so the next block may
start a new frame.

Declined blocks
---------------

When ``mf_raw`` declines a block, the decoder never sees that block's sequences. Before you send
the block again as literals, you must set the match finder's three repeat offsets back to their
values before the declined block, so that the next block's repeat offsets refer to the history the
decoder holds. The encoder passes offset values through and cannot detect the error.

Scan
----

Every flop but the four reset-synchronizer flops is a scan flop, stitched by location into 17
chains. Chains 0 to 15 are clocked by ``clk`` and chain 16 by ``apb_pclk``. The lengths below are
those of the stitching report of closure pass 7's placement (place-21), which closure passes 8 and 9
keep, and ``scripts/check_scan.sh`` found the same lengths when it traced the final layout
(signoff-15).

==================================== ============ ==========
Chains                               Clock        Flops each
==================================== ============ ==========
0, 1, 3, 5, 7, 8, 10, 12, 14         ``clk``      1,464
2, 4, 6, 9, 11, 13, 15               ``clk``      1,465
16                                   ``apb_pclk`` 230
==================================== ============ ==========

To shift, you set ``scan_mode`` and ``scan_en`` high, hold ``rst_n`` and ``apb_presetn`` high, and
run both clocks at 100 MHz, driving and sampling the scan ports 3 ns after the edge. ``scan_en`` also
opens every clock gate. To capture, you lower ``scan_en`` and keep ``scan_mode`` high. The scan
flops have inverting outputs, so a chain of L flops returns each ``scan_in`` bit L cycles later,
inverted when L is odd. The longest chains load in 1,465 cycles (14.65 us). ``check_scan.sh``
shifted 5,596 bits through all 17 chains of the final layout with no error (signoff-15), with both
clocks driven from one 100 MHz source. No scan DEF is delivered, and the chains can be traced in
the netlist from each ``scan_in`` to its ``scan_out``.

Supplies
--------

``VDD`` and ``VSS`` are the M9 straps in the table below, all running north and south. Pairs of
1.6 um straps stand every 40 um across the full height of the core, and further pairs cover the
macros. Via stacks under the straps reach the M1 and M2 rails and the macros' M4 pins. You feed
every strap from your grid above M9. Signals use M1 to M7 only.

.. include:: integration_pins.inc
   :start-after: .. supply straps

The specification's limit of 3% static drop per rail covers your grid and the block together,
because their drops add. The block's own drop was measured with ideal supplies at its M9 pins, at
the SS supply of 0.63 V, with the activity of the bench's sustained workload.

======== ==================== ============================ ===================== ==========
Rail     Block's drop         Place                        Left of 3% for you    Run
======== ==================== ============================ ===================== ==========
``VDD``  1.75% (11.0 mV)      107.1, 165.5 um, histogram   1.25%                 signoff-15
                              macro of lane 2
``VSS``  1.66% (10.4 mV)      78.7, 165.5 um, histogram    1.34%                 signoff-15
                              macro of lane 0
======== ==================== ============================ ===================== ==========

These figures are sign-off's static drop on the final layout, with the workload's activity and
ideal supplies at the 18 M9 pin shapes of each rail.

The workload draws 80.2 mW at SS on the final layout (signoff-15). The memories' part of it is the
power that their typical Liberty views give for the workload plus the specification's estimate of
3 mW for each 256x128 memory and 1.5 mW for each other memory (27.0 mW); that part is 65.3 mW of the
80.2 mW. The power
and the drop are therefore estimates.

Approved cells
--------------

The block uses only the fab's approved cell list. ``scripts/cell_list.py`` derives it from the kit
at setup and leaves the kit's files untouched. It removes every cell with a fractional drive, every
cell with more than three transistors in series, and every SLVT flop, latch, clock gate and clock
buffer, and writes ``build/celllist/approved.txt``, the flow's don't-use list and the rule that
removed each cell. The flow passes the don't-use list on the command line of every stage, because
the platform's settings would overwrite it, and adds ``DFFHQx4``, which has no scan twin. Synthesis
also keeps off the scan flops and clock gates, which only the scan swap and the RTL's own wrappers
place. The clock trees use LVT buffers only, and the ECO stage swaps any SLVT cell that repair put
on a clock net to its LVT twin. On closure pass 9's layout it found none to swap (eco-18).
``scripts/check_cells.tcl`` then checks the routed database against the list, the 25% SLVT share
and the clock-cell rule. On the final layout (signoff-15) it found no cell outside the list, 6.3%
SLVT (8,054 of 127,841 logic cells), and no SLVT cell on any of the 2,384 clock nets. If you add
cells around the block, for example port buffers, take them from the same list.
