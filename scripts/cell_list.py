#!/usr/bin/env python3
# Approved cell list

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SUPPLY_USES = {"POWER", "GROUND"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
MAX_STACK = 3

# Cells that must stay usable in LVT and RVT
REQUIRED = [
    ("SDFH*", re.compile(r"^SDFHx\d+_ASAP7_75t_")),
    ("ICGx*", re.compile(r"^ICGx\d+(DC)?_ASAP7_75t_")),
    ("DFFHQN*", re.compile(r"^DFFHQNx\d+_ASAP7_75t_")),
    ("FAx1", re.compile(r"^FAx1_ASAP7_75t_")),
]

# Clock cells by name, since Liberty marks none
# CKINVDC is the kit's only clock family. Any other SLVT buffer that ends up
# driving a clock net is caught on the database by check_cells.tcl.
CLOCK_BUFFER = re.compile(r"^CKINVDC")

FRACTIONAL_DRIVE = re.compile(r"x\d*p\d+[A-Za-z]*$")


def flavour_of(cell):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    return match.group(1) if match else None


def base_name(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_lef(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"signal_pins": 0, "class": "", "file": path}
                elif macro and not pin and words[0] == "CLASS":
                    cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    cells[macro]["signal_pins"] += 1
                elif macro and pin and words[0] == "USE" and words[1] in SUPPLY_USES:
                    cells[macro]["signal_pins"] -= 1
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells


def read_cdl(paths):
    subckts = {}
    for path in paths:
        with open_text(path) as cdl:
            lines = []
            for raw in cdl:
                raw = raw.rstrip("\n")
                if raw.startswith("+") and lines:
                    lines[-1] += " " + raw[1:]
                else:
                    lines.append(raw)
        current = None
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("*"):
                continue
            keyword = words[0].upper()
            if keyword == ".SUBCKT":
                current = {"ports": set(words[2:]), "devices": [], "file": path}
                if words[1] in subckts:
                    print(f"  note: {words[1]} redefined in {path}")
                subckts[words[1]] = current
            elif keyword == ".ENDS":
                current = None
            elif current is not None and keyword.startswith("M"):
                drain, gate, source = words[1], words[2], words[3]
                model = words[5].lower()
                if model.startswith("nmos") or model.startswith("nfet"):
                    kind = "nmos"
                elif model.startswith("pmos") or model.startswith("pfet"):
                    kind = "pmos"
                else:
                    raise SystemExit(f"error: {path}: unknown device model {words[5]} in {line.strip()}")
                current["devices"].append((kind, drain, gate, source))
    return subckts


def read_liberty(paths):
    classes = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    for path in paths:
        cell = None
        with open_text(path) as liberty:
            for line in liberty:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    classes.setdefault(cell, set())
                    continue
                if cell is None:
                    continue
                stripped = line.strip()
                if stripped.startswith("clock_gating_integrated_cell"):
                    classes[cell].add("clock_gate")
                elif re.match(r"^ff\s*\(", stripped) or re.match(r"^ff_bank\s*\(", stripped):
                    classes[cell].add("flop")
                elif re.match(r"^latch\s*\(", stripped) or re.match(r"^latch_bank\s*\(", stripped):
                    classes[cell].add("latch")
    return classes


def longest_path(edges, anchors, internal):
    # Fallback for a network that series and parallel steps cannot reduce
    adjacency = defaultdict(list)
    for a, b, weight in edges:
        adjacency[a].append((b, weight))
        adjacency[b].append((a, weight))
    best = 0

    def walk(node, start, seen, length):
        nonlocal best
        for other, weight in adjacency[node]:
            if other in anchors:
                if other != start:
                    best = max(best, length + weight)
            elif other in internal and other not in seen:
                seen.add(other)
                walk(other, start, seen, length + weight)
                seen.remove(other)

    for start in anchors:
        walk(start, start, {start}, 0)
    return best


def stack_height(subckt, kind):
    gates = {gate for _, _, gate, _ in subckt["devices"]}
    touches = defaultdict(set)
    for device_kind, drain, _, source in subckt["devices"]:
        touches[drain].add(device_kind)
        touches[source].add(device_kind)

    # Join only through nodes that nothing but this kind's channels touch
    edges = []
    nodes = set()
    for device_kind, drain, _, source in subckt["devices"]:
        if device_kind == kind and drain != source:
            edges.append((drain, source, 1))
            nodes.update((drain, source))
    internal = {
        node for node in nodes
        if node not in subckt["ports"] and node not in gates and touches[node] == {kind}
    }
    anchors = nodes - internal

    # Reduce parallel and series devices to one edge each
    changed = True
    while changed:
        changed = False
        merged = {}
        for a, b, weight in edges:
            key = (a, b) if a <= b else (b, a)
            if key in merged:
                changed = True
                merged[key] = max(merged[key], weight)
            else:
                merged[key] = weight
        edges = [(a, b, weight) for (a, b), weight in merged.items()]
        incident = defaultdict(list)
        for index, (a, b, weight) in enumerate(edges):
            incident[a].append(index)
            incident[b].append(index)
        for node in sorted(internal):
            if len(incident[node]) != 2:
                continue
            first, second = (edges[i] for i in incident[node])
            end_a = first[1] if first[0] == node else first[0]
            end_b = second[1] if second[0] == node else second[0]
            removed = set(incident[node])
            edges = [edge for i, edge in enumerate(edges) if i not in removed]
            internal.discard(node)

            # Drop a chain that returns to its start, since it conducts nothing
            if end_a != end_b:
                edges.append((end_a, end_b, first[2] + second[2]))
            changed = True
            break

    height = max((weight for a, b, weight in edges if a not in internal and b not in internal), default=0)
    if internal:
        height = max(height, longest_path(edges, anchors, internal))
    return height


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    pdk_root = os.environ.get("PDK_ROOT", "")
    platform = os.path.join(flow_home, "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Derive the approved ASAP7 cell list.")
    parser.add_argument("--lef", nargs="*", default=None)
    parser.add_argument("--cdl", nargs="*", default=None)
    parser.add_argument("--liberty", nargs="*", default=None)
    parser.add_argument("--out", default="build/celllist")
    args = parser.parse_args()

    # Find the kit's views
    if args.lef is None:
        args.lef = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_*.lef")))
    if args.cdl is None:
        args.cdl = sorted(glob.glob(os.path.join(pdk_root, "asap7", "netlist", "asap7sc7p5t_28_*.cdl")))
    if args.liberty is None:
        args.liberty = sorted(
            glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_TT_nldm_*.lib*")))
    if not args.cdl:
        print("error: no CDL netlist found (set PDK_ROOT or give --cdl)")
        return 2
    for path in args.lef + args.cdl + args.liberty:
        if not os.path.isfile(path):
            print(f"error: missing {path}")
            return 2

    print(f"reading {len(args.lef)} LEF, {len(args.cdl)} CDL and {len(args.liberty)} Liberty files")
    lef_cells = read_lef(args.lef)
    subckts = read_cdl(args.cdl)
    classes = read_liberty(args.liberty)
    cells = sorted(set(lef_cells) | set(subckts))
    print(f"  {len(lef_cells)} LEF macros, {len(subckts)} CDL subcircuits, {len(classes)} Liberty cells")
    print(f"  {len(cells)} cells to judge")

    # Apply the rules cell by cell
    removed = {}
    approved = []
    counts = defaultdict(int)
    for cell in cells:
        subckt = subckts.get(cell)
        lef = lef_cells.get(cell)
        transistors = len(subckt["devices"]) if subckt else 0

        # Keep fill and taps, which have no transistors and no drive
        bare = lef is not None and lef["signal_pins"] == 0 and lef["class"] in PHYSICAL_CLASSES
        if transistors == 0 and (subckt is not None or bare):
            counts["physical (kept)"] += 1
            approved.append(cell)
            continue
        rules = []
        if subckt is None:
            rules.append(("no_netlist", "no CDL subcircuit, so the stack rule cannot be applied"))
        if FRACTIONAL_DRIVE.search(base_name(cell)):
            rules.append(("fractional_drive", base_name(cell)))
        if subckt is not None:
            heights = {kind: stack_height(subckt, kind) for kind in ("nmos", "pmos")}
            worst = max(heights.values())
            if worst > MAX_STACK:
                rules.append(("series_stack", f"nmos {heights['nmos']} pmos {heights['pmos']}"))
        if flavour_of(cell) == "SL":
            kinds = set(classes.get(cell, set()))
            if CLOCK_BUFFER.match(cell):
                kinds.add("clock_buffer")
            if kinds:
                rules.append(("slvt_sequential_or_clock", " ".join(sorted(kinds))))
        if rules:
            removed[cell] = rules
            for rule, _ in rules:
                counts[rule] += 1
        else:
            approved.append(cell)

    # Report counts per rule
    print("counts per rule (a cell may fall under several)")
    for rule in ("no_netlist", "fractional_drive", "series_stack", "slvt_sequential_or_clock", "physical (kept)"):
        print(f"  {rule:28s} {counts[rule]}")
    print(f"  {'removed':28s} {len(removed)}")
    print(f"  {'approved':28s} {len(approved)}")
    for cell, rules in removed.items():
        for rule, detail in rules:
            if rule == "series_stack":
                print(f"  series stack: {cell} ({detail})")

    # Write the lists
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "approved.txt"), "w") as out:
        out.write("\n".join(approved) + "\n")
    with open(os.path.join(args.out, "removed.tsv"), "w") as out:
        out.write("cell\trule\tdetail\n")
        for cell, rules in removed.items():
            for rule, detail in rules:
                out.write(f"{cell}\t{rule}\t{detail}\n")

    # Name cells the flow can load, and stand-ins by family to keep warnings few
    dont_use = []
    families = set()
    for cell in removed:
        if cell in subckts:
            dont_use.append(cell)
        else:
            stem = re.match(r"^[A-Z]+", cell).group(0)
            if flavour_of(cell) in FLAVOURS:
                families.add(stem + "*")
            else:
                families.add(f"*_ASAP7_75t_{flavour_of(cell)}")
    dont_use.extend(sorted(families))
    dont_use.append("DFFHQx4_*")

    # Put one name a line, which make's $(shell) and awk both read as a list
    with open(os.path.join(args.out, "dont_use.txt"), "w") as out:
        out.write("\n".join(dont_use) + "\n")
    print(f"wrote {args.out}/approved.txt, dont_use.txt ({len(dont_use)} entries) and removed.tsv")

    # Check the cells the design relies on
    failed = False
    approved_set = set(approved)
    for label, pattern in REQUIRED:
        for flavour in ("L", "R"):
            wanted = [c for c in cells if pattern.match(c) and flavour_of(c) == flavour
                      and not FRACTIONAL_DRIVE.search(base_name(c))]
            if not wanted:
                print(f"FAIL: no {label} cell in {FLAVOURS[flavour]}")
                failed = True
                continue
            for cell in wanted:
                if cell not in approved_set:
                    why = ", ".join(f"{r} ({d})" for r, d in removed[cell])
                    print(f"FAIL: {cell} removed by {why}")
                    failed = True
            kept = sum(1 for c in wanted if c in approved_set)
            print(f"  {label} in {FLAVOURS[flavour]}: {kept} of {len(wanted)} approved")
    if failed:
        print("CELL LIST FAIL")
        return 1
    print("CELL LIST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
