Kilkee-ZENC specification
=========================

Kilkee-ZENC is the entropy back end of one Zstandard compression engine. It takes the literals and
sequences of one block from the match finder, chooses the cheapest literal and sequence modes,
builds the Huffman and FSE tables and sends the finished Zstandard block on a 128-bit stream. It is
one flat hardened block on ASAP7 with the restricted cell list, clocked at 800 MHz. The reference
model in ``model/zenc_model.py`` is the executable form of every algorithm on this page, and the
block produces exactly its bytes.

Function
--------

You send a block of up to 4,096 source bytes (literals plus all match lengths) and up to 512
sequences. The block leaves as a Zstandard block: a 3-byte block header and its body. Frame headers
and checksums belong to the engine around the block.

=================== ============================================================================
Block               Chosen when
=================== ============================================================================
Raw_Block           the block has no sequences and no literal mode beats raw, or it is empty
RLE_Block           the block has no sequences and one distinct literal byte
Compressed_Block    the block has sequences, or its Huffman literals beat raw
=================== ============================================================================

The literal section of a compressed block is raw, RLE, Huffman with a new table (four streams,
size format 2) or Huffman with the previous table (treeless). The sequence section codes each of the
literal-length (LL), offset (OF) and match-length (ML) tables as predefined, RLE, FSE with a new
table (table log 6), or repeat.

Mode choice
~~~~~~~~~~~

The cost estimator prices every mode that is valid for the block and takes the cheapest.

* Literals are priced in bytes. Raw costs 3 + n for n literals and RLE costs 4. A Huffman mode costs
  10 bytes of headers, the tree description (new table only), its code bits rounded down to bytes
  and 4 bytes of stream padding. A Huffman mode qualifies only when its price plus 64 bytes (four
  output-buffer words, one per stream region) is below raw, and only for at least ``HUF_MIN``
  literals (never fewer than 16). Ties go to raw, then RLE, then repeat, then new.
* A sequence table is priced in sixteenths of a bit: for each code present, its count times the cost
  of its normalized count (6 minus log2 of the count, from a table). A new FSE table adds an
  estimate of its description, 4 + 7 x (last code + 1) bits. RLE costs one byte and needs exactly
  one code. Repeat needs a previous table that can code every present symbol. Ties go to RLE,
  repeat, predefined and FSE, in that order. Clearing ``fse_enable`` keeps new tables out, except
  where no other mode can code the table (offset codes 29 to 31 without a usable previous table).

The ratio of a block is its priced size times 256 over its source size, at most 255. The input
unit turns the ratio of the last priced block into the search depth that it returns to the match
finder (``DEPTH_THRESH`` and ``DEPTH_LEVEL``).

Huffman code
~~~~~~~~~~~~

The code is built without sorting. Each symbol first gets the shortest length L with
``(total + 1792 x count) << L >= total << 11``. That reserves one 2,048th of the code space for
every possible symbol, so no length exceeds 11 and the Kraft sum stays at or below one. A pass in
symbol order then shortens each code as far as the remaining Kraft slack allows, which leaves a
complete code. Codes are canonical: the longest codes take the lowest values and symbols are in
index order within a length. The tree description is FSE-compressed (two interleaved states, table
log 6) when there are at least three weights of two distinct values and the result is below 128
bytes, otherwise direct (at most 128 weights), otherwise the new-table mode is not valid.

FSE tables
~~~~~~~~~~

Every new table has table log 6. Normalization gives each present code one slot and shares the
remaining slots in proportion to the counts, using a 22-bit reciprocal of the total, and gives the
remainder to the largest count. The spread and state tables are those of the Zstandard encoder.
The predefined tables are constants.

Block protocol
--------------

On the sequence stream a block is zero or more sequence words followed by one descriptor word with
``seq_last`` set. The literal stream ends a block with ``lit_last``. Every literal word but the last
carries 16 bytes. The last carries ``lit_bytes`` bytes (1 to 16), or none in the single word of a
block without literals. Any other byte count makes the block malformed.

=============== ======================================================================
Word            Fields
=============== ======================================================================
sequence        ``[15:0]`` literal length, ``[31:16]`` match length, ``[63:32]`` offset value
descriptor      ``[0]`` last block of the frame, other bits ignored
literal         byte k at ``lit_data[8k+7:8k]``
=============== ======================================================================

The offset value is the Zstandard offset value (1 to 3 repeat offsets, otherwise offset + 3). The
match finder keeps the repeat-offset history, and the encoder never reads it. When both streams of
block N have ended, the input unit sends exactly one sideband word for block N. ``mf_valid`` is high
at most 16 cycles after the cycle in which the later stream's last word is taken. The match finder
starts block N+1 only after that word, so output order equals input order.

* ``mf_raw`` = 0 accepts block N. ``mf_depth`` is the search depth for the next block.
* ``mf_raw`` = 1 declines block N. Nothing is emitted for it and its buffers are freed, and
  ``mf_depth`` has no meaning. You must send block N again as literals only, with no sequences, as
  the next block.

The decoder never sees the sequences of a declined block. Before you resend it, you must therefore
set the three repeat offsets back to their values before block N. The resend carries no sequences
and leaves them there, so block N+1 codes its repeat offsets against the history up to block N-1.

A block is declined when its sequence section could overflow the output buffer or when the block
with raw literals could exceed its source size. The intake unit sums a conservative bound for that:
4 bytes of section headers, the largest LL, ML and OF descriptions (37, 54 and 33 bytes), and the
sequence bitstream with 6 state bits per code, each sequence's exact extra bits and the end mark.
The block is declined when the bound plus 3 exceeds the sum of its match lengths. A bound that
passes this test stays under 3,300 bytes, because 512 sequences with 18 state bits and at most 31
offset bits each, and match lengths that sum to 4,096 at most, need fewer than 26,000 bits. The
sequence section therefore always fits the output buffer. A block without sequences is
never declined unless it is malformed.

Malformed input declines the block and sets the error bit in ``STATUS``. These are malformed:
literal lengths that overrun the block's literals, a match length below 3, an offset value of 0, a
513th sequence, more than 256 literal words, a literal word whose ``lit_bytes`` breaks the rule
above (anything but 16 without ``lit_last``, more than 16, or 0 in a last word after other words),
and literals plus match lengths above 4,096. Words past
a buffer's end are accepted and discarded, so the handshake never hangs.

Pipeline
--------

Four stages work on different blocks. The literal and sequence buffers are ping-pong pairs, so block
N+1 arrives while block N is built and encoded.

============ ================================================================ ===================
Stage        Work                                                             Cycles (4 KiB block)
============ ================================================================ ===================
intake       writes the literal and sequence buffers, counts literals in four  1,024 at most rate
             histogram lanes and codes in a working bank of flops, sums the
             bound, sends the sideband word
build        reads and clears the lanes, builds the Huffman code and the LL,   645 worst case
             OF, ML and weight FSE tables, prices and chooses
encode       loads the code copies and the tree description, four Huffman     256 + 1,024
             lanes and the sequence encoder write the output buffer
drain        header from flops, then the regions through a 16-byte aligner    up to 263 (257 words
                                                                              and 6 idle cycles)
============ ================================================================ ===================

The build budget is 1,000 cycles. The worst case is 645 cycles, for a block that holds all 256 byte
values with one of them in more than half of its bytes. One engine builds the three sequence tables
in turn, beside the Huffman path. Four histogram lanes accept one literal word every four cycles, so
a 4 KiB block takes 1,024 cycles of intake. The required interval is 1,024 + 4,096 / ``HUF_LANES`` cycles per 4 KiB
block, 2,048 at four lanes.

``HUF_LANES`` must be 2 or 4, because the lanes share the four streams evenly. At three lanes one
lane would encode two streams of 1,024 literals, so the output buffer would be held for 2,304 cycles
of load and encode and up to 263 of drain (2,567 in all), more than the required 2,389 cycles. The
top refuses any other value at elaboration. The cycle model gives 1,453 cycles for literal-only
4 KiB blocks from a full-rate source and 1,889 cycles when each block takes 1,816 cycles to deliver.
That delivery bound is stated in the integration notes.

Build timing
~~~~~~~~~~~~

The build of every block takes exactly the cycles that the cycle model (``model/zenc_cycles.py``)
gives. The Huffman path and, for a block with sequences, the sequence tables start one cycle after
the build. Pricing ends the build 17 cycles after the later of the two.

=================== ==================================================================== ==========
Path                Step                                                                 Cycles
=================== ==================================================================== ==========
Huffman             start and lane read                                                  73
Huffman             fill                                                                 265
Huffman             shape, with L the longest code length                                13 - L
Huffman             weight table                                                         129
Huffman             weight description, s counts walked up to the one that leaves a      6 + s
                    single slot
Huffman             weight stream, w weights                                             4 + ceil(w / 2)
Huffman             end of the description                                               8
Huffman             direct description instead of the last four steps, p = floor((w -    134 + floor((p + 1) / 4) + 1
                    1) / 2)
Huffman             no description possible (more than 128 weights of one value),        134
                    instead of the last four steps
Sequence tables     LL, OF and ML in turn                                                567
=================== ==================================================================== ==========

A block with at most one distinct literal takes only the first Huffman step. For example, a block
with sequences whose Huffman path is the shorter builds in 1 + 567 + 17 = 585 cycles, and an empty
block in 1 + 73 + 17 = 91.

A block finds the pipeline empty when every earlier accepted block has sent its last output word
before this block's sideband word, and ``out_ready`` stays high. Its build then starts the cycle
after its sideband word. For the blocks below, the encode and the drain then take a fixed number of
cycles as well, so the first output word comes exactly this many cycles after the sideband word (b
is the build, n the number of sequences). The figure counts from the cycle with ``mf_valid`` high
to the first cycle with ``out_valid`` high.

============================================================================ ========================
Block (literal mode as priced, no fallback)                                  First output word
============================================================================ ========================
Raw_Block with at least one literal                                          b + 15
RLE_Block, or Raw_Block without literals                                     b + 14
Compressed_Block with at least 16 raw literals and no table in FSE mode      b + 28 + n, and 1 more
                                                                             when the sequence
                                                                             section is not a whole
                                                                             number of words
============================================================================ ========================

The testbench checks this figure for every such block that its cases send into an empty pipeline,
and fails on any difference. The model also matched the start and end of the build inside the RTL
on all 347 builds of the 11 bench runs, read with a probe that is not part of the bench. For other
blocks, and for the encode and drain stages, the cycle model gives estimates only.

The output buffer is laid out per block in words of 16 bytes. Words 0 to 7 hold the tree
description. The sequence section takes the top words, as many as its bound needs. The four Huffman
streams share the rest equally. A stream that outgrows its region makes the block fall back to raw
literals, which the drain then takes from the literal buffer.

A build may choose the previous Huffman table before it knows whether the previous block really
sent that table, because that block is still encoding. The encode stage therefore checks the choice
with a 4-bit build tag. If the table in the code copies is not the one the decoder holds, the block
uses its own new table, or raw literals when it has none. The check is made as the block starts
encoding, which is after the previous block's streams have ended, so a new table that a fallback
kept from the decoder is never repeated. A table loaded that way is marked, and no later repeat
matches it, because no build chose it and its tag may equal an older one after the tag wraps.

The FSE tables of a block stay in their bank until the second block after it is built, since each
build writes the bank that the previous block does not use. A repeat table is therefore read from
the bank of the block that chose it. A declined block leaves its counts in the histogram lanes,
and the input unit clears them with its own 64-cycle sweep before the next intake.

Memories
--------

================ ===================== ===== ============== ===================================
Instance         Macro                 Count Size (um)      Use
================ ===================== ===== ============== ===================================
u_lit_buf0/1     fakeram_256x128       2     16.72 x 84.0   literal ping-pong, 4 KiB each
u_seq_buf0/1     fakeram_256x128       2     16.72 x 84.0   sequence ping-pong, 512 x 64 bits
u_out_buf        fakeram_256x128       1     16.72 x 84.0   compressed block body
u_hist (4 lanes) fakeregfile_64x64     4     8.36 x 28.0    literal histogram lanes
u_code0..3       fakeram7_256x32       4     8.36 x 42.0    Huffman code copies, one per lane
================ ===================== ===== ============== ===================================

The 13 macros cover 9,362 um2. The fakerams have one typical Liberty view, so they are timed with a
10% derate and their figures are estimates. The project's own plain models of the three macros are
in ``tb/macros``. They start with unknown contents, because the shipped models OR each write into
the old word. After every release of ``rst_n`` each histogram lane writes zero to its 64 words and
counting waits for that sweep.

Size
----

The first synthesis of the whole RTL (run synth-01 in ``runs/``) gave 143,003 cells and 18,237 um2
of standard cells, against the plan's 50,000 cells and 9,000 um2. The flops (25,486 with the clock
gates) matched the plan, and the logic around the table stores exceeded it. One shared engine for
the LL, OF and ML tables and a single working bank of code histograms then took the design to
109,444 cells and 14,535 um2 (run synth-02) with the same output bytes. ``HUF_LANES`` stays at four,
because each lane owns one of the four code copies. The planned size is therefore about 110,000
cells, and the core is sized from the synthesized netlist at 52% starting utilization.

Clocks, resets and modes
------------------------

========== =========== ========== ========== ============
Mode       scan_mode   scan_en    clk        apb_pclk
========== =========== ========== ========== ============
func       0           0          1.25 ns    10 ns
shift      1           1          10 ns      10 ns
capture    1           0          10 ns      10 ns
========== =========== ========== ========== ============

``clk`` and ``apb_pclk`` are asynchronous. Only the clock periods in the table above are supported,
because the guards of the register crossing below are counted in cycles of each clock. The timing
targets are the slow corner (SS, 0.63 V, 100 C) for setup, the slow and fast corners for hold, 5%
OCV, 40 ps of setup uncertainty and 10 ps of hold uncertainty. A register path has 1,210 ps after
uncertainty. Synthesis and placement keep 20 ps more for the scan-flop swap.

Each reset has its own synchronizer with asynchronous assertion and synchronous release. All other
flops have synchronous resets, because no ASAP7 scan flop has an asynchronous one. In scan mode the
synchronizer outputs are bypassed by the reset ports.

* While ``rst_n`` is low the whole engine is in reset. ``lit_ready``, ``seq_ready``, ``mf_valid`` and
  ``out_valid`` are low from the moment ``rst_n`` falls, not from the next edge, so no transfer
  completes on the edge that resets the logic behind it. The APB side keeps its registers. After
  release the histogram lanes sweep for 64 cycles, the core requests a fresh copy of the register
  bank, and the next block starts a new frame. The intake opens only once the core has taken that
  copy, so every block after release uses the bank's settings. The core also sends its status, so
  ``STATUS`` and ``BLOCKS`` show the core's reset values.
* While ``apb_presetn`` alone is low, ``apb_pready`` is low, the core keeps its shadow registers and
  traffic goes on. After release the bank holds its reset values, and a copy brings them to the core.
  The core answers that first copy by sending its status again, so the error bit and the counts
  that the reset cleared on the APB side come back.

The APB bank crosses to the core as a qualified crossing. Each copy loads the bank into a transfer
register that is held until acknowledged, and a request and acknowledge pair moves through two-flop
synchronizers. A write during a pending copy starts another copy when the first ends. The transfer
registers have no reset. A request that a reset of one side cuts short can still be taken by the
other side for a few of its cycles, and it then carries the whole bank it was loaded with, never a
mix with reset values. After a reset each side waits 7 APB or 63 core cycles before it starts or
takes a transfer, and a new copy starts only while the synchronized acknowledge is low. Status
crosses back the same way whenever it changes. Every crossing has ``set_max_delay`` of one core
period with ``set_false_path -hold``.

Scan
----

Every flop but the reset synchronizers becomes a scan flop (``SDFH*``, with an inverting output).
Synthesis maps plain flops to ``DFFHQN*`` with ``DFFHQx4`` barred, an odb script swaps them to
``SDFH*`` after the floorplan, and they are stitched by location after global placement into 16
chains in the ``clk`` domain and one in the ``apb_pclk`` domain, none longer than about 1,500 flops
and none ending on a synchronizer's first stage. Clock gates are ``ICGx*`` cells with the test enable
on ``scan_en``.

Cell list
---------

The flow applies the approved cell list at setup with ``scripts/cell_list.py``. It removes every cell
with a fractional drive, every cell with more than three transistors in series, and every SLVT
flop, latch, clock gate and clock buffer. A stack is a chain of same-type transistors joined
through nodes that touch nothing but that chain, so a keeper behind a clocked inverter does not
lengthen it. The script checks that ``SDFH*``, ``ICGx*``, ``DFFHQN*`` and ``FAx1`` survive in LVT
and RVT. SLVT cells stay under 25% of instances, and the routed database holds no instance outside
the list.

Floorplan and power grid
------------------------

The data enter and leave on the north edge, so the floorplan is a U from north-west to north-east.
The macros form a north band and the logic fills the south band and the channels.

* North edge, west to east: ``lit_*``, ``seq_*``, ``mf_*``, ``out_*``. East edge: APB, clocks,
  resets and scan.
* North-west to north-centre: the two literal buffers, the four histogram macros stacked two by two,
  and the two sequence buffers, each with its pins facing east into a 20 um channel, since the logic
  that each of them feeds places east of it. North-east: the output buffer with its pins facing
  west. The four code copies stand in a row in the south band under the literal buffers, also
  facing east.
* The core is 1.4 times as wide as it is high and starts at 52% utilization, counting the
  scan-swapped cells and the macros. Halos are 2 um, and 5 um on a macro's pin side.
* Signals route on M1 to M7. Power straps are on M9, 40 um apart, with via stacks down to the M1
  and M2 rails and a pair of straps over each macro for its M4 pins. Each rail's stack is two cuts
  wide, with its M3 to M7 pads on the routing tracks, so that it closes about four M3 tracks
  rather than the strap's width. The macros' stacks are two cuts wide on M5 to M7 as well, so no
  pad is wider than the 640 nm that M7 allows. The grid script derives the pitch from the 3% drop
  budget (60 mW of logic, 3 mW per 256x128 macro and 1.5 mW per other macro), which allows up to
  53 um, and estimates 0.57% of rail drop at 40 um. It then adds a pair over the far end of any
  macro whose pins would drop more than a third of the limit through one stack (the four
  histogram macros, at the workload's currents), and a pair near any rail end more than half a
  pitch from a strap (both ends of the channel between ``seq_buf1`` and ``out_buf``). Every stack
  has a single M5-to-M6 cut, which the kit's via rule gives.

The floorplan script derives the core size from the synthesized netlist and prints it. The run
records in ``runs/`` give the figures of each run.

Clock tree
----------

Each clock gets its own tree of LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``), built on the
placed design with wires estimated on M5. The memories' clock pins are detached before the tree is
built, because the tree builder would put them on a tree of their own, clocked apart from the
registers that talk to them. After the tree, each memory gets a buffer of its own beside its clock
pins, fed one level above the register leaf nearest to it, so the memory is clocked slightly before
the registers around it. The constraints are then read again, since the port budgets count from
the mean clock arrival at the registers, and setup and hold are repaired on the built tree.

The scan chains keep the flops behind each clock gate together, in the order the placement
serpentine meets the gates, so that a shift path mostly joins two flops on the same branch of the
tree.

Port registers must be clocked within 62.5 ps (5% of the period) of the mean register arrival at
every corner. The ECO stage on the routed database gives each group of late port registers that
share a leaf a buffer of its own, fed from the ancestor net whose measured arrival lies nearest the
mean, and it swaps any SLVT cell that repair left on a clock network to its LVT twin.

Verification
------------

``make test`` runs the model round trip (every model output decompresses with ``zstd -d`` to its
source) and the top-level testbench. The bench reads the model's vectors in ``tests/cases`` and
compares every output byte. Its runs cover every literal and sequence mode, declined and malformed
blocks, a stream that outgrows its region, back-pressure, each reset alone in mid-traffic, APB
writes during traffic and during a pending copy, and a sustained workload of back-to-back 4 KiB
blocks that prints the throughput figures. Among them are a new table lost to a fallback and then
priced by the next block, both while the first block still encodes and after it has drained
(``overflow``), repeat offsets in the block after a resend and literal words with bad byte counts
(``decline``), ``STATUS`` and ``BLOCKS`` after each reset alone, and APB resets that fall just after
a write has started a copy, held while a block is built (``reset_core``, ``reset_apb``). The model
tests repeat the lost table and the resend on the model alone, through ``zstd -d``. Only four lanes
are built and run. The lane-count check is seen to fail on the patch
``tests/cases/huf_lanes_three.patch``.
