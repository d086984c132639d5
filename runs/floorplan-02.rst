floorplan-02: M9 straps over every macro
========================================

Each macro's M4 supply pins run east to west, so the grid reaches them by stacks from M9 straps that
cross the macro. With the regular straps at 40 um, a narrow macro can lie between two straps, or
under only one net's strap. The first grid added one strap of the missing net, but pdngen drops a
single strap given with ``-nets`` and any strap closer than about 1.6 um to another one, and the
power check then found the macros' VDD pins unconnected:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (23.128um, 1.488um) - (31.392um, 1.584um), layer: M4.
   ...
   Error: pdn.tcl, 6 no room for an M9 pair over g_lane\[1\].u_code.g_256x32.u_macro

The grid script now adds a pair of 0.8 um straps (VSS, then VDD) over each macro that the regular
straps miss, keeps 1.6 um to every other strap, and searches the regular straps' offset in 0.08 um
steps until every added pair fits. At 40 um pitch the search stops at an offset of 11.2 um with
eight added pairs, and ``check_power_grid`` finds every macro pin connected.

M8 carries no strap. It runs along the rails, so a strap there would cut the stacks to the rails of
the other net under it; pdngen reported those rails as unconnected channels (PDN-0178, PDN-0179).

================================= ========= ==========
Figure                             Before    After
================================= ========= ==========
macros with both nets on M9        5 of 13   13 of 13
unconnected macro pin shapes       419       0
================================= ========= ==========

The static drop itself is not measured at this stage. The grid script estimates the rail drop at
3.0 mV (0.48% of 0.63 V) for 60 mW of logic spread over the free core.
