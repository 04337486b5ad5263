#!/usr/bin/env python3
"""Compare the logic sources of data inputs between two stages of the flow."""

import sys


def load(path):
    table = {}
    with open(path) as lines:
        for line in lines:
            pin, source = line.rstrip("\n").split(" ", 1)
            table[pin] = source
    return table


def main():
    before_path, after_path = sys.argv[1:3]
    before, after = load(before_path), load(after_path)
    common = sorted(set(before) & set(after))
    if not common:
        print(f"logic-sources FAIL: no input pins in common between {before_path} and {after_path}")
        return 1
    changed = [pin for pin in common if before[pin] != after[pin]]
    for pin in changed[:20]:
        print(f"  {pin}: {before[pin]} -> {after[pin]}")
    if changed:
        print(f"logic-sources FAIL: {len(changed)} of {len(common)} data inputs changed source")
        return 1
    print(f"logic-sources PASS: {len(common)} data inputs keep their source "
          f"({len(before) - len(common)} only before, {len(after) - len(common)} only after)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
