# Kilkee-ZENC

Kilkee-ZENC is a level-adaptive Zstandard block encoder, the entropy back end of one compression
engine in an SSD controller. It takes the literals and sequences of a block from the match finder,
prices every literal and sequence mode, builds the Huffman and FSE tables and sends the finished
Zstandard block on a 128-bit stream. It is hardened as one flat block on ASAP7 with a restricted cell
list at 800 MHz, with 13 SRAM macros.

**Status: not signed off.** The frozen RTL is placed, its clock trees are built and
repaired, and it is globally routed without overflow, with setup and hold met at both corners on
estimated parasitics (run grt-04). The power grid's stacks are now two cuts wide on the routing
tracks; with them the detailed router's first iteration left 31,163 violations and 283 M3 shorts,
against 65,531 and 10,600 with the old strap-wide stacks, and three iterations took it to
1,621 (run route-02, whose record gives the later figures). No whole `signoff run` has judged a
routed layout yet, and the ECO stage and the views script were tried only on a small design.
Open items stand in `signoff/pending` and in the table below.

**RTL freeze.** The RTL is frozen at commit 04d7fe8. The die outline that the 52% starting
utilization gives is 265.842 x 190.620 um (50,674.8 um2), with the core at 1.08 um inside it on
every side (263.682 x 188.460 um).

![placed layout: macros in the north band and along the south edge, M9 straps](runs/base_place.png)

The picture is the detailed placement of run place-11, the frozen RTL on the grid with two-cut
stacks. `make route_image` draws the
routed layout from the final GDS once one exists.

## Targets and results

| Target | Goal | Measured | Run |
|---|---|---|---|
| Function | exact Zstandard blocks | 11 of 11 bench runs pass, byte for byte against the model | `signoff --only lock,design,bench` at the frozen RTL |
| Block interval at four lanes | at most 2,048 cycles | 826 cycles (text with matches), 1,826 paced at the delivery bound | bench `workload` and `paced` |
| Build stage | at most 1,000 cycles | 646 cycles (RTL), 658 (cycle model) | bench probe, `model/zenc_cycles.py` |
| Cells | about 50,000 (at most 150,000 synthesized by the limits) | 109,556 synthesized; 128,075 after clock tree, global route and repair | `signoff --only size`, run grt-04 |
| SLVT share | at most 25% | 4.4% of logic cells | `scripts/check_cells.tcl` on the clock-tree database, run cts-02 |
| Die outline, 52% start, 1.4:1 | from the netlist | 265.842 x 190.620 um, core 263.682 x 188.460 um | floorplan of the frozen RTL |
| Core clock, SS 0.63 V 100 C | 800 MHz | setup met at both corners after the tree and after global route, on estimated parasitics; not yet judged on the routed layout | runs cts-03, grt-04 |
| Hold, SS and FF | no negative slack | met at both corners on global-route estimates (10.8 ps worst at FF) | run grt-04 |
| Routing | M2 to M7, no overflow, no DRC | global route without overflow (21.8% of the resource); detailed routing at 1,621 violations after three iterations | runs grt-04, route-02 |
| Reset to `apb_pready` bound | 1.25 ns bound with the 4 ns APB budget | -2,819 ps at placement, no layout can meet both | place-04, open |
| Static IR drop | at most 3% per rail | 0.57% estimated by the grid script; not yet measured by `signoff` | floorplan of synth-02 |
| Cells outside the approved list | none in the routed database | none on the clock-tree database, but five SLVT long-wire buffers on the `clk` port's net, which the ECO stage swaps to LVT | `scripts/check_cells.tcl` on cts-02 |
| Port registers | within 62.5 ps of the mean clock arrival | eight skid-control registers of `u_input` at +111 to +117 ps on the clock-tree database, which the ECO stage moves to within 18 ps | runs cts-02 |
| Scan | 17 chains, every chain shifts | 16 x 1,462 to 1,463 and 1 x 228 flops; 5,593 bits shifted through all 17 chains with no error | `scripts/check_scan.sh` on the global-routed database of grt-01 |
| Mutants | 85% of 30 and 70% of 20 | 29 of 30 and 15 of 20 | `signoff --only mutants` at the frozen RTL with the latest bench |
| Coverage | 90% of lines and branches | 99.2% and 98.0% | `signoff --only coverage`, same run |
| Floorplan targets | utilization, aspect, pins, keep-outs, layers, chains | 99 items pass, one macro-orientation item open | `scripts/check_floorplan.tcl` on place-11 |

## Using it

You need the tools of this machine: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout
and `zstd`. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make test` | model round trip through `zstd -d`, case check, cell-list checks, the four-state reset check, the lane-count check, the latency check on a stalling lane, and the bench with mutants through `signoff` |
| `make coverage` | line and branch coverage of the bench through `signoff` |
| `make ci` | the test command of continuous integration: `make test`, coverage, then synthesis, floorplan and placement, the floorplan check and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make route`, `make finish` | the flow under `build/flow`, stage by stage; a stage runs again only when its inputs' contents change |
| `make eco` | hold repair, LVT clock cells and port-register clock branches on the finished layout, rerouted and written as a layout of its own |
| `make views` | timing models for the slow and fast corners, the abstract and the netlist of the final layout, under `build/views` |
| `make signoff` | everything from a clean checkout to GDS and the ECO, then the project's own checks on the routed database and `signoff run` in every mode; it runs outside CI and has not yet run to its end |

## Own checks

The sign-off command does not measure these targets, so the project's own scripts do, and each
stands as an open row in `signoff/pending` under a key of its own.

| Check | Script | Seen to fail on |
|---|---|---|
| Scan shift through all 17 chains | `scripts/check_scan.sh` | `SCAN_SKEW=1`, which expects every chain one flop longer |
| No unknown control output after reset (Icarus, four-state) | `scripts/check_xprop.sh` | `tests/faults/xprop_unreset.patch` |
| Approved cells, SLVT share and LVT clock cells on the routed database | `scripts/check_cells.tcl` | `tests/cases/cells_bad.def` |
| Floorplan targets: utilization, aspect 1.4:1, pin sides and order, macro orientation, routing layers, power on M8 and M9 only, scan chains | `scripts/check_floorplan.tcl` | `tests/faults/floorplan_fault.tcl` (a moved macro, a moved pin, a broken chain) |
| `HUF_LANES` only 2 or 4 | `scripts/check_lanes.sh` | `tests/cases/huf_lanes_three.patch` |
| Latency of lone Huffman blocks | bench `modes` | `tests/faults/lane_stall.patch` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, the four-state reset bench and the project's SRAM models |
| `model/` | reference model, cycle model and generators |
| `tests/` | model tests, the bench's cases and the failing inputs of the project's checks |
| `flow/` | constraints by mode, flow settings and Tcl hooks by stage |
| `scripts/` | cell-list script and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, records and layout pictures |
