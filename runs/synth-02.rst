synth-02: shared table engine and one working bank
==================================================

The run synthesized commit 9ef504c with the same settings as synth-01. Two changes that keep every
output byte took the design from 143,003 to 109,444 cells.

* One engine builds the LL, OF and ML tables in turn (568 cycles, inside the Huffman path's 628),
  in place of three builders side by side. The sequence encoder reads each state table once per
  step, and its description writer looks counts up through a port.
* The input unit counts codes into one working bank and the build reads a copy taken at its start,
  in place of two banks with a 1,210-bit output mux.

================================ ============ ============
Figure                           synth-01     synth-02
================================ ============ ============
Cells                            143,003      109,444
Flops and clock gates            25,486       23,854
Buffers and inverters            24,933       21,873
Standard-cell area (um2)         18,237       14,535
SLVT cells                       10.9%        11.1%
================================ ============ ============

The bench passed all eleven runs before and after, with ``block_interval`` 820 and 826 cycles.
