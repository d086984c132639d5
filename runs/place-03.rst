place-03: first complete placement
==================================

The committed RTL at 2b87a72 went through synthesis, floorplan and placement in about 25 minutes on
8 threads, with the scan enable tree of place-01 and the placer without timing of place-02. The
flow constraints were those of 01:05.

=========================== ==========================
Figure                       place-03
=========================== ==========================
cells (taps excluded)        106,563
flops                        23,632 (all scan but 4)
SLVT cells                   6,350 (6.0%)
standard-cell area           16,813 um2
core                         263.7 x 188.2 um
utilization                  52.74% (52.0% at floorplan)
setup WNS at SS              -3,004 ps
setup TNS at SS              -53,864 ns
hold at SS and FF            -9.5 ps and -12.5 ps
register to register at SS   WNS -291 ps, TNS -9,233 ps, 67 endpoints
unconstrained endpoints      0
=========================== ==========================

Clocks are ideal and no timing repair runs before the clock tree, so the slack is that of the
placed netlist as synthesized. The worst paths all started at ``scan_mode``, whose 3 ns input delay
against ``apb_pclk`` fell under the 1.25 ns bound on the ``apb_pclk`` to ``clk`` crossing:

.. code-block:: text

   Startpoint: scan_mode (input port clocked by apb_pclk)
   Endpoint: u_huf_build.code_end[1]$_DFFE_PP_
          3000.0 3000.0 ^ input external delay
              ...  20 buffers in series on the core reset bypass net ...
          4217.0   data arrival time
          1250.0   max_delay
         -3003.8   slack (VIOLATED)

The constraints now hold ``scan_mode`` off in the flow. Two findings remain for the timing work.
The worst register path (``u_huf_build.g_lane[1].state_q[3]`` to ``state_q[2]``, -291 ps) passes
through chains of up to seven slew buffers that repair_design put on nets of 10 to 20 loads, and
the core reset fans out through a chain of about 20 buffers, which costs about 650 ps.

Chains are 16 of 1,462 or 1,463 flops in ``clk`` and one of 228 in ``apb_pclk``. The scan enable
tree has 1,024 leaf buffers and 32 above them. The floorplan check passed 92 items and failed 8:
the pins of ``lit_buf1``, ``hist2``, ``hist3``, ``seq_buf1`` and the four code copies face west
as planned, but most cells on their nets were placed east of the macro's centre (for example 158
west and 4,636 east for the first code copy). The soft blockages keep the face-to-face channels
empty, so the logic of a west-facing macro collects south and east of it.

The picture ``base_place.png`` (made by ``make place_image``) shows the macros in blue, the
keep-outs and channel blockages in orange, the M9 straps in red and the cell density in grey.
