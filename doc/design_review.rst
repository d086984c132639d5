Kilkee-ZENC design review
=========================

The plan was reviewed against the requirements before design work began, by working concrete cases
through it. Each row gives the failing case that was shown, its severity, the fix now in the
specification and the test or run that covers it. Bench runs are named as ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Block N+1 counts its codes into the only bank while N waits for its build, so a code of N can get zero probability.
     - A working bank and a copy bank: the build of N reads a copy taken when it starts, before N+1 may start its intake (row D3).
     - ``backtoback`` and ``workload`` runs against the model
   * - R2
     - serious
     - A 4,096-byte literal-only block whose Huffman body is 4,093 to 4,095 bytes needs 257 to 260 words.
     - Huffman modes qualify only 64 bytes below raw, a stream that outgrows its region falls back to raw literals, the bound adds region rounding.
     - ``overflow`` run; model cases
   * - R3
     - serious
     - Exact stream sizes need per-lane counts after the lengths exist, costing 8,448 flops or interval.
     - Literals are counted by byte position at intake, the lanes are freed 64 cycles into the build, the jump table is written at the drain.
     - cycle model (build at most 645 cycles, equal to the RTL on every timed block); ``workload`` run
   * - R4
     - serious
     - The histogram macros power up unknown and keep partial counts after a reset in mid-intake.
     - A 64-cycle zero sweep after every release of ``rst_n``, counting held until it ends.
     - ``reset_hist`` run; gate simulation from random starts
   * - R5
     - serious
     - ``rst_n`` falls just before an edge with a transfer offered, and the transfer completes on the edge that resets the logic.
     - Valid and ready outputs are ANDed with their domain's reset port.
     - ``reset_core`` and ``reset_apb`` runs
   * - R6
     - serious
     - After ``rst_n`` alone the core's shadows differ from the bank; a write during a pending copy is lost or changes data under the handshake.
     - Transfer register held until acknowledged, another copy after a write during a pending one, a copy requested after each reset release.
     - ``apb``, ``reset_core`` and ``reset_apb`` runs
   * - R7
     - serious
     - The shipped fakeram models OR each write into the old word and start unknown.
     - The project's own models in ``tb/macros``, checked against the Liberty pin lists.
     - ``scripts/check_macro_pins.py``; every bench run
   * - R8
     - serious
     - A match finder at 2 bytes a cycle holds a buffer for 2,048 cycles and the interval grows.
     - The integration notes state a delivery bound of 1,816 cycles (2,840 at two lanes).
     - ``paced`` run; cycle model
   * - R9
     - serious
     - The flop storage fills 62 to 77% of the planned free area.
     - The core is sized from the synthesized and scan-swapped netlist at 52%, macros in a north band and logic in a south band.
     - floorplan script output; placement run records in ``runs/``
   * - R10
     - serious
     - The cell table left out the flop storage.
     - Cells counted at the first synthesis and ``HUF_LANES`` set by the rule.
     - synthesis run record in ``runs/``
   * - R11
     - minor
     - A registered ``out_ready`` halves the drain rate.
     - ``out_ready`` drives the output register's load enable.
     - ``workload`` run (block interval)
   * - R12
     - minor
     - Malformed blocks corrupt buffers silently.
     - Each malformed kind declines the block and sets the error bit; excess words are discarded.
     - ``decline`` run
   * - R13
     - minor
     - A core reset between a block's last word and its sideband word leaves the match finder waiting.
     - ``rst_n`` resets the whole engine, stated in the integration notes.
     - ``reset_core`` run
   * - R14
     - minor
     - A polled error bit stays stale.
     - The core sends status whenever it changes.
     - ``decline`` run polls STATUS
   * - R15
     - minor
     - The scan swap adds 12 to 20 ps of setup and area.
     - 20 ps of setup margin in synthesis and placement; the core is sized after the swap.
     - placement run records in ``runs/``
   * - R16
     - minor
     - Counting the longest transistor chain removes every scan flop.
     - Stack height counts nodes that touch only the stack; the script asserts the needed cells.
     - ``scripts/cell_list.py`` assertions and its failing case in ``tests/``

Three design decisions taken after the review change the plan. Each is listed with the case that
forced it. Cases worked through the specification and the model after those decisions added rows D4
and D5, and the cases of a second review of the plan added rows D6 to D10.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - Block N+1 is priced with the repeat Huffman table while block N, which should send that table, may still fall back to raw literals.
     - The encode stage checks a 4-bit build tag and uses the block's own new table (or raw literals) when the decoder does not hold the table.
     - ``overflow`` run (the next block priced while the lost table's block encodes, and after it drains) and ``backtoback`` run; ``lost-table`` model test
   * - D2
     - serious
     - The code copies and the tree description of block N are overwritten by the build of N+1 before N is encoded.
     - The next build waits until the encode stage has loaded them.
     - ``workload`` run; cycle model
   * - D3
     - minor
     - Two banks of code histograms with a bank mux on the increment and on the 1,210-bit output cost about 2,700 cells and 670 ps of slack.
     - One working bank, cleared at every intake start, and a copy loaded when the build starts. The next intake waits for the lane dump, or after a decline for the input unit's own 64-cycle sweep.
     - ``backtoback``, ``decline`` and ``reset_core`` runs
   * - D4
     - serious
     - A table overflows, then sixteen blocks priced as repeats each load their own table; the 4-bit tag wraps, the next repeat matches the last loaded table and is sent treeless against a different table.
     - A table loaded in place of a repeat is marked as never chosen by a build, and no repeat matches it. The model and the top carry the mark.
     - ``tag-wrap`` model test and the ``overflow`` run (the unmarked RTL fails block 23 of it)
   * - D5
     - minor
     - After such a fallback every later block priced as a repeat loads a new table, because the build side still prices the table that never arrived.
     - None yet: the bytes are correct, but each such block pays a tree description and a code load. Dropping the build's previous table at a fixed distance after the encode would fix it.
     - ``tag-wrap`` model test
   * - D6
     - serious
     - An APB reset falls while a copy is pending. The core still sees the request through its synchronizer and loads a transfer register that the reset has cleared, or half cleared.
     - The transfer registers have no reset, and after a reset a side starts a transfer only when its guard has run out and the synchronized acknowledge is low. The design already had both.
     - ``reset_apb`` run, APB resets just after a write starts a copy with a slow ``clk`` (a transfer register under the reset fails block 67)
   * - D7
     - serious
     - A declined block's sequences move the match finder's repeat offsets, which the decoder never sees, so the block after the resend decodes its repeat offsets to other bytes.
     - The block protocol requires the match finder to restore its three repeat offsets before the resend. The encoder does not read them.
     - ``decline`` run and the ``repeat-resend`` model test, whose unrestored offsets decode to other bytes
   * - D8
     - minor
     - At three Huffman lanes one lane encodes two streams, so a 4 KiB block holds the output buffer for up to 2,567 cycles against the required 2,389.
     - ``HUF_LANES`` must be 2 or 4, and the top refuses any other value at elaboration.
     - the RTL with ``tests/cases/huf_lanes_three.patch`` fails elaboration in Yosys and Icarus, and Verilator warns
   * - D9
     - minor
     - A literal word without ``lit_last`` and with fewer than 16 bytes is counted and stored as 16, so bytes that the match finder did not mean to send are encoded.
     - Such a word, a word above 16 bytes and an empty last word after other words make the block malformed.
     - ``decline`` run (the unchanged input unit misses the error bit of block 11)
   * - D10
     - minor
     - A reset of one side alone leaves STATUS and BLOCKS wrong, because the other side keeps the old copy or has cleared its own while the core's values have not changed.
     - The core sends its status after every release of ``rst_n`` and after the first copy that follows an APB reset. The design already did both.
     - ``reset_core`` and ``reset_apb`` runs poll STATUS and BLOCKS after a reset with no traffic

Surviving mutants
-----------------

The sign-off draw left six mutants that the bench did not catch. Each was applied to a copy of the
RTL and read through. Two only made a build a few cycles shorter. The bench now times the build of
every block that its cases send into an empty pipeline where the cycle model is exact (specification,
section "Build timing"), and both fail it. With that bench, ``signoff run --only
lock,design,bench,mutants`` catches 30 of the 30 mutants drawn over all modules and 16 of the 20 in
control logic. The four that survive cannot change anything that leaves the block, by the reasoning
below, which no proof backs.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Caught by, or why the bench passes
   * - 27 (all)
     - ``zenc_fse_build.sv`` line 789, ``u_cost.u_fse``: ``s3_valid`` stuck at 0 in the end of the spread phase
     - Caught by the build timing. Each sequence table's spread ends a cycle early, so a block with sequences builds in 582 cycles against the model's 585. On a copy of the RTL with the mutant, ``tests/run_bench.sh`` fails ``modes`` (block 3), ``reset_core`` (block 38), ``reset_apb`` (block 67) and ``apb`` (block 5), and all 11 runs pass on the RTL. The sign-off run catches it in ``apb``.
   * - 96 (control)
     - ``zenc_fse_build.sv`` line 734, ``u_huf_build.u_weight_table``: ``e3_valid`` stuck at 0 in ``pipe_busy``
     - Caught by the build timing. The weight table's normalize and adjust phases each end a cycle early, so the Huffman path is 2 cycles shorter. On a copy with the mutant, ``modes`` (block 4, 642 against 644 cycles), ``backpressure`` (block 39), ``reset_core`` and ``reset_apb`` (block 10, 575 against 577) fail. The sign-off run catches it in ``reset_core``.
   * - 92 (control)
     - ``zenc_huf_lane.sv`` line 273, ``g_lane[3].u_lane``: ``!code_arriving`` stuck at 1 in ``take_mark``
     - Survives. An early end mark needs a gap before the lane's last symbol, which only a one-symbol last word arriving late can give. Lane 3 starts at byte 15 of a word only for segments of 5 modulo 16, and every such segment of a Huffman block fetches its last word in time.
   * - 94 (control)
     - ``kilkee_zenc.sv`` line 487: ``intake_buf`` stuck at 0 in set 0's load of ``set_extra_bits``
     - Survives. Set 0's register is then loaded at the end of every intake, of either set, and the cost estimator reads it only when a set-0 block starts its build. No other intake can end in between, because an accepted block holds the histogram lanes until its build has read them, and a declined block has no build.
   * - 98 (control)
     - ``zenc_huf_lane.sv`` line 258, ``g_lane[1].u_lane``: ``code_arriving`` stuck at 1 in the load of code-queue entry 2
     - Survives. Entry 2 can be overwritten while unread only when the code queue is full, which needs ``pack_stall``. A lane's pending word is granted within 5 cycles, and its next word needs at least 10, so ``pack_stall`` never rises.
   * - 106 (control)
     - ``zenc_fse_ncount.sv`` line 39, ``u_seq_enc.u_ncount`` (53 codes): ``last_symbol`` stuck at 0
     - Survives. The writer also stops when the counts walked leave one slot. A table normalized to 64 slots reaches that at its last present code, which is code 52 at the latest, so ``last_symbol`` never ends a description on its own. The weight description's writer is another instance and is not changed.

Scratch assertions for mutants 92 and 98 (the ``pack_stall`` window and the early-mark window) did
not fire in any of the 11 bench runs on the RTL, and the ``pack_stall`` one does fire on the
stalling lane of ``tests/faults/lane_stall.patch``. No directed case or bench assertion from the
specification was found for 92, 94, 98 and 106, because by the reasoning above none of them changes a port.
