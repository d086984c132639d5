# Kilkee-ZENC

Kilkee-ZENC is a level-adaptive Zstandard block encoder, the entropy back end of one compression
engine in an SSD controller. It takes the literals and sequences of a block from the match finder,
prices every literal and sequence mode, builds the Huffman and FSE tables and sends the finished
Zstandard block on a 128-bit stream. It is hardened as one flat block on ASAP7 with a restricted cell
list at 800 MHz, with 13 SRAM macros, in a die of 265.842 x 190.620 um.

![placed layout of release 1.1: the 13 macros with their halos, the M9 straps and the cell density](runs/place-19.png)

The picture is the placement of release 1.1 (run place-19, commit 4f5c0cd's flow), drawn as
`make place_image` draws it: the macros in blue with their halos, the M9 power straps in red, and
the standard cells as grey density. `runs/finish-07.png` is the routed layout of the same pass.

## Status

**Release 1.1 is signed off: `SIGNOFF PASS kilkee_zenc: 28 passed`** (run signoff-09). Release
1.1 is the final layout of `make signoff SIGNOFF_FLAGS=--record` at commit 0c0d0a2, which ran the
ECO, the setup ECO, the project's own checks and `signoff run` in every mode (`func`, `shift`,
`capture`) at every corner, and recorded its figures in `runs/signoff.csv`
(`runs/signoff-09.rst`). The stages before the ECO ran in the same checkout from an empty build
folder, as closure pass 4 (`runs/closure-04.rst`: synth-08 to finish-07, `make finish` on commit
4f5c0cd's flow, whose content for those stages 0c0d0a2 keeps); the closing run reused them by
content. No run took the release commit from a clean clone through every stage in one
`make signoff`.

The release bars pass too: `signoff run --release` on the same layout gave `SIGNOFF PASS
kilkee_zenc: 29 passed`, its record check comparing 20 figures with the closing run's (signoff-10).

How it closed:

- Port skew, the last miss of pass 3, was fixed in the clock-tree stage: a new port branch takes
  its leaf buffer's master and each tap is judged with 30 ps of lateness
  (`PORT_BRANCH_LATENESS`). The 579 port registers of `clk` lie within 48.9 ps of their mean at
  SS (limit 62.5).
- The finished layout before the ECO (finish-07) missed sign-off by 0.5 ps of setup at SS at one
  write-data pin of the output-buffer memory and by 0.9 and 0.1 ps of hold at FF at two scan
  inputs (signoff-08). The ECO now judges hold in each mode of sign-off, and mends it by swapping
  cells on the failing path for their slower twins of the same outline and pin shapes before it
  adds any buffer: five swaps (three port buffers and two launching registers, LVT to RVT) and no
  buffer, so no cell moved and no wire changed (eco-10). The setup ECO swapped two `OA211x2` cells
  for faster twins (eco_setup-04). Worst setup is then +14.6 ps and worst hold +3.6 ps.

What stays open, each written down with its reason:

- The ECO's detailed router has not converged on this block when the ECO adds buffers: on pass 3
  its first pass found about 1,200 M1 and M2 spacing violations over the whole block (eco-08), with
  the cause not found. Release 1.1 needed no buffer, so no ECO route ran.
- In the session that swaps cells, the extractor leaves out the nets on the swapped cells (eco-09);
  the ECO therefore keeps the finished extraction when no cell moved, and a fresh session extracts
  the written layout. An ECO that adds buffers after swaps would extract in that session and miss
  those nets in its own report; sign-off extracts on its own.
- The `seq_buf1` pin-side item of the floorplan check is open on the placed database that CI
  checks (2,907 cells west of 5,051) and passes on the final layout (134 west, 145 east).
- Mutants 92, 94, 98 and 106 survive with their written reasons in `doc/design_review.rst`, and
  design-review row D5 stays open.

**Release 1.0** (tag `v1.0`, run signoff-05, commit 97817b2 on release-01's stages) was not signed
off: `SIGNOFF OPEN kilkee_zenc (not signed off): 27 passed; open: rtl`, with the `rtl` check open as
a `tool:` row (it paired registers that synthesis merged or recoded with the wrong RTL partners;
it passed on every later layout that sign-off judged: rtl-05 and signoff-06 to signoff-09) and the `seq_buf1` pin item
open. Tag `v1.1` marks release 1.1.

## Targets and results

Every figure below comes from release 1.1's runs: the closing run signoff-09 (`make signoff
SIGNOFF_FLAGS=--record` at commit 0c0d0a2, with the ECO eco-10, the setup ECO eco_setup-04 and the
project's own checks beside `signoff run`), and the stages before it, synth-08 to finish-07. The
runs are in `runs/runs.csv`, with records in `runs/closure-04.rst` and `runs/signoff-09.rst`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Function | exact Zstandard blocks | 11 of 11 bench runs pass, byte for byte against the model, with each build's length equal to the cycle model's (bench check, 15 of 15 items); the final netlist passes the same runs in gate-level simulation (22 of 22 items) | signoff-09 |
| Block interval at four lanes | at most 2,048 cycles | 826 cycles (text with matches), 1,826 paced at the delivery bound | bench of signoff-09 |
| Build stage | at most 1,000 cycles | 645 cycles at worst by the exact cycle model, which the bench holds each build to | `model/zenc_cycles.py`, bench of signoff-09 |
| Cells | about 50,000 (at most 100,000 by the limits) | 110,616 synthesized; 134,118 on the final layout | synth-08, signoff-09 |
| SLVT share | at most 25% | 6.8% of logic cells (9,055 of 134,118) | `scripts/check_cells.tcl` in signoff-09 |
| Die outline | 50,600 to 50,700 um2 at 1.38 to 1.42 | 50,674.8 um2, 265.842 x 190.620 um (1.395), fixed at RTL freeze | signoff-09 |
| Core clock, SS 0.63 V 100 C | 800 MHz | met in every mode at every corner on extraction; worst setup slack +14.6 ps (`func`, SS), after the setup ECO's two same-footprint swaps (-0.5 ps before them, signoff-08) | eco_setup-04, signoff-09 |
| Reset to `apb_pready` | within one APB period | met in every mode under its 10 ns bound | signoff-09 |
| Hold, SS and FF | no negative slack | met in every mode at every corner, on extraction; worst +3.6 ps (`func`, FF), after the ECO's five same-footprint swaps (-0.9 ps before them, signoff-08) | eco-10, signoff-09 |
| Slew, capacitance | within Liberty's limits | no pin over either limit at any corner (19 of 19 items) | signoff-09 |
| Clock slew at TT | at most 60 ps | 47.8 ps at most | signoff-09 |
| Port buffers | a buffer at every port | passes; all 34 scan ports buffered in stitching | signoff-09 |
| Routing | M2 to M7, no overflow, no DRC | global route without overflow (21.92% of the resource); detailed routing ends with no violation; sign-off's `routing` check passes (0 opens, 0 shorts, 0 violations) | grt-12, route-09, signoff-09 |
| DRC | no marker beyond a stock block's | none beyond a stock block's (108 of 540 windows, the deck's sample) | signoff-09 |
| LVS (metal traced to cell pins; the kit has no deck) | no difference | passes (7 of 7 items) | signoff-09 |
| Static IR drop | at most 3% per rail | 1.75% (VDD) and 1.66% (VSS) at the workload's 80.1 mW | signoff-09 |
| Netlist against RTL | equal | `rtl` check passes (7 of 7 items: 177 of 177 outputs and 23,751 of 23,793 registers proved equal, 42 compare points resting on 20,000 random cycles, 0 differences in 64 random runs) | signoff-09 |
| Cells outside the approved list | none in the routed database | none, and no SLVT cell on any of the 2,267 clock nets | `scripts/check_cells.tcl` in signoff-09 |
| Port registers | within 62.5 ps of the mean clock arrival | 48.9 ps at SS, 32.7 ps at TT, 32.3 ps at FF | signoff-09 |
| Scan | 17 chains, every chain shifts | 11 x 1,464, 5 x 1,465 and 1 x 228 flops; 5,600 bits shifted through all 17 chains with their port buffers | place-19, `scripts/check_scan.sh` in signoff-09 |
| Mutants | 85% of 30 and 70% of 20 | 30 of 30 and 16 of 20 caught (2 of 2 items); survivors 92, 94, 98 and 106 keep their written reasons | signoff-09 |
| Coverage | 90% of lines and branches | 99.3% of lines and 98.2% of branches (3 of 3 items) | signoff-09 |
| Floorplan targets | utilization, aspect, pins, keep-outs, layers, chains | all 100 items pass on the final layout | `scripts/check_floorplan.tcl` in signoff-09 |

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
| `make signoff` | everything from a clean checkout to GDS and the ECO (run again, at most twice, while it names nets that it must route again), then the project's own checks on the routed database and `signoff run` in every mode (`SIGNOFF_FLAGS=--record` records the closing run's figures in `runs/signoff.csv`); the project's own checks run beside the sign-off command; it runs outside CI. On this machine the stages through the finished layout took 2 h 41 min from an empty build folder at a 41.5 GB peak in detailed routing (synth-08 to finish-07), and the closing run with those stages kept 41 min (signoff-09); release 1.0's run from a clean clone took 7 h 31 min on an earlier machine (release-01) |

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
| Clock slew by clock net on the clock-tree stage's estimates against an extraction, with each net's furthest flop (a probe that prints figures; it judges nothing) | `scripts/clock_slew_probe.tcl` | a corner that has no library (it stops with an error) |
| Hold slack at FF of every register's D and SI pin on global-route estimates or on an extraction (a probe that prints figures; it judges nothing) | `scripts/hold_probe.tcl` | a database that does not exist (it stops with an error) |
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
