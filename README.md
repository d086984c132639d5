# Kilkee-ZENC

Kilkee-ZENC is a level-adaptive Zstandard block encoder, the entropy back end of one compression
engine in an SSD controller. It takes the literals and sequences of a block from the match finder,
prices every literal and sequence mode, builds the Huffman and FSE tables and sends the finished
Zstandard block on a 128-bit stream. It is hardened as one flat block on ASAP7 with a restricted cell
list at 800 MHz, with 13 SRAM macros, in a die of 265.842 x 190.620 um.

![routed layout of release 1.2: the 13 macros, the M9 straps and the routing](runs/finish-09.png)

The picture is the routed layout of release 1.2 (run finish-09, closure pass 6), drawn from the
ECO's GDS by `make route_image`.

## Status

**Release 1.2 (tag `v1.2`) is signed off.** The closing run signoff-12 (`make signoff
SIGNOFF_FLAGS=--record` at commit 873526d) gave:

    SIGNOFF PASS kilkee_zenc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and `signoff run --release` on the same layout passed the release bars too, with its record of 20
figures equal to signoff-12's (signoff-13: `SIGNOFF PASS kilkee_zenc: 29 passed`).
Release 1.2 is the current RTL, which mends four faults of release 1.1's RTL (commit ed56253,
`runs/rtl-06.rst`): at `HUF_LANES` = 2 every Huffman block after the first was corrupt; the first
literal-length table choice after power-up read an unreset flop; blocks taken in the first cycles
after `rst_n` were priced with the register reset values; and after `apb_presetn` STATUS could show
the ratio with the error bit clear while the error was set. Closure pass 5 took it through the whole
flow (`runs/closure-05.rst`), and closure pass 6 built the clock tree and everything after it again
(`runs/closure-06.rst`). `runs/signoff.csv` holds signoff-12's figures.

The project's own checks passed beside it, but for the `lit_buf1` pin-side item of the floorplan
check: 224 of the cells on the macro's pins lie west of its east-facing pins, 160 east. The
placement, which decides it, is that of closure pass 5.

How the two passes got here:

- Pass 5's global-route repair left five bits of `u_cost.u_fse.e1_count` under hold at FF. They are
  captured soon after the early gated tree `u_input.copy_clk` launches the histogram copies into one
  mux chain whose pins also end a setup path with 22 ps to spare. A hook ahead of detailed routing
  (`flow/scripts/drt_pre.tcl`) buffers each short branch on its pin with the most setup slack
  (216 buffers in pass 6, route-11).
- Pass 5's closing run failed one item: port skew at `u_input.of_copy[26][3]`, the head of scan
  chain 15, which lies on that early gated tree, 90.7 ps before the mean of the 579 port registers at
  SS against 62.5 ps (signoff-11). The clock tree stage now puts each port register more than 45 ps
  before the mean behind buffers on its own leaf until it is within 20 ps
  (`delay_early_port_clocks` in `flow/scripts/clock_eco.tcl`, cts-15): three registers on seven
  buffers. That register then read 9.4 ps early at SS, and the port skew was 57.7 ps at SS, 41.1 ps
  at TT and 31.6 ps at FF (signoff-12).
- The ECO needed five swaps for slower twins and no buffer (eco-12); the setup ECO swapped none
  (eco_setup-06).

What stays open, each written down with its reason:

- The `lit_buf1` pin-side item of the floorplan check fails on the final layout, and the `seq_buf1`
  item stays open on the placed database that CI checks (2,922 cells west of 5,046).
- The port-skew margin is thin: the literal-queue registers on their gated trees read up to
  57.7 ps before the mean at SS, 4.8 ps inside the limit, and `g_lane[1]`'s `half_word[1]` 55.5 ps
  after it. Delaying those registers in the tree stage moved the mean with them (clockprobe-04), so
  they are left as they are.
- The ECO's detailed router has not converged on this block when the ECO adds buffers (eco-08),
  and in the session that swaps cells the extractor leaves out the nets on those cells (eco-09).
- Mutants 92, 94, 98 and 106 survive with their written reasons in `doc/design_review.rst`, and
  design-review row D5 stays open.
- Release 1.1 (tag `v1.1` at commit 0c0d0a2, signoff-09) and release 1.0 (tag `v1.0` at commit
  97817b2, signoff-05, not signed off) carry the four RTL faults above.

## Targets and results

Every figure below comes from release 1.2's layout: the closing run signoff-12 (`make signoff
SIGNOFF_FLAGS=--record` at commit 873526d, with the ECO eco-12, the setup ECO eco_setup-06 and the
project's own checks beside `signoff run`), and the stages before it, synth-09 to finish-09. The
runs are in `runs/runs.csv`, with records in `runs/closure-05.rst`, `runs/closure-06.rst` and
`runs/rtl-06.rst`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Function | exact Zstandard blocks | 12 of 12 bench runs pass, byte for byte against the model, with each build's length equal to the cycle model's (bench check, 16 of 16 items); the final netlist passes the same runs in gate-level simulation (24 of 24 items); the two-lane case passes on a copy of the RTL at `HUF_LANES` = 2 | signoff-12, rtl-06 |
| Block interval at four lanes | at most 2,048 cycles | 826 cycles (text with matches), 1,826 paced at the delivery bound | bench of signoff-12 |
| Build stage | at most 1,000 cycles | 645 cycles at worst by the exact cycle model, which the bench holds each build to | `model/zenc_cycles.py`, bench of signoff-12 |
| Cells | about 50,000 (at most 100,000 by the limits) | 110,362 synthesized; 134,952 on the final layout | synth-09, signoff-12 |
| SLVT share | at most 25% | 6.1% of logic cells (8,269 of 134,952) | `scripts/check_cells.tcl` in signoff-12 |
| Die outline | 50,600 to 50,700 um2 at 1.38 to 1.42 | 50,674.8 um2, 265.842 x 190.620 um (1.395), fixed at RTL freeze | signoff-12 |
| Core clock, SS 0.63 V 100 C | 800 MHz | met in every mode at every corner on extraction; worst setup slack +8.6 ps (`func`, SS), with no setup swap | eco_setup-06, signoff-12 |
| Reset to `apb_pready` | within one APB period | met in every mode under its 10 ns bound | signoff-12 |
| Hold, SS and FF | no negative slack | met in every mode at every corner, on extraction; worst +3.5 ps (`func`, FF), after the ECO's five same-footprint swaps (+0.9 ps before them) | eco-12, signoff-12 |
| Slew, capacitance | within Liberty's limits | no pin over either limit at any corner (19 of 19 items) | signoff-12 |
| Clock slew at TT | at most 60 ps | 54.5 ps at most | signoff-12 |
| Port buffers | a buffer at every port | passes | signoff-12 |
| Routing | M2 to M7, no overflow, no DRC | global route without overflow (21.89% of the resource); detailed routing ends with no violation; sign-off's `routing` check passes (0 opens, 0 shorts, 0 violations) | grt-14, route-11, signoff-12 |
| DRC | no marker beyond a stock block's | none beyond a stock block's (108 of 540 windows, the deck's sample) | signoff-12 |
| LVS (metal traced to cell pins; the kit has no deck) | no difference | passes (7 of 7 items) | signoff-12 |
| Static IR drop | at most 3% per rail | 1.75% (VDD) and 1.66% (VSS) at the workload's 80.0 mW | signoff-12 |
| Netlist against RTL | equal | `rtl` check passes (7 of 7 items: 177 of 177 outputs and 23,765 of 23,796 registers proved equal, 31 compare points resting on 20,000 random cycles, 0 differences in 64 random runs) | signoff-12 |
| Cells outside the approved list | none in the routed database | none, and no SLVT cell on any of the 2,313 clock nets | `scripts/check_cells.tcl` in signoff-12 |
| Port registers | within 62.5 ps of the mean clock arrival | 57.7 ps at SS, 41.1 ps at TT and 31.6 ps at FF (a literal-queue register each time) | signoff-12 |
| Scan | 17 chains, every chain shifts | 9 x 1,464, 7 x 1,465 and 1 x 229 flops; 5,597 bits shifted through all 17 chains with their port buffers | `scripts/check_scan.sh` in signoff-12 |
| Mutants | 85% of 30 and 70% of 20 | 30 of 30 and 16 of 20 caught (2 of 2 items); survivors 92, 94, 98 and 106 keep their written reasons | signoff-12 |
| Coverage | 90% of lines and branches | 99.3% of lines and 98.3% of branches (3 of 3 items) | signoff-12 |
| Floorplan targets | utilization, aspect, pins, keep-outs, layers, chains | **99 of 100** items pass on the final layout; the `lit_buf1` pin-side item fails | `scripts/check_floorplan.tcl` in signoff-12 |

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
| `make signoff` | everything from a clean checkout to GDS and the ECO (run again, at most twice, while it names nets that it must route again), then the project's own checks on the routed database and `signoff run` in every mode (`SIGNOFF_FLAGS=--record` records the closing run's figures in `runs/signoff.csv`); the project's own checks run beside the sign-off command; it runs outside CI. On this machine the stages through the finished layout took 3 h 36 min from an empty build folder, 36 min of it in a route stage that was stopped and started again, with a 43.9 GB peak in detailed routing (synth-09 to finish-08), and the closing run with those stages kept 49 min (signoff-11); from the clock tree on, the stages through the ECO took 3 h 9 min (cts-15 to eco_setup-06) and the closing run after them 36 min (signoff-12); release 1.0's run from a clean clone took 7 h 31 min on an earlier machine (release-01) |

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
