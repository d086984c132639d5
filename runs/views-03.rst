views-03: the hand-off views of release 1.1's final layout
==========================================================

``make views`` (the default ``VIEW_STAGE=eco``) in the checkout of commit 0c0d0a2, on the final
layout of the closing run signoff-09 (the finished layout finish-07 with the ECO's five hold swaps,
eco-10, and the setup ECO's two swaps, eco_setup-04), while that run's ``signoff run`` went on. The
stages before it reported ``inputs unchanged``. Five ``openroad`` sessions, one for each corner's
timing model and one for each mode's SDC, then the pin table. The target's closing lines:

.. code-block:: text

   pin_table: 466 pins on 33 ports
   pin_table: wrote 33 signal rows and 36 supply straps to doc/integration_pins.inc
   views: build/views/kilkee_zenc.gds                   169786054 bytes  kilkee_zenc
   views: build/views/kilkee_zenc.lef                       75649 bytes  MACRO kilkee_zenc
   views: build/views/kilkee_zenc_slow.lib                 372778 bytes  library (kilkee_zenc_slow) {
   views: build/views/kilkee_zenc_fast.lib                 371966 bytes  library (kilkee_zenc_fast) {
   views: build/views/kilkee_zenc.v                      24812053 bytes  module kilkee_zenc (apb_pclk,
   views: build/views/kilkee_zenc.spef                  198357955 bytes  *DESIGN "kilkee_zenc"
   views: build/views/kilkee_zenc_func.sdc                 217244 bytes  create_clock -name clk -period 1250.0000 [get_ports {clk}]
   views: build/views/kilkee_zenc_shift.sdc                197559 bytes  create_clock -name clk -period 10000.0000 [get_ports {clk}]
   views: build/views/kilkee_zenc_capture.sdc              218079 bytes  create_clock -name clk -period 10000.0000 [get_ports {clk}]
   views: all views written to build/views

The pin table (``doc/integration_pins.inc``, written by ``flow/scripts/pin_table.tcl``) changed
from release 1.0's in three pairs of M9 straps over the memories, whose VDD and VSS now lie the
other way round (x 63.236 to 68.836, 119.956 to 125.556 and 156.676 to 162.276 um); the signal
pins are where they were. The views are not committed; ``make views`` writes them again from the
final layout.
