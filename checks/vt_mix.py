#!/usr/bin/env python3
"""Threshold voltage mix of a netlist's standard cells."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(FILLER\w*|DECAP\w*|TAPCELL\w*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="most SLVT, percent of standard cells")
    parser.add_argument("--macros", default="fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64")
    arguments = parser.parse_args()

    design = netlist.load(arguments.netlist)
    macros = set(arguments.macros.split())
    counts = {flavour: 0 for flavour in FLAVOURS}
    physical = {}
    macro_count = 0
    unknown = set()
    for master, _ in design.instances.values():
        match = CELL.match(master)
        if match and PHYSICAL.match(match.group(1)):
            kind = re.match(r"[A-Z]+", match.group(1)).group()
            physical[kind] = physical.get(kind, 0) + 1
        elif match:
            counts[match.group(2)] += 1
        elif master in macros:
            macro_count += 1
        else:
            unknown.add(master)
    if unknown:
        sys.exit(f"FAIL: masters of no known flavour: {' '.join(sorted(unknown)[:10])}")

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"FAIL: no standard cells in {arguments.netlist}")

    # table
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for flavour, name in FLAVOURS.items():
        print(f"{name:8} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.2f}%")
    print(f"{'total':8} {total:8d}")
    left_out = ", ".join(f"{count} {kind}" for kind, count in sorted(physical.items())) or "none"
    print(f"left out: {macro_count} macros; taps, fill and decap ({left_out})")

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"vt-mix {verdict}: {total} standard cells, LVT {100.0 * counts['L'] / total:.1f}%, "
          f"SLVT {share:.1f}% (limit {arguments.limit:g}%), RVT {100.0 * counts['R'] / total:.1f}%")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
