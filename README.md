# Kilkee-ZENC

Kilkee-ZENC is a level-adaptive Zstandard block encoder, the entropy back end of one compression
engine in an SSD controller. It takes the literals and sequences of a block from the match finder,
prices every literal and sequence mode, builds the Huffman and FSE tables and sends the finished
Zstandard block on a 128-bit stream. It is hardened as one flat block on ASAP7 with a restricted cell
list at 800 MHz, with 13 SRAM macros, in a die of 265.842 x 190.620 um.

![routed layout of closure pass 7: the 13 macros, the M9 straps and the routing](runs/finish-10.png)

The picture is the routed layout of closure pass 7 (run finish-10), drawn from the ECO's GDS by
`make route_image`. Closure pass 8's layout (finish-11) has not been through the ECO, and no
picture of it was drawn.

## Status

**The current design is not signed off.** Closure pass 8 built the clock tree and everything after
it again on closure pass 7's placement (cts-18 to finish-11, `runs/closure-08.rst`), to mend the
three misses of pass 7's closing run. Its closing run, `make signoff SIGNOFF_FLAGS=--record` at
commit cef53d2, did not reach the sign-off command: the ECO ahead of it routes the whole block again
once it adds a cell (here one slew buffer), and its detailed route stopped twice on DRT-1231 (a pin without an access
point), which `make signoff` answers by naming the net and running the ECO again, and once on the
machine's memory, when a CI dry run was started beside it (eco-14 to eco-16). Each start takes
about an hour at 43 to 44 GB of the machine's 47. A fourth start (eco-17) was stopped unfinished
at the end of the session.

What pass 8 reached before the ECO, on the flow's estimates:

- The clock tree stage balanced the gated subtrees against the mean of all flops and hung the
  memories behind tap buffers (below). The port registers read -44.2 to +39.4 ps from their mean,
  which lies within 1 ps of the mean of all flops (cts-18; limit 62.5 ps on the extraction).
- The route stage's hold hook needed 1 buffer (pass 7: 3,364), and the layout has 127,432 cells
  (141,296) and 18,624.6 um2 of cells besides taps and macros (19,634.0): with the taps and
  macros, 56.8% of the core against the floorplan check's 58% (route-13; the check itself has not
  run on this layout).
- The ECO's first start read the extraction at -17.6 ps of setup at SS, which the setup ECO's
  swaps mended on pass 7's layout (-11.5 ps there), and +0.2 ps of hold at FF before its eight
  swaps for slower twins (+3.3 ps after them, with no hold buffer).

The closing run of the layout before it, signoff-14 on closure pass 7's layout, gave SIGNOFF FAIL:
port skew at SS (70.7 ps at `g_lane[2].u_lane.g_half[5].half_word[3]` against 62.5 ps) and clock
slew at TT (61.3 ps at `u_huf_build.count_store[158]` against 60 ps, 12 of 23,665 clock pins),
with the floorplan check's utilization failed beside it (58.79% against 58%). Every other check
passed there. `runs/closure-07.rst` is the record of that pass.

The current RTL mends a fault of every earlier release (commit 8332a7c, `runs/rtl-07.rst`): two
writes of 1 to STATUS bit 0 while a copy was pending put the clear toggle back, so the error was
never cleared. A write of 1 now sets a flag that the next copy carries as one clear. It also
carries release 1.2's four mends of release 1.1's RTL (commit ed56253, `runs/rtl-06.rst`). The
mend reaches the layout by new runs of the flow (synthesis onward in pass 7, the clock tree onward
in pass 8), not by an ECO of an older layout, so no ECO script or patch stands for it.

The releases before it:

- Release 1.2 (tag `v1.2` at commit ab46924, signoff-12 and signoff-13) is not signed off: the
  sign-off command passed on its layout, but the floorplan check failed its `lit_buf1` pin-side
  item (224 of the cells on the macro's pins west of its east-facing pins, 160 east). Its RTL has
  the STATUS fault above.
- Release 1.1 (tag `v1.1` at commit 0c0d0a2, signoff-09) is signed off, and its RTL has the STATUS
  fault and the four faults that release 1.2 mended.
- Release 1.0 (tag `v1.0` at commit 97817b2, signoff-05) is not signed off.

What closure pass 8 changed in the flow (commits 493a15e and 1c8b897):

- Memory taps: each memory's clock buffer hangs behind a tap buffer beside the tree buffer two
  levels above the nearest leaf. Before, the wire to the macro loaded a register-tree net:
  `clkbuf_3_7_0_clk_regs` took 86.6 ps where it took 35.0 without it, and `u_cost.u_fse.e1_count`
  behind it cost pass 7 its 3,364 hold buffers.
- Gated-subtree balancing (`flow/scripts/clock_eco.tcl`): gates whose own flops read more than
  50 ps before the mean of all flops get buffers in front (`u_input`'s copy gate read -110 ps);
  gates more than 50 ps late are fed from higher in the tree (the lane half-word gates, one of
  whose flops failed the port skew).
- A leaf of flops still reaching more than 35 um after its driver's move is split in two (the leaf
  that failed the clock slew reached 47.5 um).
- The hold margin on estimates is 12 ps in place of 15 for the tree, global-route and route
  stages, and the memories' hold uncertainty 48 ps in place of 45, so that they keep 50 ps. At 15
  the final layout of pass 7 carried 29,489 hold buffers, 4.33% of the core (areaprobe-01).

What closure pass 7 changed in the flow:

- A hook after the resize step (`flow/scripts/resize_post.tcl`) moves each buffer that a macro's
  pin net hangs behind the macro, and that drives another macro's pin, in front of the macro's
  pins. `lit_buf1`'s item read 7 cells west and 362 east on pass 7's final layout.
- The hold hook ahead of detailed routing (`flow/scripts/drt_pre.tcl`) takes up to 1,000 paths an
  endpoint and runs up to 40 rounds, with two buffers on a branch more than 30 ps under its margin.

What stays open, each written down with its reason:

- Sign-off of closure pass 8's layout: `make signoff SIGNOFF_FLAGS=--record` must run to its end,
  alone on the machine. Its ECO routes the whole block again because its slew repair on the
  extraction found one slew violation and put in one buffer (`wire21631`, which its legalization
  then moved 0.2 um) on `run_lit_count[2]`, which an `INVx1` SLVT drives to four loads and, far
  off, `u_out.lit_count_q[2]`; the corner and the slew were not read. With that slew mended before the
  ECO, its swaps alone change no wire.
- The port-clock steps of the tree stage and the ECO measure against the mean of the 579 port
  registers, sign-off against the mean of all 23,433 flops of `clk`. On pass 8's tree the two
  means lie within 1 ps of each other on the flow's estimates (cts-18); on the extraction they
  have not been compared.
- The ECO's detailed route of the whole block stops on DRT-1231 on nets that it did not touch
  (scan-enable nets and their neighbours); `make signoff` names them and starts again, at most
  three times.
- The `seq_buf1` pin-side item of the floorplan check stays open on the placed database that CI
  checks (2,904 cells west of 5,073, nearly all on the clock net before the tree); it passed on
  pass 7's final layout (111 west, 166 east).
- The ECO's detailed router has not converged on this block when the ECO adds buffers (eco-08),
  and in the session that swaps cells the extractor leaves out the nets on those cells (eco-09).
- Mutants 92, 94, 98 and 106 survive with their written reasons in `doc/design_review.rst`, and
  design-review row D5 stays open.
- `signoff run --release` has not been run on a layout of the current RTL.

## Targets and results

Every figure below comes from closure pass 7's layout, the last layout of the current RTL that the
sign-off command read, which is not signed off: the closing run signoff-14 (`make signoff SIGNOFF_FLAGS=--record` at commit eff94fe,
with the ECO eco-13, the setup ECO eco_setup-07 and the project's own checks beside `signoff run`),
and the stages before it, synth-10 to finish-10. The runs are in `runs/runs.csv`, with records in
`runs/closure-07.rst` and `runs/rtl-07.rst`. Misses are in bold.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Function | exact Zstandard blocks | 12 of 12 bench runs pass, byte for byte against the model, with each build's length equal to the cycle model's (bench check, 16 of 16 items); the final netlist passes the same runs in gate-level simulation (24 of 24 items); the two-lane case passes on a copy of the RTL at `HUF_LANES` = 2 | signoff-14, rtl-07 |
| Block interval at four lanes | at most 2,048 cycles | 826 cycles (text with matches), 1,826 paced at the delivery bound | bench of signoff-14 |
| Build stage | at most 1,000 cycles | 645 cycles at worst by the exact cycle model, which the bench holds each build to | `model/zenc_cycles.py`, bench of signoff-14 |
| Cells | about 50,000 (at most 100,000 by the limits) | 110,198 synthesized; 141,296 on the final layout, 3,364 of them hold buffers of the route stage | synth-10, route-12, signoff-14 |
| SLVT share | at most 25% | 5.7% of logic cells (8,060 of 141,296) | `scripts/check_cells.tcl` in signoff-14 |
| Die outline | 50,600 to 50,700 um2 at 1.38 to 1.42 | 50,674.8 um2, 265.842 x 190.620 um (1.395), fixed at RTL freeze | signoff-14 |
| Core clock, SS 0.63 V 100 C | 800 MHz | met in every mode at every corner on extraction; worst setup slack +5.7 ps (`func`, SS), after three setup swaps (-11.5 ps before them) | eco_setup-07, signoff-14 |
| Reset to `apb_pready` | within one APB period | met in every mode under its 10 ns bound | signoff-14 |
| Hold, SS and FF | no negative slack | met in every mode at every corner, on extraction; worst +3.4 ps, after the ECO's four same-footprint swaps (-1.7 ps before them) | eco-13, signoff-14 |
| Slew, capacitance | within Liberty's limits | no pin over either limit at any corner (19 of 19 items) | signoff-14 |
| Clock slew at TT | at most 60 ps | **61.3 ps at `u_huf_build.count_store[158]`; 12 of 23,665 clock pins over** | signoff-14 |
| Port buffers | a buffer at every port | passes | signoff-14 |
| Routing | M2 to M7, no overflow, no DRC | global route without overflow (22.17% of the resource); detailed routing ends with no violation; sign-off's `routing` check passes (0 opens, 0 shorts, 0 violations) | grt-15, route-12, signoff-14 |
| DRC | no marker beyond a stock block's | none beyond a stock block's (108 of 540 windows, the deck's sample) | signoff-14 |
| LVS (metal traced to cell pins; the kit has no deck) | no difference | passes (7 of 7 items) | signoff-14 |
| Static IR drop | at most 3% per rail | 1.75% (VDD) and 1.66% (VSS) at the workload's 80.2 mW | signoff-14 |
| Netlist against RTL | equal | `rtl` check passes (7 of 7 items: 177 of 177 outputs and 23,760 of 23,797 registers proved equal, 37 compare points resting on 20,000 random cycles, 0 differences in 64 random runs) | signoff-14 |
| Cells outside the approved list | none in the routed database | none, and no SLVT cell on any of the 2,417 clock nets | `scripts/check_cells.tcl` in signoff-14 |
| Port registers | within 62.5 ps of the mean clock arrival | **70.7 ps at SS** (`g_lane[2].u_lane.g_half[5].half_word[3]`, 1 of 579 over); 48.5 ps at TT and 40.2 ps at FF | signoff-14 |
| Scan | 17 chains, every chain shifts | 9 x 1,464, 7 x 1,465 and 1 x 230 flops; 5,596 bits shifted through all 17 chains with their port buffers | `scripts/check_scan.sh` in signoff-14 |
| Mutants | 85% of 30 and 70% of 20 | 30 of 30 and 16 of 20 caught (2 of 2 items); survivors 92, 94, 98 and 106 keep their written reasons | signoff-14 |
| Coverage | 90% of lines and branches | 99.3% of lines and 98.3% of branches (3 of 3 items) | signoff-14 |
| Floorplan targets | utilization, aspect, pins, keep-outs, layers, chains | **99 of 100** items pass on the final layout; **utilization 58.79%** against the band of 51 to 58%; the `lit_buf1` pin-side item passes (7 cells west, 362 east) | `scripts/check_floorplan.tcl` in signoff-14 |

## Using it

You need the tools of this machine: `signoff` (the project's sign-off command, which the project
needs and does not contain), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and `zstd`. `build/` holds every result and is
never committed.

| Command | What it does |
|---|---|
| `make test` | model round trip through `zstd -d`, case check, cell-list checks, the four-state reset check, the lane-count check, the latency check on a stalling lane, the bench at two Huffman lanes (`lanes_two`, which sign-off's bench does not build), and the bench with mutants through `signoff` |
| `make coverage` | line and branch coverage of the bench through `signoff` |
| `make ci` | the test command of continuous integration: `make test`, coverage, then synthesis, floorplan and placement, the floorplan check and `signoff run --early` on the placed database (`.ci/run` runs its stages one by one and counts them) |
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow under `build/flow`, stage by stage; a stage runs again only when its inputs' contents change; `FLOW_RUN=NAME` keeps a run of its own |
| `make eco` | the ECO on the finished layout's extraction: slew and load repair; hold judged in each mode of sign-off and mended first by swapping cells on the failing path for their slower twins of the same outline (no cell moves, no wire changes), then by hold buffers only where hold still misses, rerouted where a net changes; LVT clock cells as a guard and port-register clock branches; then the setup ECO, which applies those swaps and swaps cells on paths under 5 ps of setup for their faster twins of the same footprint; written as a layout of its own (`base_eco`) |
| `make views` | the hand-off views of the final layout under `build/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and each mode's SDC |
| `make rtl_replay` | the RTL and the synthesized netlist in lock step over the bench's runs |
| `make signoff` | everything from a clean checkout to GDS and the ECO (run again, at most twice, while it names nets that it must route again), then the project's own checks on the routed database and `signoff run` in every mode (`SIGNOFF_FLAGS=--record` records the closing run's figures in `runs/signoff.csv`); the project's own checks run beside the sign-off command; it runs outside CI. On this machine the stages from synthesis through the finished layout took 3 h 36 min (synth-10 to finish-10, 10:52 to 14:28), 19 min of it in two starts of the route stage that were stopped, the first in its first detailed-routing pass and the second in the hold hook, with a 46.9 GB peak in detailed routing of the 47 GB machine (route-12); closure pass 8's stages from the clock tree through the finished layout took 2 h 18 min (cts-18 to finish-11, 17:24 to 19:42), and each start of its ECO's whole-block detailed route about an hour at up to 44 GB, so that nothing may run beside it (eco-14); the closing run after them, with the ECO, took 1 h 2 min (signoff-14); release 1.0's run from a clean clone took 7 h 31 min on an earlier machine (release-01) |

## Own checks

The sign-off command does not measure these targets, or, for the last row, misjudged them at
release 1.0, so the project's own scripts do; each of the first four stands as a row in
`signoff/pending`.

| Check | Script | Seen to fail on |
|---|---|---|
| Scan shift through all 17 chains | `scripts/check_scan.sh` | `SCAN_SKEW=1`, which expects every chain one flop longer |
| No unknown control output after reset (Icarus, four-state), over 11 blocks of every literal and sequence table mode compared with the model, on the RTL and on its Yosys netlist of muxes and flops, in which an unknown condition reaches the outputs | `scripts/check_xprop.sh` | `tests/faults/xprop_unreset.patch` (both forms) |
| Approved cells, SLVT share and LVT clock cells on the routed database | `scripts/check_cells.tcl` | `tests/cases/cells_bad.def` |
| Floorplan targets: utilization, aspect 1.4:1, pin sides and order, macro orientation, routing layers, power on M8 and M9 only, scan chains | `scripts/check_floorplan.tcl` | `tests/faults/floorplan_fault.tcl` (a moved macro, a moved pin, a broken chain, a signal wire on M8) |
| `HUF_LANES` only 2 or 4 | `scripts/check_lanes.sh` | `tests/cases/huf_lanes_three.patch` |
| Latency of lone Huffman blocks | bench `modes` | `tests/faults/lane_stall.patch` |
| Supply shapes within the deck's width limits on M4 to M7 | `flow/scripts/pdn_check.tcl` | the grid of place-11 (7,172 shapes too wide) |
| Port registers' clock arrivals on extraction against the flow's estimates (a probe that prints figures; it judges nothing) | `scripts/clock_probe.tcl` | a parasitics file that does not exist (it stops with an error) |
| The clock-tree stage's early-port-register step on a clock-tree database, with the limit and target given (a probe that prints figures; it judges nothing) | `scripts/early_port_probe.tcl` | a database that does not exist (it stops with an error) |
| Clock slew by clock net on the clock-tree stage's estimates against an extraction, with each net's furthest flop (a probe that prints figures; it judges nothing) | `scripts/clock_slew_probe.tcl` | a corner that has no library (it stops with an error) |
| Hold slack at FF of every register's D and SI pin on global-route estimates or on an extraction (a probe that prints figures; it judges nothing) | `scripts/hold_probe.tcl` | a database that does not exist (it stops with an error) |
| The clock-tree stage's tree and completion steps without timing repair on a placed database, by clock gate, with the port registers against the mean of all flops, and the hold histogram of such a tree at one corner (a probe that prints figures; it judges nothing) | `scripts/tree_probe.tcl` | a database that does not exist (it stops with an error) |
| Cell area by kind (macros, fill, taps, decap, hold buffers, clock tree, other) as a share of the core (a probe that prints figures; it judges nothing) | `scripts/area_probe.tcl` | a database that does not exist (it stops with an error) |
| RTL and netlist equal, in place of the `rtl` check while that was a `tool:` row (release 1.0; the check passes on pass 2's layouts, rtl-05 and signoff-06) | `scripts/rtl_replay.sh` | a netlist copy with one flop's D input tied low; the final netlist as OpenROAD writes it, whose instances its reader cannot parse (replay-02) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the four-state reset bench, the lock-step replay wrapper and the project's SRAM models |
| `model/` | reference model, cycle model and generators |
| `tests/` | model tests, the bench's cases and the failing inputs of the project's checks |
| `flow/` | constraints by mode, flow settings and Tcl hooks by stage |
| `scripts/` | cell-list script and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, records and layout pictures |
