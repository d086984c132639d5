"""Zero-delay cell models from Liberty functions"""

import gzip
import re
import sys

SEQUENTIAL = {
    "SDFH": "module {name} (QN, D, SE, SI, CLK);\n"
            "  output QN;\n  input D, SE, SI, CLK;\n  reg state;\n"
            "  always @(posedge CLK) state <= SE ? SI : D;\n"
            "  assign QN = ~state;\nendmodule\n",
    "DFFHQN": "module {name} (QN, D, CLK);\n"
              "  output QN;\n  input D, CLK;\n  reg state;\n"
              "  always @(posedge CLK) state <= D;\n"
              "  assign QN = ~state;\nendmodule\n",
    "DFFASRHQN": "module {name} (QN, D, RESETN, SETN, CLK);\n"
                 "  output QN;\n  input D, RESETN, SETN, CLK;\n  reg state;\n"
                 "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                 "    if (!RESETN) state <= 1'b0;\n"
                 "    else if (!SETN) state <= 1'b1;\n"
                 "    else state <= D;\n"
                 "  assign QN = ~state;\nendmodule\n",
    "ICG": "module {name} (GCLK, ENA, SE, CLK);\n"
           "  output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n"
           "  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;\n"
           "  assign GCLK = CLK & open;\nendmodule\n",
}


def translate(function):
    """Liberty boolean expression to Verilog"""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_&|^~() ]", text):
        raise ValueError("unparsed function: " + function)
    return text


def read_cells(paths, wanted):
    """Pins and functions of the wanted cells"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    name = match.group(1)
                    cell = name if name in wanted and name not in cells else None
                    if cell:
                        cells[cell] = {"pins": [], "functions": {}}
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(input|output|inout)\"?", line)
                if match and pin:
                    cells[cell]["pins"].append((pin, match.group(1)))
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cells[cell]["functions"][pin] = match.group(1)
    return cells


def model(name, cell):
    for prefix, text in SEQUENTIAL.items():
        if name.startswith(prefix):
            return text.format(name=name)
    pins = cell["pins"]
    ports = ", ".join(pin for pin, _ in pins)
    lines = ["module %s (%s);" % (name, ports)]
    for pin, direction in pins:
        lines.append("  %s %s;" % (direction, pin))
    for pin, direction in pins:
        if direction == "output":
            if pin not in cell["functions"]:
                raise ValueError("%s: output %s has no function" % (name, pin))
            lines.append("  assign %s = %s;" % (pin, translate(cell["functions"][pin])))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    netlist, output = sys.argv[1], sys.argv[2]
    libraries = sys.argv[3:]
    text = open(netlist).read()
    wanted = set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s", text, re.M))
    print("cell_models: %d cell types in %s" % (len(wanted), netlist))
    cells = read_cells(libraries, wanted)
    missing = sorted(wanted - set(cells))
    if missing:
        sys.exit("cell_models: no Liberty for " + " ".join(missing))
    with open(output, "w") as handle:
        for name in sorted(cells):
            handle.write(model(name, cells[name]))
    print("cell_models: wrote %d models to %s" % (len(cells), output))


if __name__ == "__main__":
    main()
