#!/usr/bin/env python3
# ============================================================================
# hold_summary.py : hold cell classes by need, text and list table
# ============================================================================
"""Usage: hold_summary.py --level LEVEL --hold DIR --run NAME --commit SHA
                       --text FILE --rst FILE

Reads the chain list and the table that the hold cell script wrote into DIR
and gives, for each class, its cells by what the slack without their chain
leaves: under zero (needed), under the repair margin, or above it (spare).
Exits 1 unless the table passed and the classes hold its total.
"""

import argparse
import collections
import csv
import os
import re
import statistics
import sys

NEEDS = ["fails", "margin", "spare", "untimed"]


def fail(message):
    print(f"hold summary: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    table_path = os.path.join(args.hold, "table.txt")
    chains_path = os.path.join(args.hold, "chains.tsv")
    for path in (table_path, chains_path):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    with open(table_path) as handle:
        table = handle.read()
    if not re.search(r"^result PASS$", table, re.M):
        fail(f"{table_path} did not pass")
    total = re.search(r"^total\s+(\d+)\s+(\d+)\s+([0-9.]+)", table, re.M)
    margin = re.search(r"within the (\S+) ps margin", table)
    stages = re.search(r"^cells by stage: (.*)$", table, re.M)
    database = re.search(r"^database: (\S+)", open(os.path.join(args.hold, "hold_cells.log")).read()
                         if os.path.isfile(os.path.join(args.hold, "hold_cells.log")) else "", re.M)
    if not (total and margin and stages):
        fail(f"unparsed totals in {table_path}")

    # Classes in the table's order
    order = []
    for line in table.splitlines()[1:]:
        if not line.strip() or line.startswith("total"):
            break
        if line.split()[0] not in order:
            order.append(line.split()[0])

    classes = collections.OrderedDict((name, {"cells": 0, "chains": 0, "area": 0.0, "modes": set(),
                                              "needs": collections.Counter(), "causes": collections.Counter(),
                                              "stages": collections.Counter(), "skews": []})
                                      for name in order)
    with open(chains_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["class"] not in classes:
                fail(f"class {row['class']} of {row['chain']} is not in the table")
            entry = classes[row["class"]]
            cells = int(row["cells"])
            entry["cells"] += cells
            entry["chains"] += 1
            entry["area"] += float(row["area_um2"])
            entry["modes"].add(row["mode"])
            entry["needs"][row["need"]] += cells
            entry["causes"][row["cause"]] += cells
            entry["stages"][row["stages"]] += cells
            if row["skew_ps"] != "-":
                entry["skews"].append(float(row["skew_ps"]))

    cells = sum(entry["cells"] for entry in classes.values())
    chains = sum(entry["chains"] for entry in classes.values())
    if cells != int(total.group(1)) or chains != int(total.group(2)):
        fail(f"the chain list holds {cells} cells in {chains} chains, the table {total.group(1)} in {total.group(2)}")

    # ------------------------------------------------------------------------
    # Text table
    # ------------------------------------------------------------------------
    lines = [f"level       {args.level}"]
    if database:
        lines.append(f"database    {database.group(1)}")
    lines += [f"margin      {margin.group(1)} ps", f"stages      {stages.group(1)}", "",
              f"{'class':<16} {'cells':>6} {'chains':>6} {'area_um2':>8} {'fails':>6} {'margin':>6} "
              f"{'spare':>6} {'skew50':>6} {'cause':<12} {'stages'}"]
    for name, entry in classes.items():
        skew = f"{statistics.median(entry['skews']):.1f}" if entry["skews"] else "-"
        stage_text = " ".join(f"{stage} {count}" for stage, count in entry["stages"].most_common())
        lines.append(f"{name:<16} {entry['cells']:>6d} {entry['chains']:>6d} {entry['area']:>8.2f} "
                     f"{entry['needs']['fails']:>6d} {entry['needs']['margin']:>6d} {entry['needs']['spare']:>6d} "
                     f"{skew:>6} {entry['causes'].most_common(1)[0][0]:<12} {stage_text}")
    needs = collections.Counter()
    for entry in classes.values():
        needs.update(entry["needs"])
    lines.append(f"{'total':<16} {cells:>6d} {chains:>6d} {float(total.group(3)):>8.2f} {needs['fails']:>6d} "
                 f"{needs['margin']:>6d} {needs['spare']:>6d}")
    lines += ["", "fails, margin and spare count cells by the slack that their chain's worst endpoint "
              "keeps without the chain", "result PASS"]
    os.makedirs(os.path.dirname(os.path.abspath(args.text)), exist_ok=True)
    with open(args.text, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # ------------------------------------------------------------------------
    # List table
    # ------------------------------------------------------------------------
    rst = [f".. Generated by scripts/hold_summary.py from {args.hold} at {args.commit}.", "",
           f".. list-table:: Hold cells of {args.level} by class, {args.run}, slack without each chain "
           f"against the {margin.group(1)} ps margin",
           "   :header-rows: 1", "",
           "   * - Class", "     - Cells", "     - Chains", "     - Area (um2)", "     - Needed",
           "     - Within margin", "     - Spare", "     - Cause"]
    for name, entry in classes.items():
        rst += [f"   * - {name}", f"     - {entry['cells']}", f"     - {entry['chains']}",
                f"     - {entry['area']:.2f}", f"     - {entry['needs']['fails']}",
                f"     - {entry['needs']['margin']}", f"     - {entry['needs']['spare']}",
                f"     - {entry['causes'].most_common(1)[0][0]}"]
    rst += ["   * - Total", f"     - {cells}", f"     - {chains}", f"     - {float(total.group(3)):.2f}",
            f"     - {needs['fails']}", f"     - {needs['margin']}", f"     - {needs['spare']}", "     -"]
    with open(args.rst, "w") as handle:
        handle.write("\n".join(rst) + "\n")


if __name__ == "__main__":
    main()
