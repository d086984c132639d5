closure-09: ninth closure pass, slew repair ahead of detailed routing
=====================================================================

This pass routes closure pass 8's global route (grt-16, kept by its stamp) again, as flow run
``base`` at the pinned thread count of 8, with a slew repair ahead of detailed routing, so that
the ECO on the finished layout adds no cell and routes no wire.

Why the ECO of pass 8 routed the block
--------------------------------------

The ECO's slew repair on pass 8's extraction (``repair_design`` at a margin of 0) put one buffer
on ``run_lit_count[2]``, which an ``INVx1`` SLVT drives to three loads beside it and to
``u_out.lit_count_q[2]``'s D pin 102 um off. What was read:

* Sign-off's own electrical check on finish-11 (``signoff run -D layout=base --only electrical``,
  slewprobe-01) failed that one pin at SS in every mode: 0.3205 ns against 0.32. The flow's
  extraction read the same 320.5 ps.
* On the global route (grt-16) the same pin read 227.5 ps, with 18.6 fF of wire against 26.2 fF
  on the extraction: 41% more, where the stages' ``SLEW_MARGIN`` of 25% allows for a third. The
  global route had 4,943 input pins over 200 ps, 2,037 over 220 and 8 over 240 at SS
  (grtrepair-01, and the same figures from ``scripts/slew_probe.tcl`` in slewprobe-02).
* No swap for a twin of the same outline mends it (swapprobe-01): the loads are RVT already, the
  driver has no faster twin, the far flop to RVT gains 0.3 ps, and SLVT flops are on the
  don't-use list.
* Routing the ECO's buffer costs a detailed route of the whole block, which stopped on DRT-1231
  twice (eco-15, eco-16). Reading the access points that the route stage stored, in a fresh
  session (``detailed_route -no_pin_access`` on eco-17's placed layout), stopped at once on guides
  that no longer reached two cells swapped for hold (drtexp-01).

What changed
------------

* ``flow/scripts/drt_pre.tcl`` runs ``repair_design`` at ``DRT_SLEW_MARGIN`` = 35% on the
  global-route estimates before its hold buffers. On grt-16 it added 377 buffers and resized 104
  drivers on 188 nets, with the worst setup and hold slack at SS unchanged; ``run_lit_count[2]``'s
  driver became an ``INVx2`` RVT and the far pin 169.9 ps.
* The faster slews shortened hold paths at FF: hold there went from +11.8 to -17.4 ps on 22
  endpoints (route-14, stopped after its hold hook). A hold branch with no pin over the 60 ps setup
  floor now takes one buffer on its pin with the most setup slack over
  ``DRT_HOLD_SETUP_FLOOR_LOW`` = 30 ps. On route-15 that floor found no pin either on
  ``u_huf_build.count_store[1655]``'s D pin, which stayed at -0.1 ps on the estimates; on the
  extraction it was not among the endpoints under the ECO's 3 ps margin.
* The ECO's hold swaps may take a cell two steps (SLVT to LVT, then RVT) while each step gains.
  On eco-18 every swap took one step.

Results
-------

route-15: the hook added 377 slew buffers, resized 104 drivers and added 33 hold buffers in 4
rounds; detailed routing went 32,063, 2,905, 1,466, 20 and 0 violations; the stage took 1 h 24
min (00:57 to 02:21) with a 42.3 GB peak. The finished layout (finish-12) has 127,841 cells and
18,671.5 um2 of cells besides taps and macros (finish-11: 127,432 and 18,624.6).

eco-18 read the extraction at -10.9 ps of setup at SS (TNS -32.4) and -1.5 ps of hold at FF in
``func`` and ``capture`` (TNS -2.6); its slew repair found nothing to mend; ten swaps for slower
twins took hold at FF to +3.5 ps; no cell was added, moved or resized and no net routed, so the
finished layout went through with its extraction. eco_setup-08 applied the ten swaps and swapped
six cells on the write-data paths of ``u_out_buf`` for faster twins: setup +6.3 ps at SS, and no
slew, capacitance or fanout violator. On that layout's extraction the worst input slew at SS is
240.6 ps, at ``u_out.lit_count_q[2]``'s D pin (slewprobe-03).

Sign-off (signoff-15)
---------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 835f265 kept the stages through eco_setup-08 by
their stamps and ran the project's own checks beside ``signoff run`` in every mode, from 02:50 to
03:23, alone on the machine but for ``make views`` (views-06): SIGNOFF PASS with 28 checks passed.

* Setup +6.3 ps at SS (``u_out_buf`` write data) and hold +3.5 ps at FF
  (``u_huf_build.pick_count[11]``), in every mode.
* Port registers within 43.0 ps of the mean arrival at SS, 38.0 at TT and 36.7 at FF (0 of 579
  over 62.5 ps); pass 7 failed at 70.7 ps. Clock slew 51.5 ps at TT (pass 7: 61.3).
* Worst data slew 240.6 ps at SS, at ``u_out.lit_count_q[2]``'s D pin, against 320.
* Static drop 1.75% on VDD and 1.66% on VSS; 80.2 mW on the workload, 65.3 mW of it in the
  memories; 737,499 um of wire; DRC and routing clean.
* Own checks: the floorplan check passes all 100 items on the final layout (utilization 56.86%
  against the band of 51 to 58%; ``lit_buf1`` pins 7 cells west and 325 east, ``seq_buf1`` 115 and
  162); approved cells and 6.3% SLVT (8,054 of 127,841), no SLVT cell on the 2,384 clock nets;
  5,596 scan bits through all 17 chains; the four-state reset check passes.

Release run (signoff-16)
------------------------

``signoff run signoff/kilkee_zenc.toml --release -j 8 --out build/signoff/release`` on the same
layout, from 03:23 to 03:54: SIGNOFF PASS with 29 checks passed, the record check 20 of 20 against
signoff-15's figures, and ``release`` true in its report. The layout is release 1.3.

Left as it is
-------------

* ``drt_pre.tcl``'s search for a buffer pin over the lower setup floor repeats the search over the
  main floor; folding them changes an input of the route stage, which would route the block again.
* The ECO's whole-block detailed route still does not converge on this block when the ECO adds a
  cell; this layout needed none.
