"""Replay comparison points from a netlist and the RTL's elaborated tree"""

import json
import re
import sys

CLOCK_PORTS = {"clk": "core", "apb_pclk": "apb"}
MACRO_PINS = {
    "fakeram": [("ce_in", None), ("we_in", None), ("addr_in", "ce_in"), ("wd_in", "ce_in & we_in")],
    "fakeregfile": [("wen_in", None), ("ren_in", None), ("waddr_in", "wen_in"), ("wdata_in", "wen_in"),
                    ("wmask_in", "wen_in"), ("raddr_in", "ren_in")],
}


def read_instances(path):
    """Cell type, instance name and pin nets of every instance"""
    header = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
    pin = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    instances = []
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = header.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    name = match.group(2)
                    current = [match.group(1), name[1:] if name.startswith("\\") else name, ""]
                continue
            current[2] += line
            if line.strip() == ");":
                pins = {}
                for key, net in pin.findall(current[2]):
                    net = net.strip()
                    pins[key] = net[1:] if net.startswith("\\") else net
                instances.append((current[0], current[1], pins))
                current = None
    return instances


def resolve_dtype(types, address):
    """Packed and unpacked ranges, outermost first"""
    dims = []
    while address in types:
        node = types[address]
        kind = node["type"]
        if kind in ("PACKARRAYDTYPE", "UNPACKARRAYDTYPE"):
            left, right = node["declRange"].strip("[]").split(":")
            dims.append((int(left), int(right), kind == "PACKARRAYDTYPE"))
            address = node["refDTypep"]
        elif kind in ("REFDTYPE", "ENUMDTYPE"):
            address = node["refDTypep"]
        elif kind == "BASICDTYPE":
            if node.get("range"):
                left, right = node["range"].split(":")
                dims.append((int(left), int(right), True))
            return dims
        else:
            return None
    return None


def read_rtl(path, top):
    """Flattened RTL variables and their ranges"""
    tree = json.load(open(path))
    types = {}
    variables = {}

    def walk(node):
        if isinstance(node, dict):
            kind = node.get("type", "")
            if kind.endswith("DTYPE") and "addr" in node:
                types[node["addr"]] = node
            elif kind == "VAR":
                variables[node["name"]] = node["dtypep"]
            for value in node.values():
                walk(value)
        elif isinstance(node, list):
            for value in node:
                walk(value)

    walk(tree)
    prefix = top + "."
    ranges = {}
    for name, address in variables.items():
        if name.startswith(prefix):
            dims = resolve_dtype(types, address)
            if dims is not None:
                ranges[name[len(prefix):]] = dims
    return ranges


def split_name(name, ranges):
    """RTL variable and bit indices of a netlist register name"""
    for position in [m.start() for m in re.finditer(r"\[", name)] + [len(name)]:
        base = name[:position]
        rest = name[position:]
        if base in ranges and re.fullmatch(r"(\[\d+\])*", rest):
            return base, [int(index) for index in re.findall(r"\d+", rest)]
    return None, None


def rtl_indices(dims, indices):
    """RTL indices of a netlist bit, whose packed dimensions are numbered as one"""
    unpacked = [dim for dim in dims if not dim[2]]
    packed = [dim for dim in dims if dim[2]]
    if len(indices) == len(dims):
        result = list(indices)
    elif packed and len(indices) == len(unpacked) + 1:
        flat = indices[-1]
        inner = []
        for left, right, _ in reversed(packed):
            width = abs(left - right) + 1
            position = flat % width
            flat //= width
            inner.insert(0, right + position if left >= right else right - position)
        if flat:
            return None
        result = list(indices[:-1]) + inner
    else:
        return None
    for (left, right, _), index in zip(dims, result):
        if not min(left, right) <= index <= max(left, right):
            return None
    return result


def escaped(name):
    return "\\" + name + " "


def report_toggles(points_path, untoggled_paths):
    """Sign-off points whose register bits never toggled in any run"""
    idle = None
    for path in untoggled_paths:
        names = set(line.strip() for line in open(path) if line.strip())
        idle = names if idle is None else idle & names
    idle = idle or set()
    idle_bases = {}
    for name in idle:
        base = re.sub(r"\[\d+\]$", "", name)
        idle_bases[base] = idle_bases.get(base, 0) + 1
    counts = {}
    for line in open(points_path):
        match = re.match(r"(differs|undecided|unmatched) registers (\S+)", line)
        if not match:
            continue
        kind, name = match.groups()
        never = name in idle or name in idle_bases
        total, quiet = counts.get(kind, (0, 0))
        counts[kind] = (total + 1, quiet + (1 if never else 0))
    for kind in ("differs", "undecided", "unmatched"):
        total, quiet = counts.get(kind, (0, 0))
        print("replay_points: sign-off %s registers: %d listed, %d never toggled in %d runs"
              % (kind, total, quiet, len(untoggled_paths)))


def main():
    if sys.argv[1] == "--toggles":
        report_toggles(sys.argv[2], sys.argv[3:])
        return
    netlist, tree, points_path, output, top = sys.argv[1:6]
    instances = read_instances(netlist)
    ranges = read_rtl(tree, top)
    print("replay_points: %d instances in %s, %d RTL variables" % (len(instances), netlist, len(ranges)))
    # A netlist that this reader cannot parse (OpenROAD's writer puts the
    # first pin on the cell's line) would leave nothing to compare.
    if not instances or not any("DFF" in cell for cell, _, _ in instances):
        sys.exit("replay_points: FAIL, no instance or no register read from %s" % netlist)

    # Trace each gated clock to its port
    gate_source = {pins["GCLK"]: pins["CLK"] for cell, _, pins in instances if cell.startswith("ICG")}

    def domain(net):
        seen = 0
        while net in gate_source and seen < 8:
            net = gate_source[net]
            seen += 1
        return CLOCK_PORTS.get(net)

    # Pair every register bit with the RTL
    bitwise = []
    groups = {}
    unmapped = []
    for cell, instance, pins in instances:
        if "DFF" not in cell:
            continue
        clock = domain(pins.get("CLK", ""))
        if clock is None:
            sys.exit("replay_points: %s has clock net %s from no clock port" % (instance, pins.get("CLK")))
        name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
        base, indices = split_name(name, ranges)
        if base is None:
            unmapped.append(name)
            continue
        mapped = rtl_indices(ranges[base], indices)
        entry = (clock, name, base, mapped, instance)
        if mapped is not None:
            bitwise.append(entry)
        else:
            groups.setdefault(re.sub(r"\[\d+\]$", "", name), [])

    # Take a variable whose netlist bits fall outside its RTL range as recoded
    recoded = {}
    for entry in bitwise[:]:
        clock, name, base, indices, instance = entry
        if re.sub(r"\[\d+\]$", "", name) in groups:
            bitwise.remove(entry)
    for cell, instance, pins in instances:
        if "DFF" not in cell:
            continue
        name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match and match.group(1) in groups:
            recoded.setdefault(match.group(1), []).append((int(match.group(2)), instance, domain(pins["CLK"])))

    # Keep only recoded groups that read as one RTL word of at most 64 bits
    for key in list(recoded):
        base, indices = split_name(key, ranges)
        dims = ranges.get(base, [])
        unpacked = [dim for dim in dims if not dim[2]]
        width = 1
        for left, right, packed in dims:
            if packed:
                width *= abs(left - right) + 1
        if base is None or len(indices) != len(unpacked) or width > 64:
            unmapped.extend(key + "[%d]" % index for index, _, _ in recoded.pop(key))

    # Pair macro inputs, each qualified by its enables
    macros = []
    for cell, instance, pins in instances:
        for family, pin_list in MACRO_PINS.items():
            if cell.startswith(family):
                macros.append((instance, pin_list))

    # Match the sign-off points
    categories = {}
    compared_names = {entry[1] for entry in bitwise}
    compared_bases = {re.sub(r"\[\d+\]$", "", name) for name in compared_names}
    for line in open(points_path):
        match = re.match(r"(differs|undecided|unmatched) registers (\S+)", line)
        if not match:
            continue
        kind, name = match.groups()
        hit = name in compared_names or name in compared_bases or \
            any(name == key or name.startswith(key + "[") for key in recoded)
        total, found, missing = categories.get(kind, (0, 0, []))
        categories[kind] = (total + 1, found + (1 if hit else 0), missing + ([] if hit else [name]))

    # Write the comparison tasks
    # Each register bit is a plain assignment into a vector, so that the C++ stays
    # splittable, and its name is read from a file only when it differs.
    lines = ["// Generated replay comparison points", ""]
    for clock in ("core", "apb"):
        entries = [entry for entry in bitwise if entry[0] == clock]
        lines.append("localparam int Replay%sBits = %d;" % (clock.capitalize(), len(entries)))
        lines.append("logic [%d:0] %s_rtl_bits;" % (len(entries) - 1, clock))
        lines.append("logic [%d:0] %s_netlist_bits;" % (len(entries) - 1, clock))
        lines.append("task automatic sample_%s_registers();" % clock)
        names = []
        for index, (entry_clock, name, base, indices, instance) in enumerate(entries):
            rtl = "rtl_top." + base + "".join("[%d]" % value for value in indices)
            lines.append("  %s_rtl_bits[%d] = %s;" % (clock, index, rtl))
            lines.append("  %s_netlist_bits[%d] = ~netlist_top.%s.QN;" % (clock, index, escaped(instance)))
            names.append(name)
        lines.append("endtask")
        lines.append("")
        lines.append("task automatic compare_%s_recoded();" % clock)
        for key, bits in sorted(recoded.items()):
            if bits[0][2] != clock:
                continue
            bits.sort(reverse=True)
            code = "{" + ", ".join("~netlist_top.%s.QN" % escaped(instance) for _, instance, _ in bits) + "}"
            lines.append("  recoded(\"%s\", 64'(rtl_top.%s), 64'(%s));" % (key, key, code))
        lines.append("endtask")
        lines.append("")
        with open("%s.%s_names" % (output, clock), "w") as handle:
            handle.write("\n".join(names) + "\n")
    lines.append("task automatic compare_macros();")
    for instance, pin_list in macros:
        for pin_name, enable in pin_list:
            rtl = "rtl_top.%s.%s" % (instance, pin_name)
            gate = "netlist_top.%s.%s" % (escaped(instance), pin_name)
            label = "%s/%s" % (instance, pin_name)
            test = "%s !== %s" % (rtl, gate)
            if enable:
                qualifier = " & ".join("rtl_top.%s.%s" % (instance, part.strip()) for part in enable.split("&"))
                lines.append("  if ((%s) && %s) differs(\"macro pin\", \"%s\", 128'(%s), 128'(%s));"
                             % (qualifier, test, label, rtl, gate))
                lines.append("  else if (%s) idle_pin_differs(\"%s\");" % (test, label))
            else:
                lines.append("  if (%s) differs(\"macro pin\", \"%s\", 128'(%s), 128'(%s));" % (test, label, rtl, gate))
    lines.append("endtask")
    lines.append("")
    pin_count = sum(len(pin_list) for _, pin_list in macros)
    lines.append("localparam int ReplayRecodedRegisters = %d;" % len(recoded))
    lines.append("localparam int ReplayMacroPins = %d;" % pin_count)
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Report what is compared
    core = sum(1 for entry in bitwise if entry[0] == "core")
    print("replay_points: %d register bits by name (%d core, %d APB), %d recoded registers, %d macro pin groups on %d macros"
          % (len(bitwise), core, len(bitwise) - core, len(recoded), pin_count, len(macros)))
    for key, bits in sorted(recoded.items()):
        print("replay_points: recoded %s, %d netlist bits for %s" % (key, len(bits), ranges.get(key)))
    print("replay_points: %d netlist registers with no RTL name" % len(unmapped))
    for kind in ("differs", "undecided", "unmatched"):
        total, found, missing = categories.get(kind, (0, 0, []))
        print("replay_points: sign-off %s registers: %d listed, %d compared" % (kind, total, found))
        for name in missing[:10]:
            print("replay_points:   not compared: %s" % name)
    with open(output + ".unmapped", "w") as handle:
        handle.write("\n".join(sorted(unmapped)) + "\n")


if __name__ == "__main__":
    main()
