synth-01: first synthesis of the whole RTL
==========================================

The run synthesized the complete RTL at commit f89b206 with the flow's settings (``make synth``,
ASAP7 LVT, RVT and SLVT with the approved cell list, slow corner, ``-noabc`` front end and no adder
map). It gave 143,003 cells and 27,599 um2, of which the 13 macros are 9,362 um2.

=============================== ============ ============
Figure                          Plan         synth-01
=============================== ============ ============
Cells                           about 50,000 143,003
Flops and clock gates           about 23,000 25,486
Buffers and inverters                        24,933
Standard-cell area (um2)        9,000        18,237
SLVT cells                      at most 25%  15,602 (10.9%)
=============================== ============ ============

The flop count is close to the plan, because the storage that the plan lists is what the RTL holds.
The logic around it is about three times the plan's estimate. The unit figures from synthesizing
each module alone put most of it in the FSE table builders (about 31,700 cells for the three
sequence tables and 5,000 for the weight table), the sequence encoder (18,100), the Huffman builder
(23,000) and the input unit with its histogram lanes (19,000 to 21,000).

``HUF_LANES`` stays at four. Each lane owns one of the four code copies, so two lanes would leave two
of the 13 macros out of the design, and the two lanes would save only about 4,200 cells of the
93,000 above the plan. The planned size is corrected in the specification instead, and the larger
units are being reduced where logic can be shared without changing any output.
