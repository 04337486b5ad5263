#!/usr/bin/env python3
"""Core outline for the final drop, from the base's routed area and the allocator's share.

usage: outline.py UTILIZATION_LOG ALLOC_STAT TOP_STAT [--growth 0.08]

The routed area counts cells with their buffers, taps, the clock tree and hold cells, and
leaves out fill and decap. The final drop adds about 8% to the allocator's logic, taken as
that share of the routed cell area. Macros are added, the sum is divided by the target
utilization, and the core is a 1.4:1 rectangle with the west and east edges long, snapped to
the site width and row height.
"""
import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 8 * ROW_HEIGHT
TARGET_UTILIZATION = 0.56
ASPECT = 1.4


def read_kinds(path):
    kinds = {}
    for line in open(path):
        match = re.match(r"^(cells|taps|macros|fill|decap)\s+(\d+)\s+([\d.]+)$", line.strip())
        if match:
            kinds[match.group(1)] = float(match.group(3))
    missing = {"cells", "taps", "macros"} - kinds.keys()
    if missing:
        sys.exit(f"outline: {path} has no line for {', '.join(sorted(missing))}")
    return kinds


def read_chip_area(path):
    for line in open(path):
        match = re.search(r"Chip area for module '\\?(\S+)': ([\d.]+)", line)
        if match:
            return float(match.group(2))
    sys.exit(f"outline: {path} has no chip area")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("utilization")
    parser.add_argument("alloc_stat")
    parser.add_argument("top_stat")
    parser.add_argument("--growth", type=float, default=0.08)
    args = parser.parse_args()

    kinds = read_kinds(args.utilization)
    alloc_share = read_chip_area(args.alloc_stat) / read_chip_area(args.top_stat)
    routed = kinds["cells"] + kinds["taps"]
    extra = args.growth * alloc_share * kinds["cells"]
    total = routed + extra + kinds["macros"]
    core_area = total / TARGET_UTILIZATION

    width = math.sqrt(core_area / ASPECT)
    sites = math.ceil(width / SITE_WIDTH)
    rows = math.ceil(width * ASPECT / ROW_HEIGHT)
    core_width = sites * SITE_WIDTH
    core_height = rows * ROW_HEIGHT
    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_height + 2 * CORE_MARGIN

    print(f"routed cells {kinds['cells']:.1f} um2, taps {kinds['taps']:.1f} um2, macros {kinds['macros']:.1f} um2")
    print(f"allocator share of synthesized logic {100 * alloc_share:.1f}%, final drop's extra logic {extra:.1f} um2")
    print(f"total {total:.1f} um2, core at {100 * TARGET_UTILIZATION:.0f}%: {core_area:.1f} um2")
    print(f"core {core_width:.3f} x {core_height:.3f} um ({sites} sites, {rows} rows), {core_width * core_height:.1f} um2")
    print(f"die {die_width:.3f} x {die_height:.3f} um, die_area_um2 {die_width * die_height:.1f}")


if __name__ == "__main__":
    main()
