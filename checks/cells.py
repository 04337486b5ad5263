#!/usr/bin/env python3
"""Cell models for netlist simulation, one file for the L, SL and R flavours."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

FLAVOURS = ("L", "SL", "R")
KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
PHYSICAL = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
MODULE = re.compile(r"^module\s+(\w+).*?^endmodule\s*$", re.MULTILINE | re.DOTALL)
PRIMITIVE = re.compile(r"^`ifdef _udp_def_\w+.*?^`endif\s*$", re.MULTILINE | re.DOTALL)


def modules(text):
    return [(match.group(1), match.group()) for match in MODULE.finditer(text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seq", default=os.path.join(os.path.dirname(__file__), "asap7_seq.v"))
    parser.add_argument("--netlist", action="append", default=[], help="fail on masters without a model")
    parser.add_argument("--models", nargs="*", default=[], help="macro models already on the command line")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("FAIL: FLOW_HOME is not set")
    kit = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")

    # combinational cells from the kit, its UDPs left out
    kit_cells = []
    for group in KIT_GROUPS:
        files = glob.glob(os.path.join(kit, f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(files) != 1:
            sys.exit(f"FAIL: expected one kit model for {group} in {kit}, found {len(files)}")
        with open(files[0]) as handle:
            kit_cells += modules(PRIMITIVE.sub("", handle.read()))
    if len(kit_cells) < 150:
        sys.exit(f"FAIL: only {len(kit_cells)} kit cells read from {kit}")

    # our sequential cells and their behaviour modules
    with open(arguments.seq) as handle:
        own = modules(handle.read())
    own_cells = [(name, text) for name, text in own if name.endswith("_ASAP7_75t_R")]
    behaviour = [text for name, text in own if not name.endswith("_ASAP7_75t_R")]
    replaced = {name for name, _ in own_cells}
    kit_cells = [(name, text) for name, text in kit_cells if name not in replaced]

    lines = ["`timescale 1ns/10ps", ""]
    lines += behaviour
    defined = set()
    for flavour in FLAVOURS:
        suffix = f"_ASAP7_75t_{flavour}"
        for name, text in kit_cells + own_cells:
            lines.append(text.replace("_ASAP7_75t_R", suffix))
            defined.add(name.replace("_ASAP7_75t_R", suffix))
        for name in PHYSICAL:
            lines.append(f"module {name}{suffix};\nendmodule")
            defined.add(name + suffix)

    for path in arguments.models:
        with open(path) as handle:
            defined.update(name for name, _ in modules(handle.read()))
    for path in arguments.netlist:
        design = netlist.load(path)
        missing = sorted({master for master, _ in design.instances.values()} - defined)
        if missing:
            sys.exit(f"FAIL: no model for {len(missing)} masters of {path}: {' '.join(missing[:20])}")

    with open(arguments.output, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")
    print(f"cells: {len(defined)} models ({len(kit_cells)} kit and {len(own_cells)} own per flavour) in {arguments.output}")


if __name__ == "__main__":
    main()
