floorplan-01: floorplan repair stopped
======================================

The first floorplan of the full netlist ran the flow's own setup repair, which resizes and swaps
cells on unplaced wires before any placement. It made no headway on the deep paths of the Huffman
builder, so the run was stopped by hand after about 1,500 iterations.

.. code-block:: text

   repair_timing -setup_margin 20 -hold_margin 0 -repair_tns 100 -setup -skip_last_gasp
      -sequence unbuffer,sizeup,swap,vt_swap -verbose
      Iter | Resized | Pin Swaps | WNS       | EnTNS      | Viol | Worst
         0 |       0 |         0 | -2133.768 | -2690716.2 | 1334 | set_state[1][0]$_SDFFCE_PP0P_/D
      1490 |     747 |        85 | -2008.235 | -2630849.5 | 1334 | u_huf_build.code_end[56]$_DFFE_PP_/D

The worst endpoints are ``u_huf_build.code_end`` and ``set_state``, about 2 ns beyond the 1.25 ns
period on wire-load estimates. Sizing alone cannot close that, and the same repair runs again with
real wires after the clock tree. The flow now sets ``REMOVE_ABC_BUFFERS = 1``, which skips this
repair and removes the 12,009 buffers that synthesis left instead.

===================== ============ ============
Figure                 Before       After
===================== ============ ============
floorplan repair       over 30 min  none
buffers removed        0            12,009
===================== ============ ============

The paths themselves are not fixed by this change. They are listed with the placed timing in
place-01.
