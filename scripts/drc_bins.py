#!/usr/bin/env python3
# ==============================================================================
# drc_bins.py                        Router violations against local density
# ==============================================================================
"""Bins the markers of a detailed-routing DRC report by the bins of
flow/density_map.tcl and compares them with the bins' cell share and pin
density. It reads two files and prints a table; it checks nothing.

    scripts/drc_bins.py DENSITY_CSV DRC_REPORT [LAYER]

A marker counts in the bin of its centre. Every line of the report must be
understood: an unparsed line stops the script with an error.
"""
import collections
import csv
import re
import sys


def read_density(path):
    rows = list(csv.DictReader(open(path)))
    if not rows:
        sys.exit(f"{path}: no bins")
    xs = sorted({float(r["x_um"]) for r in rows})
    size = xs[1] - xs[0]
    bins = {(int(r["ix"]), int(r["iy"])): r for r in rows}
    return bins, float(rows[0]["x_um"]), float(rows[0]["y_um"]), size


def read_markers(path, layer):
    kind = None
    markers = []
    box_re = re.compile(r"\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
    for number, line in enumerate(open(path), 1):
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.strip().startswith("srcs:") or not line.strip():
            continue
        elif (m := box_re.match(line)):
            if kind is None:
                sys.exit(f"{path}:{number}: box before any violation type")
            x = (float(m[1]) + float(m[3])) / 2
            y = (float(m[2]) + float(m[4])) / 2
            if layer is None or m[5] == layer:
                markers.append((kind, m[5], x, y))
        else:
            sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return markers


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    bins, x0, y0, size = read_density(sys.argv[1])
    markers = read_markers(sys.argv[2], sys.argv[3] if len(sys.argv) == 4 else None)
    count = collections.Counter()
    for kind, layer, x, y in markers:
        key = (int((x - x0) // size), int((y - y0) // size))
        count[key] += 1
    # Group the bins with free area by cell share, in steps of 10%.
    groups = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for key, row in bins.items():
        free = float(row["free_um2"])
        if free < 20:
            continue
        share = float(row["cell_share"])
        step = min(int(share * 10), 9)
        g = groups[step]
        g[0] += 1
        g[1] += count.get(key, 0)
        g[2] += free
        g[3] += int(row["signal_pins"])
    print(f"{len(markers)} markers; bins of {size:.2f} um with at least 20 um2 free")
    print("cell share   bins   markers   markers/100um2   pins/um2")
    for step in sorted(groups):
        n, m, free, pins = groups[step]
        print(f"{step * 10:3d}-{step * 10 + 10:3d}%   {n:5d}   {m:7d}   {100 * m / free:14.2f}   {pins / free:8.2f}")
    print("ten bins with the most markers (ix, iy, x um, y um, markers, cell share, pins/um2):")
    for key, m in count.most_common(10):
        row = bins.get(key)
        if row is None:
            print(f"  {key} outside the core bins: {m}")
            continue
        free = float(row["free_um2"])
        pins = int(row["signal_pins"]) / free if free else 0.0
        print(f"  {key[0]:3d} {key[1]:3d} {float(row['x_um']):8.2f} {float(row['y_um']):8.2f} {m:6d} "
              f"{float(row['cell_share']):6.2f} {pins:6.2f}")


if __name__ == "__main__":
    main()
