rtl-03: registers kept through synthesis, and the sign-off ``rtl`` check passes
================================================================================

Cause
-----

The sign-off ``rtl`` check failed on every netlist so far (signoff-05: ``mf_valid``, 2,005 of
23,721 registers, 192 macro inputs), while ``scripts/rtl_replay.sh`` ran the RTL and the netlist in
lock step with no difference (replay-01, replay-02). The check's ``points.txt`` (rtl-02) traced
every point to registers that synthesis had merged or recoded: ``u_input.mf_valid_q`` merged with
``blk_done_q``, the ``update_dump`` of lanes 1 to 3 with lane 0's, ``g_previous[0..2].copy`` and
``g_length[1..3].filling`` with their twins, and 12 state machines recoded to one hot, among them
the two-bit ``phase`` of both FSE description writers. ``signoff help logic`` asks for flip-flops
that keep their names, and lists ``[[retimed]]`` for registers that synthesis moved.

Fix
---

* ``flow/scripts/synth.tcl`` sets ``keep`` on every flip-flop cell right after the register arrays
  are mapped, ahead of the platform's coarse passes, so that no register is merged with another or
  swept. The script fails if fewer than 100 flip-flop cells carry the attribute (the assertion was
  seen to fail on a small design that had fewer than it asked for).
* ``SYNTH_ARGS`` gains ``-nofsm`` (``flow/config.mk``), so that each state register keeps the RTL's
  encoding.
* Register bits that synthesis still replaces by a constant (16 bits without reset whose next
  state is one constant in every state, such as bit 1 of ``u_cost.second_mode``, whose two values
  are 2 and 3) are listed under ``[[retimed]]`` in ``signoff/kilkee_zenc.toml``, with that reason.

Runs
----

Synthesis and floorplan as run ``rtlfix`` (``make synth floorplan FLOW_RUN=rtlfix``, 5 min 21 s of
Yosys), the floorplan database copied as the layout ``rtlfix_chk``, and the check alone:
``signoff run signoff/kilkee_zenc.toml --only rtl -D run=rtlfix -D layout=rtlfix_chk -j 4``, once
without and once with the ``[[retimed]]`` entry. The closure pass ``base`` then synthesized the
same files to the same netlist (``1_2_yosys.v`` and ``2_floorplan.odb`` have the same MD5 sums as
``rtlfix``'s).

================================== ==================== ==================== ====================
Figure                             synth-04 (rtl-02)    rtlfix, no entry     rtlfix, ``[[retimed]]``
================================== ==================== ==================== ====================
Cells, synthesized                 109,126              110,616              110,616
Standard-cell area (um2)           23,882.0             24,068.9             24,068.9
Registers compared                 23,722               23,793               23,793
Registers differing by example     101                  0                    0
Registers unmatched                1,903                20                   0 failing
Registers undecided                14                   22                   22 (random runs)
RTL registers with no partner      116                  16                   16, listed
Outputs not shown equal            ``mf_valid``         none                 none
Macro inputs not shown equal       192                  0                    0
Verdict                            OPEN, 3 of 6 items   OPEN, 5 of 6 items   PASS, 7 of 7 items
Time                               902 s                562 s                1,397 s
================================== ==================== ==================== ====================

The check's lines with the entry:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1397 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 more
           note: behind [[retimed]], and never changed in the random cycles: u_out.lb_addr[3], u_seq_enc.l_bits[0][0], u_seq_enc.l_bits[0][1], u_seq_enc.l_bits[0][2], u_seq_enc.l_bits[2][0] and 14 more
           note: not a full proof: 42 of 72723 compare points rest on 20000 random cycles (u_cost.literal_mode[1], u_cost.u_fse.e1_count[0], u_cost.u_fse.e1_count[1] and 39 more)
           note: nothing fails under the pending row kilkee_zenc:rtl:* in signoff 1.6d: remove the row if its fault is mended

Limits
------

* The pass is on the synthesized netlist with the floorplan's scan flops, not on a routed layout;
  the ``rtl`` pending row stays until the closure pass's final layout is checked.
* 42 compare points are not proved: the 22 undecided registers and the 20 that read a listed bit
  rest on the check's random cycles, and 19 of the latter never changed in them. The lock-step
  replay (replay-03) compares all 42 over the bench's runs.
* The flip-flop attribute keeps registers that synthesis would have merged or swept: 23,738
  flip-flops against synth-04's 23,621, and 0.8% more cell area. The floorplan stage then removes
  unused instances (390, 77 of them flip-flops whose output nothing reads), which leaves 23,661 in
  the checked database, 40 more than the release run placed.

Lock-step replay (replay-03)
----------------------------

``make rtl_replay`` with ``REPLAY_POINTS`` set to the passing check's ``points.txt`` and the netlist
of synth-05 (the same as rtlfix's), 5 min 31 s to build and 2 min 51 s for the 11 runs:

.. code-block:: text

   replay_points: 23730 register bits by name (23504 core, 226 APB), 0 recoded registers, 60 macro pin groups on 13 macros
   replay_points: 0 netlist registers with no RTL name
   replay_points: sign-off undecided registers: 22 listed, 0 never toggled in 11 runs
   replay_points: sign-off unmatched registers: 20 listed, 0 never toggled in 11 runs
   rtl_replay: 11 runs, 0 failed

All 11 bench runs pass over 384,488 core cycles, with no difference at any output, register bit or
macro pin; each of the 42 points that the check left to its random cycles toggled in the bench's
runs and was equal there. Every netlist register now has an RTL name and no state machine is
recoded.
