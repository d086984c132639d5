# Kilkee-ZENC

Kilkee-ZENC is a level-adaptive Zstandard block encoder, the entropy back end of one compression
engine in an SSD controller. It takes the literals and sequences of a block from the match finder,
prices every literal and sequence mode, builds the Huffman and FSE tables and sends the finished
Zstandard block on a 128-bit stream. It is hardened as one flat block on ASAP7 with a restricted cell
list at 800 MHz, with 13 SRAM macros, in a die of 265.842 x 190.620 um.

![placed release layout: the 13 macros with their halos, the M9 straps and the cell density](runs/place-13.png)

The picture is the placement of release 1.0 (run place-13 of the release run release-01, commit
ebc0d9f), drawn as `make place_image` draws it: the macros in blue with their halos, the M9 power
straps in red, and the standard cells as grey density. `runs/route_final.png` is the routed
layout of the same run.

## Status

**Closure pass 3 is not signed off; release 1.0 below stays the layout of record.** Pass 3
(`runs/closure-03.rst`) routed with no violation in 1 h 24 min (route-08), and a whole
`signoff run` of its finished layout before the ECO (signoff-07, commit ed6f786's flow) passed
every check but two, with the project's own checks passing beside it:

- `clocks`: 120 port registers of `u_out` (`out_data`, `out_bytes`) are clocked up to 85.2 ps
  after the mean of the 579 port registers at SS (limit 62.5). The clock-tree stage had hung them
  on five new branches at a predicted +30.1 to +33.0 ps; its prediction counts no wire from the
  tap to the new buffer.
- `record`: `runs/signoff.csv` holds release 1.0's figures, and this layout has 742,349 um of
  wire against 724,000; a closing run with `--record` writes its own.

Pass 2's other misses are fixed at their cause without an ECO: hold passes in every mode at every
corner (worst +3.2 ps at FF), and clock slew at TT is at most 48.6 ps, since the tree stage now
moves the driver of a clock net with a flop more than 55 um away to the middle of its loads
(slewprobe-01); scan chains end on an ungated flop, so chain 10's gated tail is gone. Setup passes
at +10.5 ps. The ECO still cannot route: with an incremental global route in place of a full one
(eco-07, eco-08), its router again found about 1,200 M1 and M2 spacing violations over the whole
block in its first pass, and it was stopped; its own timer also reads hold misses (-5.5 ps at SS)
that sign-off, which holds the scan enable by case analysis, does not. A probe of the finished layout (clockprobe-02) read those registers at +76 ps even on its
own placement estimates: the step had driven each branch with a `BUFx4` where the leaves it stands
in for are `BUFx8`. This commit gives a new branch the leaf buffer's master, and judges each tap
with 30 ps of lateness (`PORT_BRANCH_LATENESS`) for the tap-to-buffer wire that the prediction does
not count. Pass 4 took both through the clock tree and global route (cts-12: every branch one level above its leaf; grt-11: no overflow, setup met, hold +13.6 ps at FF on estimates); its detailed route and sign-off are not recorded. Tag `v1.0` builds release 1.0.

**Release 1.0 is not signed off: one check stays open there as a fault of the sign-off command.** Release 1.0, tagged
`v1.0`, is the final layout of run signoff-05: `make signoff SIGNOFF_FLAGS=--record` in a checkout of commit
97817b2, in which synthesis, floorplan, placement, clock tree, routing and finish were the
release run's (release-01, a clean clone of commit ebc0d9f, RTL 04d7fe8: runs synth-04 to
finish-03), kept because their inputs' contents are unchanged. The ECO stage (eco-05) found no
slew, load, hold or port-skew repair to make; the setup ECO (eco_setup-02) swapped two `OA211x2`
cells from RVT to their LVT twins of the same outline and pin shapes, which took the only setup
miss (3.5 ps at SS at a write-data pin of the output-buffer memory, signoff-03) to a worst of
+11.9 ps, with no cell moved and no wire changed. The whole `signoff run` in every mode (`func`,
`shift`, `capture`) at every corner then passed every check but one (signoff-05, recorded in
`runs/signoff.csv`): `SIGNOFF OPEN kilkee_zenc (not signed off): 27 passed; open: rtl`. Setup,
hold, port skew, clocks, slew and load, IR drop (1.75% VDD, 1.82% VSS), power, `routing`, `drc`
and `lvs` all pass. What stood open at release 1.0, each in the `signoff/pending` of tag `v1.0` with its figure and cause:

- The `rtl` check, a `tool:` row: on the final netlist it reports `mf_valid` and 2,005 of 23,721
  registers, pairing registers that synthesis merged or recoded with the wrong RTL partners
  (signoff-04, signoff-05). The lock-step replay of the RTL and the synthesized netlist over the
  bench's 11 runs (`make rtl_replay`, rtl-02, and replay-02 with signoff-04's points) finds no difference at any output,
  register or macro pin, and sign-off's own gate-level simulation of the final netlist passes
  (`gatesim`, 22 of 22 items). The replay's reader does not parse the final netlist, which
  OpenROAD writes; it fails on it rather than compare nothing.
- The `seq_buf1` pin-side item of the floorplan check (its logic lies on both sides).

Also open: mutants 92, 94, 98 and 106, which keep their written reasons in
`doc/design_review.rst`, and design-review row D5. No run took release 1.0's commit from a clean
clone through every stage; the stages before the ECO were reused by content, not run again.

## Targets and results

Every figure below comes from the runs that made release 1.0: the release run release-01 (`make
signoff SIGNOFF_FLAGS=--record` from a clean clone of commit ebc0d9f, RTL 04d7fe8: stages synth-04
to finish-03), and `make signoff SIGNOFF_FLAGS=--record` in a checkout of commit 97817b2 that
reused those stages and ran the ECO (eco-05), the setup ECO (eco_setup-02), the project's own
checks and the closing `signoff run` (signoff-05). The runs are in `runs/runs.csv` with a record
for most in `runs/`.

| Target | Goal | Measured | Run |
|---|---|---|---|
| Function | exact Zstandard blocks | 11 of 11 bench runs pass, byte for byte against the model, with each build's length equal to the cycle model's (bench check, 15 of 15 items) | signoff-05 |
| Block interval at four lanes | at most 2,048 cycles | 826 cycles (text with matches), 1,826 paced at the delivery bound | bench of signoff-05 |
| Build stage | at most 1,000 cycles | 645 cycles at worst by the exact cycle model, which the bench holds each build to | `model/zenc_cycles.py`, bench of signoff-05 |
| Cells | about 50,000 (at most 100,000 by the limits) | 109,126 synthesized; 131,779 on the final layout | synth-04, eco_setup-02 |
| SLVT share | at most 25% | 5.5% of logic cells (7,257 of 131,779) | `scripts/check_cells.tcl` in signoff-05 |
| Die outline | 50,600 to 50,700 um2 at 1.38 to 1.42 | 50,674.8 um2, 265.842 x 190.620 um (1.395), fixed at RTL freeze | signoff-05 |
| Core clock, SS 0.63 V 100 C | 800 MHz | met in every mode at every corner on extraction; worst setup slack +11.9 ps (`func`, SS), after the setup ECO's two same-footprint swaps (-3.5 ps before them, signoff-03) | eco_setup-02, signoff-05 |
| Reset to `apb_pready` | within one APB period | met in every mode under its 10 ns bound | signoff-05 |
| Hold, SS and FF | no negative slack | met in every mode at every corner, on extraction; worst +2.3 ps | signoff-05 |
| Slew, capacitance | within Liberty's limits | no pin over either limit at any corner (19 of 19 items) | signoff-05 |
| Clock slew at TT | at most 60 ps | passes (clock check, 24 of 24 items) | signoff-05 |
| Port buffers | a buffer at every port | passes; all 34 scan ports buffered in stitching | signoff-05 |
| Routing | M2 to M7, no overflow, no DRC | global route without overflow (21.4% of the resource); detailed routing ends with no violation and no antenna violation; sign-off's `routing` check passes | grt-06, route-04, signoff-05 |
| DRC | no marker beyond a stock block's | none beyond a stock block's (108 of 540 windows, the deck's sample) | signoff-05 |
| LVS (metal traced to cell pins; the kit has no deck) | no difference | passes | signoff-05 |
| Static IR drop | at most 3% per rail | 1.75% (VDD) and 1.82% (VSS) at the workload's 79.7 mW | signoff-05 |
| Netlist against RTL | equal | `rtl` check open as a tool fault (it pairs merged and recoded registers wrongly); the lock-step replay of RTL and synthesized netlist finds no difference over 11 bench runs (384,488 core cycles), and sign-off's gate-level simulation of the final netlist passes (22 of 22 items) | rtl-02, replay-02, signoff-05 |
| Cells outside the approved list | none in the routed database | none, and no SLVT cell on any of the 2,259 clock nets | `scripts/check_cells.tcl` in signoff-05 |
| Port registers | within 62.5 ps of the mean clock arrival | passes in every mode at every corner | signoff-05 |
| Scan | 17 chains, every chain shifts | 3 x 1,461, 13 x 1,462 and 1 x 228 flops; 5,589 bits shifted through all 17 chains with their port buffers | place-13, `scripts/check_scan.sh` in signoff-05 |
| Mutants | 85% of 30 and 70% of 20 | both pass (2 of 2 items); survivors 92, 94, 98 and 106 keep their written reasons | signoff-05 |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | signoff-05 |
| Floorplan targets | utilization, aspect, pins, keep-outs, layers, chains | 99 items pass on the final layout; the `seq_buf1` pin item is open (161 cells on its pins west, 131 east) | `scripts/check_floorplan.tcl` in signoff-05 |

## Using it

You need the tools of this machine: `signoff` (the project's sign-off command, which the project
needs and does not contain), Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Icarus Verilog, KLayout and `zstd`. `build/` holds every result and is
never committed.

| Command | What it does |
|---|---|
| `make test` | model round trip through `zstd -d`, case check, cell-list checks, the four-state reset check, the lane-count check, the latency check on a stalling lane, and the bench with mutants through `signoff` |
| `make coverage` | line and branch coverage of the bench through `signoff` |
| `make ci` | the test command of continuous integration: `make test`, coverage, then synthesis, floorplan and placement, the floorplan check and `signoff run --early` on the placed database (`.ci/run` runs its stages one by one and counts them) |
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | the flow under `build/flow`, stage by stage; a stage runs again only when its inputs' contents change; `FLOW_RUN=NAME` keeps a run of its own |
| `make eco` | the ECO on the finished layout's extraction: slew, load and hold repair, LVT clock cells as a guard and port-register clock branches, rerouted where it changes a net; then the setup ECO, which swaps cells on paths under 5 ps of setup for their faster twins of the same footprint without moving a cell or a wire; written as a layout of its own (`base_eco`) |
| `make views` | the hand-off views of the final layout under `build/views`: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and each mode's SDC |
| `make rtl_replay` | the RTL and the synthesized netlist in lock step over the bench's runs |
| `make signoff` | everything from a clean checkout to GDS and the ECO (run again, at most twice, while it names nets that it must route again), then the project's own checks on the routed database and `signoff run` in every mode (`SIGNOFF_FLAGS=--record` records the closing run's figures in `runs/signoff.csv`); the project's own checks run beside the sign-off command; it runs outside CI, and took 7 h 31 min from a clean clone at a 42.3 GB peak (release-01), and 1 h 21 min with the stages before the ECO kept (signoff-04); on a later machine the stages through the finished layout took 2 h 23 min (synth-07 to finish-05); on closure pass 3 the ECO's router did not converge (eco-08), so the finished layout was signed off with `signoff run -D layout=base` (signoff-07) |

## Own checks

The sign-off command does not measure these targets, or, for the last row, misjudged them at
release 1.0, so the project's own scripts do; each of the first four stands as a row in
`signoff/pending`.

| Check | Script | Seen to fail on |
|---|---|---|
| Scan shift through all 17 chains | `scripts/check_scan.sh` | `SCAN_SKEW=1`, which expects every chain one flop longer |
| No unknown control output after reset (Icarus, four-state) | `scripts/check_xprop.sh` | `tests/faults/xprop_unreset.patch` |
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
