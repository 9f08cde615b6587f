"""Simulation copies of a netlist, and the bench's port connections."""
import argparse
import json
import sys


def fill_open_outputs(module):
    """Give each open cell output a fresh net of its own.

    Icarus takes no constant on an output port. A net that nothing else drives
    or reads is what an open output is, so the copy means the same. Open
    inputs keep their 'x', so that any logic that depends on one shows X at
    an output instead of a value a constant would have chosen.
    """
    used = [b for cell in module["cells"].values() for bits in cell["connections"].values()
            for b in bits if isinstance(b, int)]
    used += [b for port in module["ports"].values() for b in port["bits"] if isinstance(b, int)]
    fresh = max(used, default=1) + 1
    filled = 0
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "output":
                continue
            for i, b in enumerate(bits):
                if b == "x":
                    bits[i] = fresh
                    fresh += 1
                    filled += 1
    for name, port in module["ports"].items():
        if "x" in port["bits"]:
            sys.exit(f"FAIL port {name} has an open bit, which the bench cannot drive or compare")
    return filled


def copy(args):
    with open(args.netlist) as f:
        netlist = json.load(f)
    module = netlist["modules"][args.module]
    filled = fill_open_outputs(module)
    netlist["modules"] = {args.name: module}
    with open(args.out, "w") as f:
        json.dump(netlist, f)
    print(f"{args.name}: {filled} open cell outputs given their own nets")


def ports(args):
    with open(args.netlist) as f:
        module = json.load(f)["modules"][args.module]
    inputs, outputs = [], []
    for name, port in module["ports"].items():
        (inputs if port["direction"] == "input" else outputs).append((name, len(port["bits"])))
    if [n for n, _ in inputs if n in ("clk", "clear")] != ["clk", "clear"]:
        sys.exit("FAIL the design needs the inputs clk and clear")
    inputs = [(n, w) for n, w in inputs if n not in ("clk", "clear")]
    lines = [f"logic [{w - 1}:0] {n};" for n, w in inputs]
    lines += [f"localparam int OUTPUT_BITS = {sum(w for _, w in outputs)};",
              "wire [OUTPUT_BITS-1:0] expected, actual;"]
    for role, vector in (("reference", "expected"), ("candidate", "actual")):
        connections = [".clk(clk)", ".clear(clear)"]
        connections += [f".{name}({name})" for name, _ in inputs]
        low = 0
        for name, width in outputs:
            connections.append(f".{name}({vector}[{low + width - 1}:{low}])")
            low += width
        lines.append(f"{role} {role}_netlist (\n  " + ",\n  ".join(connections) + "\n);")
    lines.append("function automatic string output_name(int bit_index);")
    low = 0
    for name, width in outputs:
        lines.append(f"  if (bit_index < {low + width}) return $sformatf(\"{name}[%0d]\", bit_index - {low});")
        low += width
    lines.append("  return \"none\";\nendfunction")
    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(required=True)
command = commands.add_parser("copy")
command.add_argument("netlist")
command.add_argument("module")
command.add_argument("name")
command.add_argument("out")
command.set_defaults(run=copy)
command = commands.add_parser("ports")
command.add_argument("netlist")
command.add_argument("module")
command.add_argument("out")
command.set_defaults(run=ports)
args = parser.parse_args()
args.run(args)
