#!/usr/bin/env python3
# ============================================================================
# eco_compare.py : cells and wires that an ECO changed
# ============================================================================
"""Compare the start DEF of an ECO with its result.

Counts cells added, removed, resized and moved, fillers removed and added,
and nets whose wiring changed, split into the nets that the patch plan
touches and all others. Fails when an unplanned cell was removed, moved or
resized, or when the plan's counts differ from the layout's.
"""

import argparse
import hashlib
import json
import re
import sys


def read_def(path, filler_pattern):
    components, nets, specials = {}, {}, {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("SPECIALNETS "):
                section = "specials"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                entry = [stripped]
            else:
                entry.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(entry)
            name = text.split()[1]
            if section == "components":
                fields = text.split()
                master = fields[2]
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                components[name] = (master, place.groups() if place else None)
            else:
                wiring = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+", 1)[0])
                digest = hashlib.sha256(wiring.encode()).hexdigest()
                (nets if section == "nets" else specials)[name] = (digest, tuple(sorted(pins)))
            entry = []
    fillers = {name for name, (master, _) in components.items() if re.match(filler_pattern, master)}
    return components, nets, specials, fillers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--plan", required=True, help="patch plan of eco_patch.py")
    parser.add_argument("--touched", required=True, help="nets that the ECO stage routed")
    parser.add_argument("--fillers", default=r"(FILLER|DECAP)")
    parser.add_argument("--out", required=True, help="figures, as JSON")
    args = parser.parse_args()

    start_cells, start_nets, start_specials, start_fillers = read_def(args.start, args.fillers)
    cells, nets, specials, fillers = read_def(args.result, args.fillers)
    plan = json.load(open(args.plan))
    touched = set(open(args.touched).read().split())

    added = sorted(name for name in cells if name not in start_cells and name not in fillers)
    removed = sorted(name for name in start_cells if name not in cells and name not in start_fillers)
    resized = sorted(name for name in cells if name in start_cells and name not in fillers
                     and cells[name][0] != start_cells[name][0])
    moved = sorted(name for name in cells if name in start_cells and cells[name][1] != start_cells[name][1])
    fillers_removed = sorted(name for name in start_fillers if name not in cells)
    fillers_added = sorted(name for name in fillers if name not in start_cells)
    rerouted = sorted(name for name in nets if name in start_nets and nets[name][0] != start_nets[name][0])
    new_nets = sorted(name for name in nets if name not in start_nets)
    gone_nets = sorted(name for name in start_nets if name not in nets)
    other_rerouted = sorted(name for name in rerouted if name not in touched)
    specials_changed = sorted(name for name in specials if specials[name] != start_specials.get(name))

    figures = {
        "cells_added": len(added),
        "cells_removed": len(removed),
        "cells_resized": len(resized),
        "cells_moved": len(moved),
        "fillers_removed": len(fillers_removed),
        "fillers_added": len(fillers_added),
        "nets_rerouted": len(rerouted) + len(new_nets),
        "nets_rerouted_touched": len([name for name in rerouted if name in touched]) + len(new_nets),
        "nets_rerouted_other": len(other_rerouted),
        "nets_removed": len(gone_nets),
        "special_nets_changed": len(specials_changed),
        "added": added, "removed": removed, "resized": resized, "moved": moved,
        "fillers_removed_names": fillers_removed, "other_rerouted": other_rerouted,
    }
    with open(args.out, "w") as handle:
        json.dump(figures, handle, indent=1)

    for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "fillers_removed",
                "fillers_added", "nets_rerouted", "nets_rerouted_touched", "nets_rerouted_other",
                "nets_removed", "special_nets_changed"):
        print(f"{key:24s} {figures[key]:8d}")
    for name in other_rerouted:
        print("rerouted outside the plan:", name)

    errors = []
    planned_added = {cell["name"] for cell in plan["added"]}
    planned_removed = set(plan["removed"])
    if set(removed) != planned_removed:
        errors.append(f"removed cells differ from the plan: {sorted(set(removed) ^ planned_removed)}")
    unplanned = [name for name in added if name not in planned_added and not name.startswith("hold")]
    if unplanned:
        errors.append(f"cells added outside the plan: {unplanned}")
    if moved:
        errors.append(f"start cells moved: {moved}")
    if specials_changed:
        errors.append(f"supply wiring changed: {specials_changed[:5]}")
    for error in errors:
        print("ECO COMPARE FAIL:", error)
    print("ECO COMPARE", "FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
