#!/usr/bin/env python3
"""Prove that flow/carry_chains.py changed no logic of a netlist."""
# Only CCU2C cells may differ. Their outputs that the rest of the design reads
# are proven equal by SAT over Yosys's CCU2C model, a batch of chains at a time.
import argparse
import concurrent.futures
import json
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from carry_chains import chains_of  # noqa: E402

CARRY_PORTS = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN", "S0", "S1", "COUT")
OUTPUTS = ("S0", "S1", "COUT")


def load(path, module):
    design = json.load(open(path))
    if module not in design["modules"]:
        sys.exit(f"no module {module} in {path}")
    return design["modules"][module]


def bit_text(bit):
    if isinstance(bit, int):
        return f"n{bit}"
    return {"0": "1'b0", "1": "1'b1", "x": "1'bx"}[bit]


def write_module(name, carries, inputs, outputs, out):
    out.write(f"module {name} (\n")
    ports = [f"  input n{bit}" for bit in sorted(inputs)] + [f"  output o{bit}" for bit in sorted(outputs)]
    out.write(",\n".join(ports) + "\n);\n")
    driven = set()
    for cell_name, cell in sorted(carries.items()):
        connections = []
        for port in CARRY_PORTS:
            bit = cell["connections"][port][0]
            if port in OUTPUTS:
                if isinstance(bit, int):
                    out.write(f"  wire n{bit};\n")
                    driven.add(bit)
                    connections.append(f".{port}(n{bit})")
                else:
                    connections.append(f".{port}()")
            else:
                connections.append(f".{port}({bit_text(bit)})")
        parameters = ", ".join(f".{key}({value_text(cell['parameters'][key])})"
                               for key in ("INIT0", "INIT1", "INJECT1_0", "INJECT1_1"))
        out.write(f"  CCU2C #({parameters}) c{len(driven)}_{abs(hash(cell_name)) % 10**8} ("
                  + ", ".join(connections) + ");\n")
    for bit in sorted(outputs):
        if bit in driven:
            out.write(f"  assign o{bit} = n{bit};\n")
        else:
            out.write(f"  assign o{bit} = 1'bx;\n")
    out.write("endmodule\n")


def value_text(value):
    if set(value) <= {"0", "1"}:
        return f"16'b{value}"
    return f'"{value.strip()}"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("module")
    args = parser.parse_args()

    gold, gate = load(args.before, args.module), load(args.after, args.module)
    if gold["ports"] != gate["ports"] or gold["netnames"] != gate["netnames"]:
        sys.exit("ports or net names differ")
    if set(gold["cells"]) != set(gate["cells"]):
        sys.exit("cell names differ")
    changed = [name for name, cell in gold["cells"].items()
               if cell["type"] != "CCU2C" and cell != gate["cells"][name]]
    if changed:
        sys.exit(f"{len(changed)} cells other than CCU2C changed, first {changed[0]}")

    gold_carries = {n: c for n, c in gold["cells"].items() if c["type"] == "CCU2C"}
    gate_carries = {n: c for n, c in gate["cells"].items() if c["type"] == "CCU2C"}
    if not gold_carries:
        sys.exit("no CCU2C to compare")
    # bits read outside the carry cells
    read = set()
    for cell in gold["cells"].values():
        if cell["type"] == "CCU2C":
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                read.update(bit for bit in bits if isinstance(bit, int))
    for port in gold["ports"].values():
        if port["direction"] != "input":
            read.update(bit for bit in port["bits"] if isinstance(bit, int))

    # Chains are independent, so they are proven in batches, each its own
    # pair of modules and its own SAT problem.
    chains = chains_of(gold_carries)
    batches = [chains[i:i + BATCH] for i in range(0, len(chains), BATCH)]
    with tempfile.TemporaryDirectory(dir="/tmp") as work:
        jobs, proven_outputs = [], 0
        for number, batch in enumerate(batches):
            names = [name for chain in batch for name in chain]
            gold_part = {name: gold_carries[name] for name in names}
            gate_part = {name: gate_carries[name] for name in names}
            inputs, outputs = ports_of(gold_part, gate_part, read)
            proven_outputs += len(outputs)
            source = os.path.join(work, f"batch{number}.v")
            with open(source, "w") as out:
                write_module("gold", gold_part, inputs, outputs, out)
                write_module("gate", gate_part, inputs, outputs, out)
            jobs.append(source)
        workers = int(os.environ.get("JOBS", "0")) or max(1, (os.cpu_count() or 2) // 2)
        with concurrent.futures.ThreadPoolExecutor(workers) as pool:
            results = list(pool.map(prove, jobs))
        failed = [(source, text) for source, (code, text) in zip(jobs, results) if code != 0]
        if failed:
            sys.stdout.write(failed[0][1][-3000:])
            sys.exit(f"carry cells not proven equivalent in {len(failed)} of {len(batches)} batches")
    print(f"carry cells equivalent: {len(gold_carries)} cells in {len(chains)} chains, "
          f"{proven_outputs} outputs proven in {len(batches)} batches")


BATCH = 32


def prove(source):
    # NO_INCLUDES leaves out the flip-flop and I/O models, which the library
    # otherwise includes twice; the carry and LUT models stay in.
    script = ("read_verilog -D NO_INCLUDES +/lattice/cells_sim_ecp5.v; "
              f"read_verilog {source}; hierarchy -check; proc; flatten; opt_clean; "
              "miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter; "
              "sat -verify -prove trigger 0 -enable_undef -set-def-inputs miter")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env={**os.environ, "TMPDIR": "/tmp"})
    return result.returncode, result.stdout + result.stderr


def ports_of(gold_part, gate_part, read):
    inputs, outputs = set(), set()
    for carries in (gold_part, gate_part):
        driven = {cell["connections"][p][0] for cell in carries.values() for p in OUTPUTS}
        for cell in carries.values():
            for port in CARRY_PORTS:
                bit = cell["connections"][port][0]
                if port not in OUTPUTS and isinstance(bit, int) and bit not in driven:
                    inputs.add(bit)
        outputs |= {bit for bit in driven if isinstance(bit, int) and bit in read}
    return inputs - outputs, outputs


if __name__ == "__main__":
    main()
