place-11: the frozen RTL on the grid with narrow stacks
=======================================================

This run places the frozen RTL (04d7fe8) on a power grid whose stacks from the M2 rails to the M9
straps are two cuts wide, with their M3 to M7 pads on the routing tracks, in place of stacks as wide
as the strap (14 cuts, 1.5 um). A pair strap over a code copy now starts 0.4 um inside the macro:
flush with its west edge, it made the grid generator drop all 55 of that macro's VSS stacks once
the core stacks were narrowed.

The grid generator's via counts on the floorplan, before and after (one supply net each way summed
with the other):

================================= ===================== =====================
Via                               strap-wide            two-cut
================================= ===================== =====================
M2 to M3 in the core stacks       5,582 (7 or 14 cuts)  5,582 (2 cuts)
M3 pad width                      1.51 or 0.80 um       0.126 um
macro M4 to M9 stacks removed     0                     0
================================= ===================== =====================

The floorplan stage printed no PDN-0195 warning, and ``check_power_grid`` found every shape of
VDD and VSS connected.

================================= ============== ==============
Figure                             place-10       place-11
================================= ============== ==============
cells (taps excluded)              107,026        106,995
flops                              23,634         23,634
SLVT cells                         --             5,326 (5.0%)
standard-cell area                 16,804 um2     16,806.1 um2
utilization                        --             52.66%
setup WNS at SS, before repair     -264.6 ps      -304.7 ps
setup TNS at SS, before repair     -6,014 ps      -5,665 ps
hold worst (SS, FF)                --, -15.1 ps   -9.9, -12.6 ps
unconstrained endpoints            0              0
================================= ============== ==============

The floorplan check on the placed database:

.. code-block:: text

   OPEN  macro seq_buf1 pins          pins face east, plan east; cells on them 2741 west, 2284 east
   PASS  scan domains                 16 chains in clk, 1 in apb_pclk
   PASS  scan enable                  23630 of 23630 scan flops have SE on scan_en
   check_floorplan: 99 passed, 0 failed, 1 open
