finish-01: the finished layout of route-02
==========================================

The finish stage on route-02: fill, the final report with extraction for each corner, and the GDS
merge, in about 11 minutes. It wrote ``6_final.odb`` and ``6_final.gds`` (164 MB); the code copies,
histogram macros and memory buffers are the platform's abstract-only memories, which the merge
leaves empty (GDS_ALLOW_EMPTY).

The final report's own static drop analysis, with the flow's default activity (155 mW in all),
the analysis tool's default supply points, and the M8 and M9 resistance that the finish
hook sets:

.. code-block:: text

   Net              : VDD
   Total power      : 1.55e-01 W
   Average IR drop  : 9.48e-03 V
   Worstcase IR drop: 9.66e-02 V
   Percentage drop  : 15.34 %
   Net              : VSS
   Average IR drop  : 9.56e-03 V
   Worstcase IR drop: 1.43e-01 V
   Percentage drop  : 22.63 %

The average drop is 1.5%, but the worst is five to seven times the 3% limit, in one spot west of
the output buffer and south of the sequence buffers (the report's drop map,
``final_ir_drop.webp.png``). The grid script's estimate of 0.57% assumed 60 mW spread evenly and
every rail fed at both ends; its stacks are now two cuts wide, and each stack's M5-to-M6 via is a
single cut. ``signoff``'s ``ir`` check, with the bench's workload, gives the figure that counts.

Own checks on ``6_final.odb``:

.. code-block:: text

   outside the approved list: 0
   SLVT: 5690 of 128075 logic cells (4.4%, limit 25%)
     SLVT on a clock net: wire4195 BUFx12f_ASAP7_75t_SL net4189
     SLVT on a clock net: wire4196 BUFx12f_ASAP7_75t_SL net4190
     SLVT on a clock net: wire4197 BUFx16f_ASAP7_75t_SL net4191
     SLVT on a clock net: max_length4198 BUFx16f_ASAP7_75t_SL net4192
     SLVT on a clock net: wire4199 BUFx12f_ASAP7_75t_SL net4193
   FAIL: SLVT cells in the clock tree
   PASS  utilization                  56.76 % of 49694 um2, fill excluded (target 52 %, placed band 51 to 58 %)
   PASS  signal wires                 0 signal wire shapes above M7
   PASS  macro seq_buf1 pins          pins face east, plan east; cells on them 156 west, 181 east
   check_floorplan: 100 passed, 0 failed, 0 open
   scan: 5593 bits compared on 17 chains
   check_scan: PASS
