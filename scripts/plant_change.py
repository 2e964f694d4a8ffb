#!/usr/bin/env python3
# ============================================================================
# plant_change.py : a copy of a change list with one cell left out
# ============================================================================
"""Usage: plant_change.py CHANGES KEY OUT

Writes a copy of an ECO's change list without the first entry of KEY
(spares_used or unloaded), and prints the name of the cell left out. The
spare list or the hand-off read-back must then fail on that cell. Exits
with 2, writing nothing, when KEY lists no cell, and with 1 when the list
cannot be read."""

import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_changes import ChangeError, read_changes

KEYS = ("spares_used", "unloaded")


def main():
    if len(sys.argv) != 4 or sys.argv[2] not in KEYS:
        print(__doc__, file=sys.stderr)
        return 1
    path, key, out = sys.argv[1:]
    try:
        read_changes(path)
    except ChangeError as error:
        print(f"plant FAIL: {error}", file=sys.stderr)
        return 1
    with open(path) as handle:
        changes = json.load(handle)
    # The open tie cell of a moved ID bit is an unused ID tie, which the
    # read-back keeps by its name, so it is never the one left out
    entries = [entry for entry in changes[key] if "u_revision." not in entry["name"]]
    if not entries:
        print(f"plant: {path} names no cell under {key} but ID tie cells")
        return 2
    entry = entries[0]
    changes[key].remove(entry)
    with open(out, "w") as handle:
        json.dump(changes, handle, indent=1)
        handle.write("\n")
    print(f"left out: {entry['name'].replace(chr(92), '')}")
    print(f"plant: {out} is {path} without {entry['name']} under {key}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
