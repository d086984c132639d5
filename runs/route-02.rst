route-02: global and detailed routing on the grid with narrow stacks
=====================================================================

The route stage on cts-03, the clock tree of place-11, whose power grid joins the rails to the M9
straps by stacks two cuts wide with their M3 to M7 pads on the routing tracks. The global router
took the committed adjustments (0.55 on M2 and M3, 0.3 on M4, 0.15 on M5 to M7), and the detailed
router ran on eight threads with its iterations bounded at 20. It converged to no violation
after four iterations and a pass on the guides, in 3 h 04 min, and found no antenna violation.

Global route and repair (grt-04), 48 minutes:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              565704        255787           45.22%             0 /  0 /  0
   M3              847552        400863           47.30%             0 /  0 /  0
   M4              992169        320779           32.33%             0 /  0 /  0
   M5             1349052        184647           13.69%             0 /  0 /  0
   M6             1063328        113577           10.68%             0 /  0 /  0
   M7             1032284          1971            0.19%             0 /  0 /  0
   Total          5850089       1277624           21.84%             0 /  0 /  0
   [INFO RSZ-0046] Found 1450 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1797 hold buffers.
   5_1_grt: slow setup WNS        0.0 ps  TNS 0.0 ps
   5_1_grt: slow hold worst      18.1 ps  TNS 0.0 ps
   5_1_grt: fast setup WNS        0.0 ps  TNS 0.0 ps
   5_1_grt: fast hold worst      10.8 ps  TNS 0.0 ps

Detailed route, first iteration (one hour), against route-01 on the strap-wide stacks:

================================ ============== ==============
After iteration 0                route-01       route-02
================================ ============== ==============
violations                       65,531         31,163
M3 shorts                        10,600         283
M2 shorts                        4,177          2,067
M2 end-of-line keep-out          13,230         10,089
wire on M5 to M7                 89 mm          169 mm
================================ ============== ==============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31163.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    236      0    149      0     12      0     13      0
   EOL                  0   1337      0     99      0    101      0      7      0      6      0     22
   Metal Spacing       72    622      0    189      0    211      0    143      0    217      0     32
   Recheck             38   8068      0   4845      0    928      0    105      0      6      0      0
   Short                0   2067     59    283      9    136     23     78     10     28     10     22
   eolKeepOut           0  10089      0    381      0    403      0     39      0     55      0     13
   [INFO DRT-0267] cpu time = 07:38:14, elapsed time = 01:00:01, memory = 37048.20 (MB), peak = 38485.67 (MB)

The M3 shorts that stood in route-01 are gone: the stacks were their cause. What was left lay
mostly on M2, at the cells' pins, and the later iterations cleared it:

================ ============== ============== ==============
Iteration        violations     elapsed        route-01
================ ============== ============== ==============
0                31,163         60 min         65,531
1                2,966          74 min         13,524
2                1,621          32 min         12,765 (stopped)
3                8              16 min         --
guides pass      0              2 min          --
================ ============== ============== ==============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 23:07:02, elapsed time = 03:04:17, memory = 35956.18 (MB), peak = 41295.54 (MB)
   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 28207 um^2 57% utilization.
   Elapsed time: 3:25:38[h:]min:sec. CPU time: user 90532.32 sys 1470.71 (745%). Peak memory: 42286636KB.

The stage's own report after detailed routing still reads the global-route estimates (setup met,
hold 18.1 ps at SS and 10.8 ps at FF); the finish stage's extraction gives the routed figures.
The process peaked at 42.3 GB of the machine's 47, so nothing else heavy may run beside it.
