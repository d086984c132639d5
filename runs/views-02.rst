views-02: the hand-off views of the setup ECO's layout
======================================================

``make views`` (the default ``VIEW_STAGE=eco``) in the checkout of commit 2675d07, on the layout
that the setup ECO of signoff-04 wrote (eco_setup-02: the finished layout of release-01 with two
``OA211x2`` cells swapped from RVT to LVT), while that run's ``signoff run`` went on. The stages
before it reported ``inputs unchanged``. Five ``openroad`` sessions, one for each corner's timing
model and one for each mode's SDC, then the pin table; about 11 min. The target's closing lines:

.. code-block:: text

   views: build/views/kilkee_zenc.gds                   166852978 bytes  kilkee_zenc
   views: build/views/kilkee_zenc.lef                       75649 bytes  MACRO kilkee_zenc
   views: build/views/kilkee_zenc_slow.lib                 372611 bytes  library (kilkee_zenc_slow) {
   views: build/views/kilkee_zenc_fast.lib                 371793 bytes  library (kilkee_zenc_fast) {
   views: build/views/kilkee_zenc.v                      24581657 bytes  module kilkee_zenc (apb_pclk,
   views: build/views/kilkee_zenc.spef                  193690324 bytes  *DESIGN "kilkee_zenc"
   views: build/views/kilkee_zenc_func.sdc                 218264 bytes  create_clock -name clk -period 1250.0000 [get_ports {clk}]
   views: build/views/kilkee_zenc_shift.sdc                203911 bytes  create_clock -name clk -period 10000.0000 [get_ports {clk}]
   views: build/views/kilkee_zenc_capture.sdc              219111 bytes  create_clock -name clk -period 10000.0000 [get_ports {clk}]
   views: all views written to build/views
   pin_table: 466 pins on 33 ports
   pin_table: wrote 33 signal rows and 36 supply straps to doc/integration_pins.inc

Compared with ``cmp`` and ``diff`` against the views of the finished layout (views-01): both
Liberty models, the LEF and the functional SDC are the same byte for byte, so the arcs that the
integration notes quote stand as views-01 read them; the netlist differs in the masters of
``_129693_`` and ``_129727_`` only; the GDS has the same size, and the DEF that it was streamed
from differs from the finished layout's in those two component lines only. The pin table changed
only in the layout path that it names. The views are not committed; ``make views`` writes them
again from the final layout.
