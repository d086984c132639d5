# Kilkee-ZENC

Kilkee-ZENC is a level-adaptive Zstandard block encoder, the entropy back end of one compression
engine in an SSD controller. It takes the literals and sequences of a block from the match finder,
prices every literal and sequence mode, builds the Huffman and FSE tables and sends the finished
Zstandard block on a 128-bit stream. It is hardened as one flat block on ASAP7 with a restricted cell
list at 800 MHz, with 13 SRAM macros.

**Status: not signed off.** See the table below and `signoff/pending`.

![placed layout](runs/layout.png)

## Targets and results

| Target | Goal | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 800 MHz | open | |
| Block interval at four lanes | at most 2,048 cycles | open | |
| Build stage (cycle model) | at most 1,000 cycles | 658 cycles | `model/zenc_cycles.py` |
| Cells | about 50,000 | open | |
| SLVT share | at most 25% | open | |
| Static IR drop | at most 3% per rail | open | |

## Using it

You need the tools of this machine: `signoff` (the project's sign-off command), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout
and `zstd`. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make test` | model round trip through `zstd -d`, case check, testbench and mutants through `signoff` |
| `make ci` | the test command of continuous integration: `make test`, then the flow through placement, the floorplan check and `signoff run --early` |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make signoff` | the whole flow to GDS and a full `signoff run` (hours) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the project's SRAM models |
| `model/` | reference model, cycle model and generators |
| `tests/` | model tests and the bench's cases |
| `flow/` | constraints by mode, flow settings and Tcl hooks by stage |
| `scripts/` | cell-list script and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, records and layout pictures |
