rtl-06: two-lane passes, first table choice, settings after rst_n and STATUS after apb_presetn
=============================================================================================

Cause
-----

Four faults were reproduced at the ports of the RTL of release 1.1 (commit 1a3f11f).

* At ``HUF_LANES`` = 2 each lane latched the layout of stream ``lane_pass * LANES + lane`` on the
  edge where it started, and ``lane_pass`` changed on that same edge. Every pass coded the segments
  of the previous pass, so every Huffman block after the first was corrupt. At four lanes the stream
  is the lane, which hid it.
* ``zenc_fse_build`` cleared ``option_ok`` and ``best_valid`` in ``SPREAD`` but not ``option_fse``,
  which has no reset. The first decision step of the first literal-length table after power-up could
  then take the power-up ``option_cost`` and ``option_mode`` as the best choice.
* The core's shadow registers take the register reset values with ``core_reset_n``, and the first
  copy of the bank lands about 100 core cycles after the release. The intake opened after the
  64-cycle lane sweep, so a short block taken in between was priced and answered with the reset
  values.
* After ``apb_presetn`` the APB side loaded a status copy that the core had sent with its older
  clear toggle, so ``error_visible`` hid a set error while the ratio showed.

Fix
---

* ``g_lane`` steps ``lane_pass`` when a pass ends and clears it after the last pass.
* ``option_fse`` is cleared in ``SPREAD`` with the other two flags.
* ``zenc_apb`` raises ``config_loaded`` once the first config copy after ``core_reset_n`` is taken,
  and the top grants the intake only then.
* The status word gains bit 43, set on the copy that answers a restart copy. After an APB reset the
  APB side loads no status copy until that one, and STATUS bit 1 stays high until then.

Tests
-----

Two cases were added to the bench (``model/gen_cases.py`` writes them). ``lanes_two`` runs on a
copy of the RTL at two lanes that ``tests/run_bench.sh`` builds. ``reset_copy`` offers a block of
no literals and five sequences at once after ``rst_n`` pulses of 3, 19 and 40 cycles, with CTRL 0
and DEPTH_LEVEL 0x00033333 in the bank, and then pulses ``apb_presetn`` at 15 points of an RLE
block's pricing with the error bit set and reads STATUS back to back (new case command ``J``: the
first value, then the second, and nothing else). ``reset_copy`` also runs in sign-off's bench. The
test of the table-choice fault is the four-state reset check in its netlist form (xcheck-01). Each
case ran on a copy of the RTL of 1a3f11f and on the mended RTL (``tests/run_bench.sh``, Verilator,
1.25 ns clock). The STATUS part of ``reset_copy`` was also run alone, since on the old RTL the case
stops in its first part.

========================= ================================================================== ==========
Case                      RTL of 1a3f11f                                                     Mended RTL
========================= ================================================================== ==========
lanes_two                 FAIL output of block 1 differs at beat 0                           PASS
reset_copy                FAIL block 0: mf_depth 15, expected one of mask 0008 (model 3)     PASS
reset_copy, STATUS part   FAIL APB 014 read 00000202 in a run that may show only 00000002    PASS
                          and then 00000201
========================= ================================================================== ==========

A first version of the tests had a ``powerup`` case, which started the three decision flops at 1
from the testbench and failed on the old RTL (output of block 0 differs at beat 0) and passed on
the mended one. It was removed, with its case command, because sign-off's ``design`` check fails a
bench that reaches inside the design and allows at most 12 bench runs. The two reset cases of that
version were merged into ``reset_copy`` for the same limit.

On the mended RTL the whole bench passed 13 runs of 13, and the STATUS part of ``reset_copy`` read
0x00000002 five to seven times and then 0x00000201 in each of its 15 resets::

    [1729] APB 014 read 00000002 7 times, then 00000201 53 times

Mutants
-------

On the mended RTL with the first version of ``reset_copy``, ``signoff run --only
lock,design,bench,mutants`` caught 15 of the 20 control mutants. The new survivor, 105, inverts
``config_capture`` in the load of ``shadow_huf_min_q``, so that the shadow follows the transfer
register and the core sees a new HUF_MIN a few cycles before the rest of its copy. Before the mend
it also gave blocks after ``rst_n`` the bank's HUF_MIN in place of the reset value, which the
intake now never lets a block see. ``reset_copy`` gained a third part: ``rst_n`` holds the copy of
a DEPTH_THRESH write pending while HUF_MIN and CTRL are written, so the next copy carries both, and
88 blocks with 8 to 95 sequences move their build start across that copy's arrival a cycle at a
time. Either whole bank gives raw literals, and the new HUF_MIN with the old CTRL gives Huffman
literals. On a copy of the RTL with the mutant written in by hand, ``reset_copy`` fails (output of
block 78 differs at beat 0), and the sign-off run then caught 16 of 20, with 105 among them::

    PASS  mutants      2 of 2 items passed, 345 s

Intake after rst_n
------------------

The bench now prints the edge at which ``lit_ready`` and ``seq_ready`` first rise after each
release of ``rst_n``. Over the 13 runs of the bench both rose together, at edges 69 to 103 while ``apb_presetn``
was high (69 where a copy was already on its way when the reset fell, 81 after the release of both
resets, 96 to 103 otherwise), and at edge 4,052 in ``reset_apb``, where the core reset falls inside
an APB reset held for 4,000 cycles.

Not checked
-----------

The two-lane copy runs only ``lanes_two``. The other cases carry four-lane latency and interval
bounds. Run at two lanes on the mended RTL, ``modes`` stopped at its latency bound at block 40 and
``workload`` and ``paced`` at their interval bounds, with every block checked before then matching
the model, and the other eight cases passed.
