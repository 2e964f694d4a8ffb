#!/usr/bin/env python3
# ============================================================================
# path_classes.py : failing endpoints of a flat timing run by class
# ============================================================================
"""Usage: path_classes.py --paths FILE [--paths FILE ...] --out FILE

Reads the paths that flat_timing.tcl writes with FLAT_PATHS=1 and prints,
for each class, the endpoints read and failing, the worst slack and, for
the worst path, its logic depth and the delay of cells, wires and clock.
Exits 1 when a path can't be read or falls in no class.
"""

import argparse
import collections
import re
import sys

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# The first rule whose place and start and end patterns all match a path
# takes it. The place is top (neither end in a slice), slice (both ends in
# one slice), into or out of a slice. Names are those of the flat netlist
# with the slice instance removed.
CLASSES = [
    ("south input ports", "top", r"^(arr_|post_|cpl_ready|rel_ready)", r"."),
    ("south output ports", "top", r".", r"^(arr_ready|post_ready|cpl_valid|cpl_data|rel_valid|rel_data)"),
    ("test ports in the functional mode", "top", r"^(scan_|test_mode)", r"."),
    ("AHB-Lite ports and the bridge's fabric side", "top", r"^(ahb_|hresetn|u_ahb_slave|u_bridge\.fabric)", r"."),
    ("clock-domain crossings and the reset", "top", r"^(rst_n|u_bridge|u_cfg|u_reset_sync)", r"^(u_bridge|u_cfg|u_ahb_slave)"),
    ("slice inputs (spine to slice)", "into", r".", r"."),
    ("slice outputs (slice to spine)", "out of", r".", r"."),
    ("spine stations, dispatch, merge and the port field", "top", r".", r"."),
    ("bank loop (bit set, received count, completion compare)", "slice",
     r"^u_scoreboard\.",
     r"^u_scoreboard\.(u_state|u_word|pw_state|pending_|stat_|cpl_valid|u_then|g_bank\[\d+\]\.pending)"),
    ("counter read to the release decision and the store's clock-gate enables", "slice",
     r"^u_counter\.", r"^u_defer\."),
    ("defer unit's list walk and insertion", "slice",
     r"^u_defer\.(walk|recheck|post|insert)", r"^u_defer\."),
    ("release queue", "slice", r"^u_defer\.queue", r"^u_defer\."),
    ("counter loop (K1, K2)", "slice", r"^u_counter\.", r"^u_counter\."),
    ("ingress decode to the SRAM enables and addresses", "slice",
     r"^u_ingress\.", r"^(u_scoreboard|u_ingress)\."),
    ("SRAM read to register", "slice", r"u_macro$", r"."),
    ("other paths inside the slice", "slice", r".", r"."),
]


class PathError(Exception):
    pass


def local(name):
    return re.sub(r"^u_slice\d/", "", name)


def read_paths(path):
    with open(path) as handle:
        text = handle.read()
    blocks = text.split("Startpoint: ")[1:]
    paths = []
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)", block, re.M)
        if not end or not slack:
            raise PathError(f"{path}: unread path from {start}")
        arrival, required = block.split("data arrival time", 1)
        cell = wire = 0.0
        depth = 0
        for line in arrival.splitlines():
            point = re.match(r"^\s+(-?[0-9.]+)\s+(-?[0-9.]+) [\^v] (\S+) \((\S+)\)", line)
            if not point:
                continue
            delay, pin = float(point.group(1)), point.group(3)
            if pin.endswith(("/Y", "/QN", "/Q", "/CON", "/SN")) or re.search(r"/rd_out\[\d+\]$", pin):
                cell += delay
                depth += 1
            else:
                wire += delay
        launch = re.search(r"^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay", arrival, re.M)
        capture = re.search(r"^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay", required, re.M)
        reconvergence = re.search(r"^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism", required, re.M)
        setup = re.search(r"^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time", required, re.M)
        skew = 0.0
        if launch and capture:
            skew = float(launch.group(1)) - float(capture.group(1))
            if reconvergence:
                skew -= float(reconvergence.group(1))
        start_slice = re.match(r"^(u_slice\d)/", start)
        end_slice = re.match(r"^(u_slice\d)/", end.group(1))
        if start_slice and end_slice:
            place = "slice" if start_slice.group(1) == end_slice.group(1) else "between"
        elif end_slice:
            place = "into"
        elif start_slice:
            place = "out of"
        else:
            place = "top"
        paths.append({"start": local(start), "end": local(end.group(1)).split("/")[0], "place": place,
                      "slack": float(slack.group(1)), "depth": depth, "cell": cell, "wire": wire,
                      "clock": skew, "setup": -float(setup.group(1)) if setup else 0.0,
                      "slice": (re.match(r"^(u_slice\d)/", start) or [None, "top"])[1]})
    return paths


def class_of(path):
    for name, place, start, end in CLASSES:
        if place == path["place"] and re.search(start, path["start"]) and re.search(end, path["end"]):
            return name
    raise PathError(f"no class for {path['start']} to {path['end']}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        paths = [path for name in args.paths for path in read_paths(name)]
        classes = collections.defaultdict(list)
        for path in paths:
            classes[class_of(path)].append(path)
    except (OSError, PathError) as error:
        print(f"FAIL {error}")
        return 1

    failing = [path for path in paths if path["slack"] < 0]
    lines = [f"endpoints read {len(paths)}, failing {len(failing)}", ""]
    lines.append(f"{'class':74s} {'fail':>5s} {'read':>5s} {'worst':>7s} {'depth':>5s} {'cell':>6s} "
                 f"{'wire':>6s} {'clock':>6s} {'setup':>6s}  worst path")
    for name, _, _, _ in CLASSES:
        members = classes.get(name, [])
        if not members:
            lines.append(f"{name:74s} {0:5d} {0:5d} {'-':>7s}")
            continue
        worst = min(members, key=lambda path: path["slack"])
        failed = sum(1 for path in members if path["slack"] < 0)
        lines.append(f"{name:74s} {failed:5d} {len(members):5d} {worst['slack']:7.1f} {worst['depth']:5d} "
                     f"{worst['cell']:6.1f} {worst['wire']:6.1f} {worst['clock']:6.1f} {worst['setup']:6.1f}  "
                     f"{worst['slice']}: {worst['start']} to {worst['end']}")
    lines.append("")
    lines.append("failing endpoint groups (endpoints, worst slack, start group to end group)")
    groups = collections.Counter()
    worst_of = {}
    for path in failing:
        key = tuple(re.sub(r"\[\d+\]", "[]", re.sub(r"\$_\w+", "", name)) for name in (path["start"], path["end"]))
        groups[key] += 1
        worst_of[key] = min(worst_of.get(key, 0.0), path["slack"])
    for key in sorted(groups, key=lambda key: worst_of[key]):
        lines.append(f"{groups[key]:6d} {worst_of[key]:7.1f}  {key[0]} to {key[1]}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(CLASSES) + 3]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
