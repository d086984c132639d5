place-04: setup repair on the detailed placement
================================================

The run took commit fdb48a7 through synthesis, floorplan and detailed placement (``make place``,
global placement without timing, with scan_mode held off in the flow constraints), then ran
``make place_repair``: ``repair_timing -setup`` on the placement's wire estimates with the
functional constraints of sign-off (SS, 5% derates, 40 ps uncertainty, scan flops and clock gates
in, ideal clocks), and a detailed placement of the changed cells. It kept to the approved list and
left flops, clock gates and clock cells alone.

======================================== ============ ============
Figure (clk group, SS)                   placed       repaired
======================================== ============ ============
Worst setup slack (ps)                   -381.9       -31.5
Total negative slack (ps)                -39,771.8    -101.5
Endpoints below zero                     285          7
Worst hold slack (ps)                    -9.9         4.4
Cells                                    106,551      106,630
======================================== ============ ============

The repair resized 394 cells (313 of them to a faster threshold voltage), added 74 buffers and
cloned 5 cells. The worst path left starts at the shared table engine's ``lookup_symbol`` register,
which drives about 300 loads through a buffer tree before a find-first chain:

.. code-block:: text

   u_cost.u_fse.lookup_symbol[0]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)   62.6
   wire4259/Y (BUFx16f_ASAP7_75t_R)                                    113.3
   load_slew4257/Y (BUFx16f_ASAP7_75t_SL)                              193.1
   ...
   u_cost.u_fse.walk_first[6]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)    1213.5   slack -31.5

About 250 ps of that path is fan-out. A copy of the register for each group of symbols would
remove most of it; that RTL change is the next step for this path. The 31.5 ps are within the 5% of
the period (62.5 ps) that the placed design is held to.

One path stays far off: from ``apb_presetn`` to ``apb_pready`` the report gives -2,819 ps. The
reset port is bounded to one core period (1.25 ns) as an asynchronous input, and the path ends at
an output that has a 4 ns APB budget, so the bound leaves -2.75 ns before any logic. No layout can
meet both, so the item stays open with that cause.
