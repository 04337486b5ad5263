#!/usr/bin/env python3
"""Copy of a netlist for simulation, with instances renamed where they share a net's name.

stitch.tcl gives each scan enable buffer the name of the net it drives (scan_enable_leaf0 is
both), which Verilog forbids in one scope, so Icarus and Verilator reject the netlist as written.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

HEADER = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    design = netlist.load(arguments.input)
    names = set(design.wires) | {bit.split("[")[0] for bit in design.port_bits()}
    clashes = {name for name in design.instances if name in names}

    renamed = 0
    with open(arguments.input) as source, open(arguments.output, "w") as target:
        for line in source:
            match = HEADER.match(line)
            if match:
                name = match.group(2).strip()
                if name.lstrip("\\") in clashes:
                    line = f"{match.group(1)}{name.lstrip(chr(92))}_instance{line[match.end(2):]}"
                    renamed += 1
            target.write(line)

    if renamed != len(clashes):
        sys.exit(f"FAIL: {len(clashes)} instances share a net's name but {renamed} were renamed")
    if clashes:
        example = sorted(clashes)[0]
        print(f"WARNING: {len(clashes)} instances share a net's name (e.g. {example}), renamed *_instance for simulation")
    print(f"netlist: {len(design.instances)} instances written to {arguments.output}")


if __name__ == "__main__":
    main()
