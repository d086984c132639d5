# Kilkee-ZENC

Kilkee-ZENC is a level-adaptive Zstandard block encoder, the entropy back end of one compression
engine in an SSD controller. It takes the literals and sequences of a block from the match finder,
prices every literal and sequence mode, builds the Huffman and FSE tables and sends the finished
Zstandard block on a 128-bit stream. It is hardened as one flat block on ASAP7 with a restricted cell
list at 800 MHz, with 13 SRAM macros.

**Status: not signed off.** The frozen RTL is routed to a GDS with no violation left by the
detailed router (run route-02), and one whole `signoff run` in every mode (`func`, `shift`,
`capture`) at every corner has judged that layout before any ECO (run signoff-01, with
`-D layout=base`). Setup meets in every mode at every corner on the extracted layout at 800 MHz,
except the one reset-to-`apb_pready` path where the limits conflict. What it fails is listed in
`signoff/pending` with its figures and in the table below: 7 hold endpoints by at most 2.7 ps at
FF, 33 pins over the slew limit by at most 11 ps, one pin over its capacitance limit, 12 scan
ports without a port buffer, one register's clock slew at TT (61.5 ps against 60), the static drop
on VDD (3.04% against 3%), 56 sampled markers of M7's maximum width where the macros' supply stacks
meet the M9 straps, and the `rtl` check, which finds the final netlist apart from the RTL at 2,139
registers and one output while the bench passes on both netlists (not investigated yet). The run
wrote `runs/signoff.csv` with `--record`. The ECO stage,
written for such last misses, has not run on this layout, so five SLVT buffers on the `clk` net
also stand. The power grid's stacks are two cuts wide on the routing tracks: with the old
strap-wide stacks detailed routing had stopped unconverged (route-01).

**RTL freeze.** The RTL is frozen at commit 04d7fe8. The die outline that the 52% starting
utilization gives is 265.842 x 190.620 um (50,674.8 um2), with the core at 1.08 um inside it on
every side (263.682 x 188.460 um).

![routed layout: M3 to M7 wires, M9 straps and the 13 macros](runs/route_final.png)

The picture is the finished GDS of run route-02 (finish-01), drawn by `flow/scripts/gds_image.py`
with M3 to M9 shown; `runs/base_place.png` is the placement of run place-11.

## Targets and results

| Target | Goal | Measured | Run |
|---|---|---|---|
| Function | exact Zstandard blocks | 11 of 11 bench runs pass, byte for byte against the model | `signoff --only lock,design,bench` at the frozen RTL |
| Block interval at four lanes | at most 2,048 cycles | 826 cycles (text with matches), 1,826 paced at the delivery bound | bench `workload` and `paced` |
| Build stage | at most 1,000 cycles | 646 cycles (RTL), 658 (cycle model) | bench probe, `model/zenc_cycles.py` |
| Cells | about 50,000 (at most 150,000 synthesized by the limits) | 109,556 synthesized; 128,075 after clock tree, global route and repair | `signoff --only size`, run grt-04 |
| SLVT share | at most 25% | 4.4% of logic cells (5,690 of 128,075) | `scripts/check_cells.tcl` on the finished layout, finish-01 |
| Die outline, 52% start, 1.4:1 | from the netlist | 265.842 x 190.620 um, core 263.682 x 188.460 um | floorplan of the frozen RTL |
| Core clock, SS 0.63 V 100 C | 800 MHz | setup met in every mode at SS, TT and FF on the extracted routed layout, but for the reset-to-`apb_pready` path below | signoff-01 |
| Hold, SS and FF | no negative slack | 7 of 48,574 endpoints miss at FF, worst -2.7 ps (`u_input.lb_wdata[31]` into `lit_buf1`), in every mode; met at SS and TT | signoff-01 |
| Slew, capacitance, port buffers | within Liberty's and the SDC's limits; a buffer at every port | 33 pins over the slew limit at SS (worst 0.331 ns for 0.32), one pin over its capacitance at FF (23.63 fF for 23.04), 12 scan ports meet logic with no buffer, one register's clock slew 61.5 ps for 60 at TT | signoff-01 |
| Routing | M2 to M7, no overflow, no DRC | global route without overflow (21.8% of the resource); detailed routing ends with no violation and no antenna violation | runs grt-04, route-02 |
| DRC | no marker beyond a stock block's | 56 markers of M7.W.2 (M7 wider than 640 nm) in the sampled windows, at the macros' supply stacks | signoff-01 |
| Netlist against RTL | equal by proof or random cycles | final equals synthesized (`equiv`), and the bench passes on both netlists (`gatesim`); `rtl` finds 2,139 of 23,587 registers, 1 of 177 outputs and 192 macro inputs apart, not investigated | signoff-01 |
| Reset to `apb_pready` bound | 1.25 ns bound with the 4 ns APB budget | -2,943 ps at SS on the routed layout; no layout can meet both | signoff-01, open |
| Static IR drop | at most 3% per rail | VDD 3.04% (19.1 mV, south of `seq_buf1`), VSS within the limit | signoff-01 |
| Cells outside the approved list | none in the routed database | none outside the list, but five SLVT long-wire buffers on the `clk` port's net fail the clock-cell rule; the ECO stage that swaps them has not run | `scripts/check_cells.tcl` on the finished layout, finish-01 |
| Port registers | within 62.5 ps of the mean clock arrival | eight skid-control registers of `u_input` at +111 to +117 ps on the clock-tree database, which the ECO stage moves to within 18 ps | runs cts-02 |
| Scan | 17 chains, every chain shifts | 16 x 1,462 to 1,463 and 1 x 228 flops; 5,593 bits shifted through all 17 chains with no error | `scripts/check_scan.sh` on the finished layout, finish-01 |
| Mutants | 85% of 30 and 70% of 20 | 29 of 30 and 15 of 20 | `signoff --only mutants` at the frozen RTL with the latest bench |
| Coverage | 90% of lines and branches | 99.2% and 98.0% | `signoff --only coverage`, same run |
| Floorplan targets | utilization, aspect, pins, keep-outs, layers, chains | 100 items pass on the finished layout; on the placed database the `seq_buf1` pin item is open | `scripts/check_floorplan.tcl` on finish-01 and place-11 |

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
| Floorplan targets: utilization, aspect 1.4:1, pin sides and order, macro orientation, routing layers, power on M8 and M9 only, scan chains | `scripts/check_floorplan.tcl` | `tests/faults/floorplan_fault.tcl` (a moved macro, a moved pin, a broken chain, a signal wire on M8) |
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
