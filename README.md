# Kilkee-ZENC

Kilkee-ZENC is a level-adaptive Zstandard block encoder, the entropy back end of one compression
engine in an SSD controller. It takes the literals and sequences of a block from the match finder,
prices every literal and sequence mode, builds the Huffman and FSE tables and sends the finished
Zstandard block on a 128-bit stream. It is hardened as one flat block on ASAP7 with a restricted cell
list at 800 MHz, with 13 SRAM macros, in a die of 265.842 x 190.620 um.

![routed layout of closure pass 9: the 13 macros, the M9 straps and the routing](runs/finish-12.png)

The picture is the final layout of closure pass 9 (run finish-12), drawn from the ECO's GDS by
`make route_image`.

## Status

**The current design is signed off.** Closure pass 9's layout of the current RTL passed the sign-off
command in every mode and the project's own checks: `make signoff SIGNOFF_FLAGS=--record` at commit
835f265 gave SIGNOFF PASS with 28 checks passed (signoff-15), and `signoff run --release` on the same
layout gave SIGNOFF PASS with the release bars (signoff-16). The floorplan check passes all 100 of
its items on that layout, the four-state reset check, the cell check and the scan shift through all
17 chains pass beside it. `runs/closure-09.rst` is the record of the pass, and `runs/closure-08.rst`
and `runs/closure-07.rst` of the two before it.

Release 1.3 (tag `v1.3`) is this layout. Its RTL mends a fault of every earlier release (commit
8332a7c, `runs/rtl-07.rst`): two writes of 1 to STATUS bit 0 while a copy was pending put the clear
toggle back, so the error was never cleared. A write of 1 now sets a flag that the next copy carries
as one clear. It also carries release 1.2's four mends of release 1.1's RTL (commit ed56253,
`runs/rtl-06.rst`). The mend reached the layout by new runs of the flow (synthesis onward in pass 7,
the clock tree onward in pass 8, detailed routing onward in pass 9), not by an ECO of an older
layout, so no ECO script or patch stands for it.

How the layout was built: the flow runs stage by stage under `build/flow` (synth-10 to grt-16 for
the stages through global routing, kept by their stamps since passes 7 and 8). The route stage's
hook (`flow/scripts/drt_pre.tcl`) repairs slew at 35% of the limit on the global route, because on pass 8's
layout the detailed route added 41% to one net's slew (slewprobe-01, grtrepair-01), and then buffers short hold branches; detailed
routing ends with no violation (route-15). The ECO on the extraction then mends hold by ten swaps
for slower twins of the same outline and setup by six swaps for faster twins, so that no cell moves
and no wire changes (eco-18, eco_setup-08).

The releases before it:

- Release 1.2 (tag `v1.2` at commit ab46924, signoff-12 and signoff-13) is not signed off: the
  sign-off command passed on its layout, but the floorplan check failed its `lit_buf1` pin-side
  item. Its RTL has the STATUS fault above.
- Release 1.1 (tag `v1.1` at commit 0c0d0a2, signoff-09) is signed off, and its RTL has the STATUS
  fault and the four faults that release 1.2 mended.
- Release 1.0 (tag `v1.0` at commit 97817b2, signoff-05) is not signed off.

What stays open, each written down with its reason:

- The ECO's detailed route of the whole block, which it needs whenever it adds a cell, has not
  converged on this block: it stopped on DRT-1231 at pins of nets that it did not touch (eco-02,
  eco-15, eco-16) or was stopped unconverged (eco-08). Of the closing layouts of passes 4 to 9, only
  pass 8's needed a new cell in the ECO (one slew buffer). A later change whose ECO adds a cell has no working route in the ECO.
- The route stage's hold hook left `u_huf_build.count_store[1655]`'s D pin at -0.1 ps at FF on the
  estimates, with no pin of its hold path over 30 ps of setup (route-15); the extraction put it
  above the ECO's 3 ps margin, and sign-off's worst hold is +3.5 ps at FF elsewhere.
- The `seq_buf1` pin-side item of the floorplan check stays open on the placed database that CI
  checks (2,904 cells west of 5,073, nearly all on the clock net before the tree); it passes on
  the final layout (115 west, 162 east).
- In the ECO session that swaps cells, the extractor leaves out the nets on those cells (eco-09);
  the ECO therefore keeps the finished layout's extraction when it changes no wire.
- Mutants 92, 94, 98 and 106 survive with their written reasons in `doc/design_review.rst`, and
  design-review row D5 stays open.

## Targets and results

Every figure below comes from closure pass 9's layout, signed off: the closing run signoff-15
(`make signoff SIGNOFF_FLAGS=--record` at commit 835f265, with the ECO eco-18, the setup ECO
eco_setup-08 and the project's own checks beside `signoff run`), the release run signoff-16, and
the stages before them (synth-10 to route-15 and finish-12). The runs are in `runs/runs.csv`, with
records in `runs/closure-09.rst`, `runs/closure-08.rst`, `runs/closure-07.rst` and
`runs/rtl-07.rst`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Function | exact Zstandard blocks | 12 of 12 bench runs pass, byte for byte against the model, with each build's length equal to the cycle model's (bench check, 16 of 16 items); the final netlist passes the same runs in gate-level simulation (24 of 24 items); the two-lane case passes on a copy of the RTL at `HUF_LANES` = 2 | signoff-15, rtl-07 |
| Block interval at four lanes | at most 2,048 cycles | 826 cycles (text with matches), 1,826 paced at the delivery bound | bench of signoff-15 |
| Build stage | at most 1,000 cycles | 645 cycles at worst by the exact cycle model, which the bench holds each build to | `model/zenc_cycles.py`, bench of signoff-15 |
| Cells | about 50,000 (at most 100,000 by the limits) | 110,185 synthesized (101,798 logic cells, buffers and ties aside, against the limits' 150,000); 127,841 on the final layout, with the route stage's 377 slew and 33 hold buffers | synth-10, route-15, signoff-15 |
| SLVT share | at most 25% | 6.3% of logic cells (8,054 of 127,841) | `scripts/check_cells.tcl` in signoff-15 |
| Die outline | 50,600 to 50,700 um2 at 1.38 to 1.42 | 50,674.8 um2, 265.842 x 190.620 um (1.395), fixed at RTL freeze | signoff-15 |
| Core clock, SS 0.63 V 100 C | 800 MHz | met in every mode at every corner on extraction; worst setup slack +6.3 ps (`func`, SS), after six setup swaps (-10.9 ps before them) | eco_setup-08, signoff-15 |
| Reset to `apb_pready` | within one APB period | met in every mode under its 10 ns bound | signoff-15 |
| Hold, SS and FF | no negative slack | met in every mode at every corner, on extraction; worst +3.5 ps at FF, after the ECO's ten same-footprint swaps (-1.5 ps before them) | eco-18, signoff-15 |
| Slew, capacitance | within Liberty's limits | no pin over either limit at any corner (19 of 19 items); worst slew 240.6 ps at SS against 320 | signoff-15 |
| Clock slew at TT | at most 60 ps | 51.5 ps at `u_huf_build.count_store[809]`; 0 of 23,665 clock pins over | signoff-15 |
| Port buffers | a buffer at every port | passes | signoff-15 |
| Routing | M2 to M7, no overflow, no DRC | global route without overflow (21.84% of the resource); detailed routing ends with no violation; sign-off's `routing` check passes (0 opens, 0 shorts, 0 violations) | grt-16, route-15, signoff-15 |
| DRC | no marker beyond a stock block's | none beyond a stock block's (0 markers of the deck's 258 rules beyond them; 3 of 3 items) | signoff-15 |
| LVS (metal traced to cell pins; the kit has no deck) | no difference | passes (7 of 7 items) | signoff-15 |
| Static IR drop | at most 3% per rail | 1.75% (VDD) and 1.66% (VSS) at the workload's 80.2 mW | signoff-15 |
| Netlist against RTL | equal | `rtl` check passes (7 of 7 items: 177 of 177 outputs and 23,760 of 23,797 registers proved equal, 37 compare points resting on 20,000 random cycles, 0 differences in 64 random runs) | signoff-15 |
| Cells outside the approved list | none in the routed database | none, and no SLVT cell on any of the 2,384 clock nets | `scripts/check_cells.tcl` in signoff-15 |
| Port registers | within 62.5 ps of the mean clock arrival | 43.0 ps at SS, 38.0 ps at TT and 36.7 ps at FF (0 of 579 over) | signoff-15 |
| Scan | 17 chains, every chain shifts | 9 x 1,464, 7 x 1,465 and 1 x 230 flops; 5,596 bits shifted through all 17 chains with their port buffers | `scripts/check_scan.sh` in signoff-15 |
| Mutants | 85% of 30 and 70% of 20 | 30 of 30 and 16 of 20 caught (2 of 2 items); survivors 92, 94, 98 and 106 keep their written reasons | signoff-15 |
| Coverage | 90% of lines and branches | 99.3% of lines and 98.3% of branches (3 of 3 items) | signoff-15 |
| Floorplan targets | utilization, aspect, pins, keep-outs, layers, chains | 100 of 100 items pass on the final layout; utilization 56.86% against the band of 51 to 58%; the `lit_buf1` pin-side item passes (7 cells west, 325 east) | `scripts/check_floorplan.tcl` in signoff-15 |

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
| `make signoff` | everything from a clean checkout to GDS and the ECO (run again, at most twice, while it names nets that it must route again), then the project's own checks on the routed database and `signoff run` in every mode (`SIGNOFF_FLAGS=--record` records the closing run's figures in `runs/signoff.csv`); the project's own checks run beside the sign-off command; it runs outside CI. On this machine the stages from synthesis through the finished layout took 3 h 36 min (synth-10 to finish-10, 10:52 to 14:28), 19 min of it in two starts of the route stage that were stopped, the first in its first detailed-routing pass and the second in the hold hook, with a 46.9 GB peak in detailed routing of the 47 GB machine (route-12); closure pass 8's stages from the clock tree through the finished layout took 2 h 18 min (cts-18 to finish-11, 17:24 to 19:42), and each start of its ECO's whole-block detailed route about an hour at up to 44 GB, so that nothing may run beside it (eco-14); closure pass 9's route stage took 1 h 24 min at a 42.3 GB peak (route-15), its finish, ECO and setup ECO 28 min (finish-12 to eco_setup-08, 02:21 to 02:49) and the closing run after them 33 min (signoff-15); release 1.0's run from a clean clone took 7 h 31 min on an earlier machine (release-01) |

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
| Data-pin slew at one corner on an extraction or a global route, the count of input pins over 200 to 300 ps, and what a slew repair at a given margin adds and resizes (a probe that prints figures; it judges nothing) | `scripts/slew_probe.tcl` | a database that does not exist (it stops with an error) |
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
