cts-03: clock tree on place-11
==============================

The clock-tree stage, unchanged since cts-02, on place-11 (the frozen RTL on the grid with two-cut
stacks). It took about 19 minutes on eight threads.

================================= ============== ==============
Figure                             cts-02         cts-03
================================= ============== ==============
setup WNS at SS before repair      -279.0 ps      -307.3 ps
hold worst before repair           -127.4 ps      -72.6 ps
endpoints missing hold             16,233         15,778
setup WNS at SS after repair       0.0 ps         0.0 ps
hold worst after repair (SS, FF)   -48.6, -56.9   -42.2, -36.8 ps
hold TNS after repair (SS, FF)     -0.37, -2.51   -0.44, -1.45 ns
hold buffers                       15,563         16,314
cells (taps and fill excluded)     128,241        126,151
utilization                        56.3%          56.0%
================================= ============== ==============

The tool's own lines:

.. code-block:: text

   cts_post: before repair
   worst slack max -307.3
   worst slack min -72.6
   [INFO RSZ-0094] Found 308 endpoints with setup violations.
   [INFO RSZ-0046] Found 15778 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 16314 hold buffers.
   4_cts: slow hold worst     -42.2 ps  TNS -441.5 ps
   4_cts: fast hold worst     -36.8 ps  TNS -1452.7 ps

The hold left over is repaired again after global routing, as in grt-01.
