#!/usr/bin/env python3
# ============================================================================
# vt_shares.py : cells by threshold voltage at each stage
# ============================================================================
"""Usage: vt_shares.py --level LEVEL --stages DIR [--stages DIR ...] --out FILE

Counts the logic cells of each stage's netlist (DIR/STAGE/LEVEL.v) by
threshold voltage, leaving out taps, fillers and decaps, which serve no
path. Exits 1 when a netlist named by a stage folder is missing or holds no
logic cell, or when a share of SLVT is above 35% (or --slvt-limit).
"""

import argparse
import os
import re
import sys

STAGES = ["synth", "place", "cts", "clock", "groute", "hold", "route", "final"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s+(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.M)
SLVT_LIMIT = 35.0


def shares(path):
    with open(path) as handle:
        text = handle.read()
    counts = {"R": 0, "L": 0, "SL": 0}
    for name, flavor in CELL.findall(text):
        if not PHYSICAL.match(name):
            counts[flavor] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stages", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT, help="highest SLVT share, %%")
    args = parser.parse_args()

    lines = [f"{'build':40s} {'stage':8s} {'cells':>7s} {'RVT':>7s} {'LVT':>7s} {'SLVT':>7s}"]
    failed = []
    for folder in args.stages:
        found = 0
        for stage in STAGES:
            if not os.path.isdir(os.path.join(folder, stage)):
                continue
            path = os.path.join(folder, stage, f"{args.level}.v")
            if not os.path.isfile(path):
                failed.append(f"no netlist {path}")
                continue
            counts = shares(path)
            total = sum(counts.values())
            if total == 0:
                failed.append(f"no logic cell in {path}")
                continue
            found += 1
            share = {flavor: 100.0 * count / total for flavor, count in counts.items()}
            lines.append(f"{folder:40s} {stage:8s} {total:7d} {share['R']:6.1f}% {share['L']:6.1f}% "
                         f"{share['SL']:6.1f}%")
            if share["SL"] > args.slvt_limit:
                failed.append(f"{path}: SLVT {share['SL']:.1f}% above {args.slvt_limit:g}%")
        if not found:
            failed.append(f"no stage netlist under {folder}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failed:
        print(f"FAIL {failure}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
