closure-02: the flow again from the synthesis that keeps every register
========================================================================

The sign-off ``rtl`` check passes on the netlist of the new synthesis (rtl-03), so the whole flow
runs again from it, as flow run ``base`` in the working build of the repository: every stage ran,
because synthesis's inputs changed and each later stage's stamp holds the hash of the stage before.
The settings of every later stage are those of the release run (release-01), at the same pinned
thread counts (8 for the flow). This record gains a section as each stage finishes.

Synthesis to global route (synth-05, place-14, cts-07, grt-07)
---------------------------------------------------------------

======================================= ==================== ====================
Figure                                  release run          closure-02
======================================= ==================== ====================
Synthesized cells                       109,126 (synth-04)   110,616 (synth-05)
Flip-flops after the floorplan          23,621               23,661
Placed cells (taps excluded)            107,773 (place-13)   108,962 (place-14)
Placed utilization                      52.69%               53.05%
Setup WNS at SS before the tree         -328.7 ps            -336.1 ps
Hold buffers after the tree             18,933 (cts-06)      19,104 (cts-07)
Hold worst at FF after the tree         -38.2 ps             -63.1 ps
Cells after global route                131,779 (grt-06)     133,521 (grt-07)
Hold buffers at global route            2,062                2,420
Global-route usage, overflow            21.39%, 0            21.96%, 0
Setup at SS and FF after global route   met, met             met, met
Hold at SS and FF after global route    +15.5, +13.5 ps      +21.1, +14.4 ps
======================================= ==================== ====================

The hold figures before routing include the 45 ps of added hold uncertainty on the 17 memory clock
pins and the 15 ps repair margin. After the tree, repair stopped with RSZ-0064 at
``u_out_buf.g_256x128.u_macro/wd_in[48]`` (-63.8 ps against those allowances); the write-data pins
of that memory also carry the tightest setup paths at SS (the release run's only setup miss was at
``wd_in[78]``). Global routing's repair then met every hold check at both corners after 1,660
iterations, with no setup loss:

.. code-block:: text

   [INFO RSZ-0034] Found 66 slew violations.
   [INFO RSZ-0038] Inserted 118 buffers in 60 nets.
   [INFO RSZ-0046] Found 1647 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2420 hold buffers.
   M2              565640        261579           46.24%             0 /  0 /  0
   M3              842848        405942           48.16%             0 /  0 /  0
   Total          5873194       1289518           21.96%             0 /  0 /  0
   5_1_grt: slow hold worst      21.1 ps  TNS 0.0 ps
   5_1_grt: fast hold worst      14.4 ps  TNS 0.0 ps

The floorplan check on place-14 passes 99 items and leaves the ``seq_buf1`` pin item open (2,907
cells on its pins west of it, 2,144 east). ``runs/place-14.png`` is the placement. Times: synthesis
5 min, floorplan 3, placement 13, clock tree 22 min 31 s at 2.7 GB, global route 55 min 29 s at
3.9 GB. A CI run on a clean clone of commit 1db4c34 with an empty HOME (the same synthesis and
placement) passed its 12 stages.

Detailed route and finish (route-05, finish-04)
-----------------------------------------------

8 threads and the iteration bound of 20, as the release run's route-04:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31921.
   [INFO DRT-0199]   Number of violations = 2931.
   [INFO DRT-0199]   Number of violations = 1637.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 3:29:14[h:]min:sec. CPU time: user 91673.01 sys 1362.40 (741%). Peak memory: 43115188KB.

Detailed routing converged to no violation and no antenna violation (route-04: 31,813 in the first
iteration, 3 h 43 min, 42.3 GB). The finish stage then wrote the finished layout and its GDS. The
ECO, the setup ECO, the project's own checks and ``signoff run`` on this layout have not run yet.
