xcheck-01: the four-state reset check sends every mode and runs the netlist form
================================================================================

Cause
-----

``scripts/check_xprop.sh`` claimed that no control output is unknown after reset, but it sent one
block after the release: one literal word and a descriptor, so no sequence table was ever chosen,
no Huffman code was built and the output was two words. It checked ``out_bytes`` only while
``out_valid`` was high, ``mf_raw`` and ``mf_depth`` only with ``mf_valid``, never read the APB
registers, and passed after a fixed 3,000 cycles whether or not the block came out.

With that bench replaced by one that sends every mode, the check still passed on a copy of the RTL
that lacks the ``option_fse`` clear in the ``SPREAD`` step of ``zenc_fse_build.sv``.
``option_fse`` has no reset and is read only in the condition of an ``if``, and Icarus takes the
else branch of an ``if`` whose condition is unknown. That branch keeps ``best_valid`` at 0, which
is what the mended RTL does, so in RTL simulation the unknown goes no further. In gates the flop
can power up at 1 and choose the power-up ``option_cost`` and ``option_mode``.

Fix
---

``tb/zenc_xcheck_tb.sv`` reads a case file, ``tests/cases/xcheck_modes.vec``, which
``scripts/check_xprop.sh --vectors`` writes from the reference model with the register reset
values. The script writes the file again on every run and fails when the kept copy differs, and
the generator fails unless the compressed blocks carry all four literal modes and the blocks carry
all four sequence table modes, with the last-block flag both clear and set. Block 1 is the first
block with sequences, so the first table choice after power-up is made for a block of no literals
and one sequence. The bench reads ID and the four settings registers, sends each block once
``lit_ready`` and ``seq_ready`` allow it and waits for its sideband word, then waits for every
output word and polls STATUS and BLOCKS. At every core edge from the third after the release it
fails on an unknown ``lit_ready``, ``seq_ready``, ``mf_valid``, ``mf_raw``, ``mf_depth``,
``out_valid``, ``out_last``, ``out_bytes``, ``apb_pready``, ``apb_pslverr`` or ``scan_out``, on
an unknown ``out_data`` while ``out_valid`` is high, and on an unknown ``apb_prdata`` on every
read that completes. It compares each output word, ``mf_raw`` and ``mf_depth`` with the model.
Idle stream and APB inputs are driven unknown, and ``out_ready`` is low one cycle in five. It
stops with a FAIL at 100 errors, at 200,000 cycles, or on a block without its sideband word or
output words in 30,000 cycles.

The script now runs that bench twice: on the RTL, as before, and on a netlist that
``scripts/xcheck_netlist.tcl`` writes with Yosys 0.69. The netlist pass reads the RTL with
``read_slang`` in the flow's file order, with the three macros and ``ICGx2_ASAP7_75t_R`` as black
boxes from their Liberty views, then runs ``proc``, ``flatten``, ``memory_collect``,
``memory_map``, ``pmuxtree`` and ``opt_clean``, drops initial values and writes the netlist with
``write_verilog -noattr``. Every ``if`` and ``case`` of the RTL becomes a ``?:``, which in Icarus
gives unknown bits wherever an unknown select chooses between different values. The flop arrays
become flops and muxes, so a write with an unknown enable or address merges into every word it can
reach. No flop is merged, given a value or mapped to cells. The script fails if the netlist holds a
``case``, ``function`` or ``initial`` block, or an ``if`` on anything other than ``rst_n`` or
``apb_presetn``. A missing tool or file, a Yosys or Icarus error, a crash, a run without a verdict
and the timeouts (300 s for Yosys and each compile, 600 s for each simulation) are all FAILs. Both
runs must pass. ``--self-test`` requires each run to reject ``xprop_unreset.patch`` on an unknown
output.

Runs
----

Each run is ``scripts/check_xprop.sh`` in Icarus 13.0 and Yosys 0.69 on the working tree after
7b00682, whose ``rtl/`` equals that of ed56253. One run takes 29 s (model under 1 s, RTL compile and
simulation 9 s, Yosys 3 s, netlist compile 3 s and simulation 13 s), and ``make xcheck`` with
the self-test takes 53 s. The before copy is ``rtl/`` with ``zenc_fse_build.sv`` replaced by
``git show 1a3f11f:rtl/zenc_fse_build.sv``, so it lacks only the ``option_fse`` clear. The netlist
of each copy has 2,005 flop processes, 21,849 ``?:`` assignments and 235 macros and clock gates.

=================== ============================= ================================ ================================
Run                 RTL                           RTL form                         Netlist form
=================== ============================= ================================ ================================
old bench           ``rtl/``, mends of ed56253    PASS, 2 output words             not run
before              ed56253, fse build of 1a3f11f PASS, 240 words in 7,330 cycles  FAIL, ``mf_depth`` x at cycle 1451
after               ``rtl/`` (ed56253)            PASS, 240 words in 7,330 cycles  PASS, 240 words in 7,330 cycles
``--self-test``     ``rtl/`` and xprop_unreset    FAIL, ``out_valid`` x at cycle 2 FAIL, ``out_valid`` x at cycle 2
=================== ============================= ================================ ================================

Before, netlist form:

.. code-block:: text

   netlist: xcheck: block 2 sideband word at cycle 1451: raw 0 depth x
   netlist: xcheck: cycle 1451: unknown control output: lit_ready 0 seq_ready 0 mf_valid 1 mf_raw 0 mf_depth xxxx out_valid 0 out_last 0 out_bytes 10000 apb_pready 1 apb_pslverr 0 scan_out 00000000000000000
   netlist: xcheck: cycle 1458: unknown control output: lit_ready 0 seq_ready 0 mf_valid 0 mf_raw 0 mf_depth xxxx out_valid x out_last x out_bytes xxxxx apb_pready 1 apb_pslverr 0 scan_out 00000000000000000
   netlist: XCHECK FAIL: stopped at 100 errors, 100 of them unknown outputs
   check_xprop: FAIL on netlist

After, and the self-test:

.. code-block:: text

   netlist: xcheck: 11 blocks, 240 output words, no unknown output in 7330 cycles after release
   netlist: XCHECK PASS
   check_xprop: PASS on the RTL and the netlist

   netlist: xcheck: cycle 2: unknown control output: lit_ready 0 seq_ready 0 mf_valid 0 mf_raw 0 mf_depth 0000 out_valid x out_last 0 out_bytes 10000 apb_pready 0 apb_pslverr 0 scan_out 00000000000000000
   check_xprop: self-test passed, the RTL and netlist runs both rejected the unreset copy

A probe of ``u_cost.u_fse`` in the before netlist, compiled beside the bench for this run only,
follows the unknown from the first decision step of the first table choice. The mended netlist
shows ``option_fse 0 best_valid 0`` at cycle 1038 and ``best_valid 1`` from cycle 1040.

.. code-block:: text

   probe: cycle 1038 table 0 step 0 option_ok 0 option_fse x best_valid 0 option_cost xxxxx best_cost xxxxx best_mode xx mode 000000
   probe: cycle 1039 table 0 step 1 option_ok 1 option_fse 0 best_valid x option_cost 00080 best_cost xxxxx best_mode xx mode 000000
   probe: cycle 1210 table 1 step 0 option_ok 0 option_fse 0 best_valid 0 option_cost 00000 best_cost xxxxx best_mode xx mode 0000xx

The mended RTL shows no unknown output in the netlist form, so no register had to be traced.

Not checked
-----------

* The netlist is Yosys's word-level form, not the synthesized gates. A ``?:`` whose inputs are
  equal gives a known value even with an unknown select, which the hardware also does, but an
  AND-OR form of the same mux after ``abc`` could give an unknown in gate simulation. Arithmetic,
  compares and part selects with an unknown bit give all bits unknown in Icarus, so they are
  pessimistic.
* A clock gate with an unknown enable drives an unknown clock, and Icarus takes a change from 0 to
  x as a rising edge, in both forms.
* Only the reset register settings are used, and both resets are released together, once. Resets
  in mid-traffic, each reset alone and other settings are the main bench's.
* Declined blocks, malformed blocks and an output stream that outgrows its region are not sent.
* ``scan_mode`` and ``scan_en`` are held at 0.
* The self-test covers only ``xprop_unreset.patch``, which both forms reject. No fault case that
  only the netlist form rejects is kept in the repository, so the before run above is the only
  time that the gain of the netlist form was seen.
