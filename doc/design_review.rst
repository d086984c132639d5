Kilkee-ZENC design review
=========================

The plan was reviewed against the requirements before design work began, by working concrete cases
through it. Each row gives the failing case that was shown, its severity, the fix now in the
specification and the test or run that covers it. Bench runs are named as ``+test=NAME``.

==== ======== ================================================= ================================================= =====================================
Row  Severity Failing case                                      Fix                                               Covered by
==== ======== ================================================= ================================================= =====================================
R1   serious  Block N+1 counts its codes into the only bank      A working bank and a copy bank: the build of N    ``backtoback`` and ``workload`` runs
              while N waits for its build, so a code of N can   reads a copy taken when it starts, before N+1     against the model
              get zero probability.                             may start its intake (row D3).
R2   serious  A 4,096-byte literal-only block whose Huffman      Huffman modes qualify only 64 bytes below raw,    ``overflow`` run; model cases
              body is 4,093 to 4,095 bytes needs 257 to 260     a stream that outgrows its region falls back to
              words.                                            raw literals, the bound adds region rounding.
R3   serious  Exact stream sizes need per-lane counts after      Literals are counted by byte position at intake,  cycle model (build 658 cycles);
              the lengths exist, costing 8,448 flops or          the lanes are freed 64 cycles into the build,     ``workload`` run
              interval.                                         the jump table is written at the drain.
R4   serious  The histogram macros power up unknown and keep     A 64-cycle zero sweep after every release of      ``reset_hist`` run; gate simulation
              partial counts after a reset in mid-intake.        ``rst_n``, counting held until it ends.           from random starts
R5   serious  ``rst_n`` falls just before an edge with a         Valid and ready outputs are ANDed with their      ``reset_core`` and ``reset_apb`` runs
              transfer offered, and the transfer completes on   domain's reset port.
              the edge that resets the logic.
R6   serious  After ``rst_n`` alone the core's shadows differ    Transfer register held until acknowledged,        ``apb``, ``reset_core`` and
              from the bank; a write during a pending copy is    another copy after a write during a pending one,  ``reset_apb`` runs
              lost or changes data under the handshake.         a copy requested after each reset release.
R7   serious  The shipped fakeram models OR each write into      The project's own models in ``tb/macros``,        ``scripts/check_macro_pins.py``;
              the old word and start unknown.                   checked against the Liberty pin lists.            every bench run
R8   serious  A match finder at 2 bytes a cycle holds a buffer   The integration notes state a delivery bound of   ``paced`` run; cycle model
              for 2,048 cycles and the interval grows.          1,816 cycles (2,840 at two lanes).
R9   serious  The flop storage fills 62 to 77% of the planned    The core is sized from the synthesized and        floorplan script output; placement
              free area.                                        scan-swapped netlist at 52%, macros in a north    run records in ``runs/``
                                                                band and logic in a south band.
R10  serious  The cell table left out the flop storage.          Cells counted at the first synthesis and          synthesis run record in ``runs/``
                                                                ``HUF_LANES`` set by the rule.
R11  minor    A registered ``out_ready`` halves the drain rate.  ``out_ready`` drives the output register's load   ``workload`` run (one word a cycle)
                                                                enable.
R12  minor    Malformed blocks corrupt buffers silently.         Each malformed kind declines the block and sets   ``decline`` run
                                                                the error bit; excess words are discarded.
R13  minor    A core reset between a block's last word and its   ``rst_n`` resets the whole engine, stated in the  ``reset_core`` run
              sideband word leaves the match finder waiting.    integration notes.
R14  minor    A polled error bit stays stale.                    The core sends status whenever it changes.        ``decline`` run polls STATUS
R15  minor    The scan swap adds 12 to 20 ps of setup and area.  20 ps of setup margin in synthesis and           placement run records in ``runs/``
                                                                placement; the core is sized after the swap.
R16  minor    Counting the longest transistor chain removes      Stack height counts nodes that touch only the     ``scripts/cell_list.py`` assertions
              every scan flop.                                  stack; the script asserts the needed cells.       and its failing case in ``tests/``
==== ======== ================================================= ================================================= =====================================

Two design decisions taken after the review change the plan. Each is listed with the case that
forced it. They have not yet had a review of their own.

==== ======== ================================================= ================================================= =====================================
Row  Severity Failing case                                      Fix                                               Covered by
==== ======== ================================================= ================================================= =====================================
D1   serious  Block N+1 is priced with the repeat Huffman table  The encode stage checks a 4-bit build tag and     ``overflow`` and ``backtoback`` runs;
              while block N, which should send that table, may  uses the block's own new table (or raw literals)  model cases with a fallback followed
              still fall back to raw literals.                  when the decoder does not hold the table.         by a repeat
D2   minor    The code copies and the tree description of       The next build waits until the encode stage has   ``workload`` run; cycle model
              block N are overwritten by the build of N+1       loaded them.
              before N is encoded.
D3   minor    Two banks of code histograms with a bank mux on   One working bank, cleared at every intake start,  ``backtoback``, ``decline`` and
              the increment and on the 1,210-bit output cost    and a copy loaded when the build starts. The      ``reset_core`` runs
              about 2,700 cells and 670 ps of slack.            next intake waits for the lane dump anyway.
==== ======== ================================================= ================================================= =====================================
