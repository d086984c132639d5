place-01: scan enable without a tree
====================================

The first placement of the committed RTL (e697775) stopped in the timing-driven global placer. Its
first repair_design pass printed one line and then ran for 27 minutes without reaching its next
progress line:

.. code-block:: text

   [INFO GPL-0101]    Iter: 276, overflow: 0.632, keep resizer changes at: 1, HPWL: 572479640
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |    133017

The scan swap had connected every SE pin straight to ``scan_en``. A count of the nets after port
buffering shows the cause:

================ =======
Net               Loads
================ =======
scan_en           25,482
clk               5,428
largest other     2,051
================ =======

Two trials confirmed it. A plain repair_design after a non-timing placement handled 100,000 nets in
about three minutes and then stalled, and ``repair_design -pre_placement`` had not finished after 18
minutes.

The scan swap now marks the scan enable net don't-touch, which also keeps ``buffer_ports`` off it.
After global placement, scan_stitch.tcl splits its loads by location into groups of at most 32,
drives each group from its own buffer at the group's centre (BUFx4, then BUFx8 for the levels
above), and releases the net, so repair_design only sees nets of 32 loads.
