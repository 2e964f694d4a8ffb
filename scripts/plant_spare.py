#!/usr/bin/env python3
# ============================================================================
# plant_spare.py : a copy of a layout with one spare input off its tie
# ============================================================================
"""Usage: plant_spare.py DEF_OR_NETLIST OUT

Writes a copy of a DEF or a flat netlist in which the SI pin of spare flop
spare_00_flop_a moves from its own cluster's tie net spare_00_low to that of
cluster 01. The spare rule of the project's checks must refuse the copy.
Exits with 1, writing nothing, when the pin is not found on its tie net."""

import re
import sys

CELL = "spare_00_flop_a"
PIN = "SI"
FROM_NET = "spare_00_low"
TO_NET = "spare_01_low"


def plant_def(text):
    pair = f" ( {CELL} {PIN} )"
    source = re.search(rf"^\s*- {FROM_NET} .*?;", text, re.S | re.M)
    target = re.search(rf"^\s*- {TO_NET} ", text, re.M)
    if not source or pair not in source.group(0) or not target:
        return None
    text = text[:source.start()] + source.group(0).replace(pair, "", 1) + text[source.end():]
    target = re.search(rf"^\s*- {TO_NET} ", text, re.M)
    return text[:target.end() - 1] + pair + text[target.end() - 1:]


def plant_netlist(text):
    instance = re.search(rf"\s{CELL}\s*\((.*?)\);", text, re.S)
    if not instance:
        return None
    body, count = re.subn(rf"\.{PIN}\({FROM_NET}\)", f".{PIN}({TO_NET})", instance.group(1))
    if count != 1:
        return None
    return text[:instance.start(1)] + body + text[instance.end(1):]


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 1
    with open(sys.argv[1]) as handle:
        text = handle.read()
    planted = plant_def(text) if text.lstrip().startswith(("VERSION", "#")) or "\nCOMPONENTS " in text \
        else plant_netlist(text)
    if planted is None:
        print(f"plant spare: {CELL}/{PIN} not found on {FROM_NET} in {sys.argv[1]}", file=sys.stderr)
        return 1
    with open(sys.argv[2], "w") as handle:
        handle.write(planted)
    print(f"{sys.argv[2]}: {CELL}/{PIN} moved from {FROM_NET} to {TO_NET}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
