#!/usr/bin/env python3
"""Congestion map from global-route guides: guide area per tile over all signal
layers, drawn as a grey-scale picture (white is the most used tile)."""
import sys

guides, die_file, out_pgm = sys.argv[1:4]
tile_um = 2.0
x0, y0, x1, y1, units = (int(v) for v in open(die_file).read().split())
tile = int(tile_um * units)
columns = (x1 - x0) // tile + 1
rows = (y1 - y0) // tile + 1
demand = [[0.0] * columns for _ in range(rows)]

with open(guides) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) != 5:
            continue
        try:
            left, bottom, right, top = (int(v) for v in fields[:4])
        except ValueError:
            continue
        for row in range((bottom - y0) // tile, min(rows, (top - y0) // tile + 1)):
            for column in range((left - x0) // tile, min(columns, (right - x0) // tile + 1)):
                demand[row][column] += 1.0

peak = max(max(row) for row in demand) or 1.0
with open(out_pgm, "w") as picture:
    picture.write(f"P2\n{columns} {rows}\n255\n")
    for row in reversed(demand):
        picture.write(" ".join(str(int(255 * value / peak)) for value in row) + "\n")
print(f"congestion map {columns} x {rows} tiles of {tile_um} um, peak {peak:.0f} guides a tile")
