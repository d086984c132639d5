rtl-07: two writes of 1 to STATUS bit 0 during one pending copy
==================================================================

Cause
-----

The register table gives STATUS bit 0 as write 1 to clear, and an APB write while a copy is pending
lands in the bank at once. In the RTL of release 1.2 (commit ab46924) each write of 1 to STATUS bit 0
flipped ``clear_toggle_q`` in ``zenc_apb``, and ``config_transfer_q`` took the toggle only when a
copy started. Two writes between two copy starts put the toggle back where it was, so the next copy
carried the toggle that the core already held, ``error_clear`` stayed low and the error was never
cleared. ``error_visible`` compares the status copy's toggle with ``clear_toggle_q``, so the error
also showed again at once. The toggle is the only value of the bank that is read as a change rather
than as a level; ``config_transfer_q`` carries every other field as the level that the bank holds.

Fix
---

A write of 1 to STATUS bit 0 sets ``clear_pending_q``. The next copy start flips ``clear_toggle_q``
and carries the flipped value, and clears the flag, unless a write of 1 lands in the same cycle: that
write queues a copy of its own and keeps the flag for it. ``error_visible`` is low while the flag is
set, so a cleared error reads 0 at once. However many writes fall before a copy starts, that copy
carries one clear, which clears every error that the core set before it arrives. The sentence of the
interface's corner-case table that told software to wait between two such writes was removed.

Tests
-----

``model/gen_cases.py`` adds ``clears_in_one_copy`` to the ``apb`` case (four lanes) and to the
``lanes_two`` case (two lanes), and a case command ``I``: an APB write whose setup phase starts in
the cycle after the transfer before it completed. After a block of 300 literals and 30 sequences,
the first with offset value 0, is declined for its offset and STATUS reads the error alone, DEPTH_LEVEL
is written with its own value, and two writes of 1 to STATUS follow with no idle APB cycle. STATUS
bits 1:0 must then read 10, then bit 1 must fall, and 400 core cycles later bits 1:0 must read 00.
Both cases ran on a copy of the RTL of ab46924 and on the mended RTL (``tests/run_bench.sh``,
Verilator, 1.25 ns clock, 10 ns APB clock).

========= =================================================================== ==========
Case      RTL of ab46924                                                      Mended RTL
========= =================================================================== ==========
apb       FAIL APB read 014 gave 00007503, expected 00000002 under mask 3     PASS
lanes_two FAIL APB read 014 gave 00005e03, expected 00000002 under mask 3     PASS
========= =================================================================== ==========

``make test`` on the mended RTL passed its bench, cell, four-state, lane, latency and two-lane steps.
