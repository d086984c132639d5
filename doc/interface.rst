Kilkee-ZENC interface
=====================

This page gives what you see at the ports and registers of ``kilkee_zenc``. It is complete enough
to verify the block from. Every output comes from a flop and every input goes straight to a flop,
with two exceptions: ``out_ready`` drives the load enable of the output register, and each valid or
ready output is forced low by its domain's reset port.

Ports
-----

================ ===== ======= ========= ===================================================
Port             Dir   Width   Clock     Meaning
================ ===== ======= ========= ===================================================
clk              in    1                 core clock, 800 MHz
rst_n            in    1                 core reset, active low, asynchronous assertion, held
                                         low across at least one rising edge of clk
apb_pclk         in    1                 APB clock, 100 MHz, asynchronous to clk
apb_presetn      in    1                 APB reset, active low, held low across at least one
                                         rising edge of apb_pclk
lit_valid        in    1       clk       literal word offered
lit_ready        out   1       clk       literal word taken when both are high
lit_data         in    128     clk       literal bytes, byte k at [8k+7:8k]
lit_bytes        in    5       clk       valid bytes of the word, 16 but in the last word
lit_last         in    1       clk       last literal word of the block
seq_valid        in    1       clk       sequence word offered
seq_ready        out   1       clk       sequence word taken when both are high
seq_data         in    64      clk       sequence or descriptor word
seq_last         in    1       clk       descriptor word, ends the block
mf_valid         out   1       clk       one-cycle sideband word for the last block
mf_raw           out   1       clk       1 declines the block
mf_depth         out   4       clk       search depth for the next block
out_valid        out   1       clk       output word offered
out_ready        in    1       clk       output word taken when both are high
out_data         out   128     clk       output bytes, byte k at [8k+7:8k]
out_bytes        out   5       clk       valid bytes, 16 but in the last word of a block
out_last         out   1       clk       last word of a Zstandard block
apb_psel         in    1       apb_pclk  APB3 select
apb_penable      in    1       apb_pclk  APB3 enable
apb_pwrite       in    1       apb_pclk  APB3 write
apb_paddr        in    12      apb_pclk  byte address
apb_pwdata       in    32      apb_pclk  write data
apb_prdata       out   32      apb_pclk  read data
apb_pready       out   1       apb_pclk  high but in reset (no wait states)
apb_pslverr      out   1       apb_pclk  unmapped address
scan_en          in    1                 scan shift enable
scan_mode        in    1                 scan mode, bypasses the reset synchronizers
scan_in          in    17                chain inputs, 16 in the clk domain and 1 in apb_pclk
scan_out         out   17                chain outputs
================ ===== ======= ========= ===================================================

The sequence and descriptor words are given in the specification's block protocol section. While
``out_valid`` is high, ``out_valid`` and the word hold until ``out_ready`` takes it. With
``out_ready`` high, the words of a block leave one a cycle, except that ``out_valid`` can be low
for one cycle where a section of the block (the tree description, the jump table, a Huffman stream
or raw literals) ends in a partial word. That happens at most six times a block, and a Raw_Block
leaves without a gap.

Registers
---------

All registers are 32 bits wide. Bits outside the listed fields read as zero, and writes to them are
ignored. An access to an unmapped address completes with ``apb_pslverr`` high, reads zero and
writes nothing.

====== ============== ======== ============ =================================================
Offset Name           Access   Reset        Fields
====== ============== ======== ============ =================================================
0x000  ID             RO       0x5A450100   block identification
0x004  CTRL           RW       0x0000000F   [0] huf_enable, [1] huf_repeat_enable,
                                            [2] fse_enable, [3] seq_repeat_enable
0x008  HUF_MIN        RW       0x00000040   [12:0] least literal count for Huffman literals
0x00C  DEPTH_THRESH   RW       0xF0C08040   ratio thresholds t0 [7:0] to t3 [31:24]
0x010  DEPTH_LEVEL    RW       0x000148CF   search depths d0 [3:0] to d4 [19:16]
0x014  STATUS         RO, W1C  0x00000000   [0] error (write 1 to clear), [1] copy pending,
                                            [15:8] ratio of the last priced block
0x018  BLOCKS         RO       0x00000000   [15:0] blocks emitted, [31:16] blocks declined
====== ============== ======== ============ =================================================

The search depth is ``d[k]``, where k is the number of thresholds that the ratio reaches or
exceeds. The configuration reaches the core by a copy. A write to CTRL, HUF_MIN, DEPTH_THRESH or
DEPTH_LEVEL, or a write of 1 to STATUS bit 0, starts a copy, and STATUS bit 1 is high until it ends
(some tens of core cycles). The cost estimator samples the configuration when a build starts, and
the input unit samples it when it sends a sideband word, so a block is never priced with a mix of
old and new settings. STATUS and BLOCKS are copies of core counters that are renewed whenever they
change, and after every release of either reset. After ``rst_n`` they show the core's reset values.
After ``apb_presetn`` they read zero but for STATUS bit 1, which is high, until the first copy has
reached the core and the core has sent its unchanged error bit, ratio and counts back.

Where requests meet
-------------------

=========================================== =================================================
Case                                        Outcome
=========================================== =================================================
Two literal bytes of one lane hit one       The second increment takes the first one's result
histogram word on consecutive cycles        from the bypass. Both are counted.
A lane's read and write meet on one address The read value is never used. The bypass supplies it.
Intake of block N+1 while block N builds    N+1 writes the other buffer set. Its intake starts
                                            only once the build of N has read and cleared the
                                            histogram lanes (64 cycles into the build).
Both buffer sets busy                       lit_ready and seq_ready stay low until the oldest
                                            block has left the encode stage (or its drain, when
                                            its literals leave raw from the literal buffer).
Tree description, four Huffman lanes and    One write a cycle, granted in round-robin order.
the sequence encoder write the output       Each writer has its own region, so the order of
buffer                                      grants is free and never changes the bytes.
APB write while a copy is pending           The write lands in the bank at once. Another copy
                                            starts when the pending one ends, so the core gets
                                            the latest bank. No write waits.
Status changes while a status copy runs     Another status copy follows. Reads show the last
                                            completed copy.
Write of 1 to STATUS bit 0 while a          The write takes effect when its copy reaches the
malformed block sets the error bit          core. An error that the core sets before then is
                                            cleared with it, and one that it sets in the same
                                            cycle or later stays.
Declined block and its resend               Nothing is emitted for the declined block, its
                                            buffers are freed and the resend is an ordinary
                                            block. Repeat tables are those of the last emitted
                                            block. The match finder restores its three repeat
                                            offsets to their values before the declined block,
                                            because the decoder never sees its sequences.
rst_n in mid-traffic                        Valid and ready outputs fall with rst_n. Every
                                            block in flight is dropped, an output block may end
                                            without out_last, and the next block starts a new
                                            frame with no repeat tables. The APB registers
                                            keep their values and reach the core again by a
                                            copy. lit_ready and seq_ready rise only once that
                                            copy has been taken, 69 to 103 cycles after release
                                            at the rated clocks with apb_presetn high (bench,
                                            run rtl-06), so every block after release uses the
                                            bank's settings.
                                            STATUS and BLOCKS show the reset values once the
                                            core has sent them.
apb_presetn in mid-traffic                  apb_pready falls with apb_presetn. Traffic goes on
                                            with the core's shadow registers. After release
                                            the bank holds its reset values, and a copy brings
                                            them to the core. An access in the first cycle
                                            after release completes, with ``apb_pready`` low
                                            for about three cycles.
apb_presetn during an APB transfer          You must assert apb_presetn only between APB
                                            transfers.
apb_presetn during a pending copy           The core takes the copy whole or not at all, so
                                            until the release it builds with its old settings
                                            or the written ones, never with reset values or a
                                            mix. The copy after the release brings the reset
                                            values.
=========================================== =================================================
