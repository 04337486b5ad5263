#!/usr/bin/env python3
"""Scan chains of a netlist, traced from scan_in to scan_out through buffers and inverters."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
CHAIN_CLOCKS = {chain: "clk" for chain in range(15)} | {15: "pclk"}


def base(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", master)


def inversion(master):
    """0 for a buffer, 1 for an inverter, None for anything else."""
    name = base(master)
    if name.startswith(("BUF", "HB")):
        return 0
    if name.startswith(("INV", "CKINV")):
        return 1
    return None


class Graph:
    def __init__(self, design):
        self.design = design
        self.alias = {}
        for left, right in design.assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in design.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                if pin in OUTPUT_PINS or pin.endswith("_out"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = {self.resolve(bit): bit for bit in design.port_bits("output")}
        self.inputs = {self.resolve(bit): bit for bit in design.port_bits("input")}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def master(self, name):
        return self.design.instances[name][0]

    def pin(self, name, pin):
        net = self.design.instances[name][1].get(pin)
        return None if net is None else self.resolve(net)

    def forward(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        found_si = []
        found_ports = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inverted = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in self.outputs:
                found_ports.append((self.outputs[current], inverted))
            for name, pin in self.loads.get(current, []):
                master = self.master(name)
                if pin == "SI" and base(master).startswith("SDF"):
                    found_si.append((name, inverted))
                elif pin == "A" and inversion(master) is not None:
                    output = self.pin(name, "Y")
                    if output is not None:
                        pending.append((output, inverted ^ inversion(master)))
        return found_si, found_ports

    def backward(self, net, through_gates=True):
        """The input port behind a net, through buffers, inverters and clock gates."""
        for _ in range(200):
            if net in self.inputs:
                return self.inputs[net]
            if net not in self.driver:
                return None
            name, _ = self.driver[net]
            master = self.master(name)
            if inversion(master) is not None:
                net = self.pin(name, "A")
            elif through_gates and base(master).startswith("ICG"):
                net = self.pin(name, "CLK")
            else:
                return None
            if net is None:
                return None
        return None


def trace(design, chains):
    graph = Graph(design)
    flops = {name for name, (master, _) in design.instances.items() if base(master).startswith("SDF")}
    gates = {name for name, (master, _) in design.instances.items() if base(master).startswith("ICG")}
    placed = {}
    results = []

    for chain in range(chains):
        port = f"scan_in[{chain}]"
        result = {"chain": chain, "length": 0, "inverting": 0, "clock": CHAIN_CLOCKS.get(chain), "problems": []}
        net = graph.resolve(port)
        if net not in graph.inputs:
            result["problems"].append(f"no input port {port}")
            results.append(result)
            continue
        inverted = 0
        members = []
        while True:
            scan_inputs, ports = graph.forward(net)
            if len(scan_inputs) > 1:
                names = ", ".join(name for name, _ in scan_inputs[:3])
                result["problems"].append(f"after {len(members)} flops the path fans out to {len(scan_inputs)} scan inputs ({names})")
                break
            if scan_inputs:
                name, extra = scan_inputs[0]
                if name in placed:
                    result["problems"].append(f"{name} is reached again (already on chain {placed[name]})")
                    break
                placed[name] = chain
                members.append(name)
                inverted ^= extra ^ 1
                net = graph.pin(name, "QN")
                if net is None:
                    result["problems"].append(f"{name} has no QN net")
                    break
                continue
            # the last flop may also drive a functional output
            wanted = f"scan_out[{chain}]"
            ports = [(port_name, extra) for port_name, extra in ports if port_name.startswith("scan_out[")]
            if [port_name for port_name, _ in ports] != [wanted]:
                ended = ", ".join(port_name for port_name, _ in ports) or "no scan output"
                last = members[-1] if members else port
                result["problems"].append(f"ends after {len(members)} flops at {last}, which reaches {ended}")
                break
            inverted ^= ports[0][1]
            result["length"] = len(members)
            result["inverting"] = inverted
            break

        # clock and scan enable of every member
        for name in members:
            root = graph.backward(graph.pin(name, "CLK") or "")
            if root != result["clock"]:
                result["problems"].append(f"{name} is clocked from {root or 'no port'}, not {result['clock']}")
                break
        for name in members:
            if graph.backward(graph.pin(name, "SE") or "", through_gates=False) != "scan_en":
                result["problems"].append(f"scan enable of {name} does not come from scan_en")
                break
        results.append(result)

    orphans = sorted(flops - set(placed))
    loose_gates = sorted(name for name in gates
                         if graph.backward(graph.pin(name, "SE") or "", through_gates=False) != "scan_en")
    return results, orphans, loose_gates, len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--json", help="chain table for the flush testbench")
    parser.add_argument("--mem", help="one word per chain: bit 20 inverting, bits 19:0 length")
    arguments = parser.parse_args()

    design = netlist.load(arguments.netlist)
    results, orphans, loose_gates, flop_count = trace(design, arguments.chains)

    print(f"{'chain':>5} {'clock':6} {'flops':>6} {'inverting':>9}  problems")
    for result in results:
        print(f"{result['chain']:5d} {result['clock']:6} {result['length']:6d} {'yes' if result['inverting'] else 'no':>9}  "
              f"{'; '.join(result['problems']) or '-'}")
    on_chains = sum(result["length"] for result in results)
    print(f"scan flops: {flop_count}, on chains: {on_chains}, on no chain: {len(orphans)}")
    if orphans:
        print(f"on no chain: {' '.join(orphans[:10])}")
    if loose_gates:
        print(f"clock gates whose SE does not come from scan_en: {len(loose_gates)} ({' '.join(loose_gates[:5])})")

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"chains": results, "orphans": orphans, "loose_gates": loose_gates, "flops": flop_count}, handle, indent=1)
    if arguments.mem:
        with open(arguments.mem, "w") as handle:
            for result in results:
                word = result["length"] | (result["inverting"] << 20) if not result["problems"] else 0
                handle.write(f"{word:06x}\n")

    if flop_count == 0:
        sys.exit("FAIL: no scan flops in the netlist")
    if any(result["problems"] for result in results) or orphans or loose_gates:
        sys.exit("scan trace FAIL")
    print(f"scan trace PASS: {arguments.chains} chains, {on_chains} flops")


if __name__ == "__main__":
    main()
