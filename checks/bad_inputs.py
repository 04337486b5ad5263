#!/usr/bin/env python3
"""Broken inputs for the checks' own tests, written under build/ at run time."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_trace  # noqa: E402


def rewrite_pin(text, instance, pin, net):
    """Reconnect one pin of one instance in the netlist text; net None leaves it open."""
    start = re.search(rf"^\s*\w+\s+\\?{re.escape(instance)}\s*\(", text, re.MULTILINE)
    if not start:
        sys.exit(f"FAIL: instance {instance} not found in the text")
    end = text.index(";", start.end())
    body = text[start.end():end]
    connection = re.search(rf"\.{pin}\s*\(([^()]*)\)", body)
    if not connection:
        sys.exit(f"FAIL: {instance} has no pin {pin} in the text")
    new = f".{pin}({'' if net is None else net})"
    body = body[:connection.start()] + new + body[connection.end():]
    return text[:start.end()] + body + text[end:], connection.group(1).strip()


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else f"\\{net} "


def scan(arguments):
    """The middle flop of a chain takes its predecessor's scan input, so one flop is bypassed."""
    design = netlist.load(arguments.input)
    graph = scan_trace.Graph(design)
    net = graph.resolve(f"scan_in[{arguments.chain}]")
    members = []
    while True:
        scan_inputs, _ = graph.forward(net)
        if len(scan_inputs) != 1:
            break
        members.append(scan_inputs[0][0])
        net = graph.pin(members[-1], "QN")
    if len(members) < 4:
        sys.exit(f"FAIL: chain {arguments.chain} has {len(members)} flops, too few to break")
    target = members[len(members) // 2]
    bypassed = members[len(members) // 2 - 1]
    source = design.instances[bypassed][1]["SI"]
    with open(arguments.input) as handle:
        text = handle.read()
    text, old = rewrite_pin(text, target, "SI", escaped(source))
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"chain {arguments.chain}: SI of {target} moved from {old} to {source}, bypassing {bypassed}")


def reset(arguments):
    """The first core reset register loses its D input."""
    design = netlist.load(arguments.input)
    graph = scan_trace.Graph(design)
    pending = [graph.resolve("rst_n")]
    flops = []
    for _ in range(6):
        following = []
        for net in pending:
            for name, pin in graph.loads.get(net, []):
                master = graph.master(name)
                if pin == "D" and scan_trace.base(master).startswith(("SDF", "DFF")):
                    flops.append(name)
                elif pin == "A" and scan_trace.inversion(master) is not None:
                    following.append(graph.pin(name, "Y"))
        pending = [net for net in following if net]
        if flops:
            break
    if len(flops) != 1:
        sys.exit(f"FAIL: expected one register behind rst_n, found {len(flops)}")
    with open(arguments.input) as handle:
        text = handle.read()
    text, old = rewrite_pin(text, flops[0], "D", None)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"reset: D of {flops[0]} cut from {old}")


def vt(arguments):
    """Ten logic cells with three SLVT (30%), plus fill and decap that must not dilute them."""
    cells = ["INVx1_ASAP7_75t_L"] * 7 + ["INVx1_ASAP7_75t_SL"] * 3
    lines = ["module capim_td (a, y);", "  input a;", "  output y;", "  wire [10:0] n;", "  assign n[0] = a;"]
    for index, master in enumerate(cells):
        lines.append(f"  {master} cell{index} (.A(n[{index}]), .Y(n[{index + 1}]));")
    lines.append("  assign y = n[10];")
    for index in range(4):
        lines.append(f"  FILLER_ASAP7_75t_L fill{index} ();")
    for index in range(2):
        lines.append(f"  DECAPx1_ASAP7_75t_L decap{index} ();")
    lines.append("  TAPCELL_ASAP7_75t_L tap0 ();")
    lines.append("endmodule")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"vt: 10 logic cells, 3 SLVT, with fill, decap and a tap, in {arguments.output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["scan", "reset", "vt"])
    parser.add_argument("output")
    parser.add_argument("--input")
    parser.add_argument("--chain", type=int, default=7)
    arguments = parser.parse_args()
    if arguments.kind != "vt" and not arguments.input:
        sys.exit("FAIL: --input is needed")
    {"scan": scan, "reset": reset, "vt": vt}[arguments.kind](arguments)


if __name__ == "__main__":
    main()
