# Kilkee-ZENC

Kilkee-ZENC is a level-adaptive Zstandard block encoder, the entropy back end of one compression
engine in an SSD controller. It takes the literals and sequences of a block from the match finder,
prices every literal and sequence mode, builds the Huffman and FSE tables and sends the finished
Zstandard block on a 128-bit stream. It is hardened as one flat block on ASAP7 with a restricted cell
list at 800 MHz, with 13 SRAM macros.

**Status: not signed off.** The design is placed but not yet routed, so no whole `signoff run`
has judged it. The clock tree, routing, GDS, the hand-off views and `make signoff` do not exist yet,
and the RTL is not frozen. Open items stand in `signoff/pending` and in the table below.

![placed layout: macros in the north band and along the south edge, M9 straps](runs/base_place.png)

The picture is the detailed placement of run place-03 (commit 2b87a72).

## Targets and results

| Target | Goal | Measured | Run |
|---|---|---|---|
| Function | exact Zstandard blocks | 11 of 11 bench runs pass, byte for byte against the model | `signoff --only lock,design,bench` at commit 06fa94c |
| Block interval at four lanes | at most 2,048 cycles | 826 cycles (text with matches), 1,826 paced at the delivery bound | bench `workload` and `paced` |
| Build stage | at most 1,000 cycles | 646 cycles (RTL), 658 (cycle model) | bench probe, `model/zenc_cycles.py` |
| Cells | about 50,000 | 109,444 (planned size corrected to about 110,000) | synth-02 |
| SLVT share | at most 25% | 11.1% at synthesis, 6.0% after placement | synth-02, place-04 |
| Core, 52% start, 1.4:1 | from the netlist | 263.7 x 188.2 um | synth-02 floorplan |
| Core clock, SS 0.63 V 100 C | 800 MHz | placed and repaired: clk WNS -31.5 ps, TNS -101.5 ps, within the 5% held at placement; not yet routed | place-04 (commit fdb48a7) |
| Reset to `apb_pready` bound | 1.25 ns bound with the 4 ns APB budget | -2,819 ps, no layout can meet both | place-04, open |
| Static IR drop | at most 3% per rail | 0.57% estimated by the grid script | floorplan of synth-02 |
| Cells outside the approved list | none in the routed database | not routed yet | open |
| Scan | 17 chains, every chain shifts | 16 x 1,462 to 1,463 and 1 x 228 flops, 5,595 bits shifted with no error | `scripts/check_scan.sh` on the placed synth-02 database |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 15 of 20 | `signoff --only mutants` at commit 06fa94c |
| Coverage | 90% of lines and branches | 99.2% and 98.0% | `signoff --only coverage`, bench of commit 2b87a72 |
| Floorplan targets | utilization, aspect, pins, keep-outs, layers, chains | 92 items pass, 8 macro-orientation items open | `scripts/check_floorplan.tcl` on place-03 |

## Using it

You need the tools of this machine: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout
and `zstd`. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make test` | model round trip through `zstd -d`, case check, cell-list checks, the four-state reset check, and the bench with mutants through `signoff` |
| `make ci` | the test command of continuous integration: `make test`, then synthesis, floorplan and global placement, the floorplan check and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make place_repair` | setup repair of the placed database with the functional constraints |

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
