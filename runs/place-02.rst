place-02: timing-driven placer stalls
=====================================

With the scan enable net held off (place-01), the committed RTL at 2b87a72 (109,444 cells, 8,312
synthesis buffers removed) reached the timing-driven placer's first repair pass and stalled there
again:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 257, overflow: 0.635, keep resizer changes at: 1, HPWL: 434456414
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |    103197

The pass runs while the cells still overlap (overflow 0.635), and it printed nothing for 8 minutes.
The largest remaining nets have about 2,000 loads. The cause inside the repair was not found.

The flow now sets ``GPL_TIMING_DRIVEN = 0``. The placer then weighs only wire length and
routability, and the resize step after it repairs slew, capacitance and wire length on the spread
placement. The placed timing in place-03 is therefore the timing of a placement that did not see
the clock.
