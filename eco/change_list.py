#!/usr/bin/env python3
# ============================================================================
# change_list.py : change list of a spare-cell ECO
# ============================================================================
"""Usage: change_list.py --plan JSON --start DEF --result DEF --touched FILE
                      --top-layer LAYER --out JSON

Writes the ECO's change list from its plan: each spare used, each pin cut
from its tie net and joined to the patch, each load moved, each cell left
unloaded, and the revision bits. It adds the wiring by layer of the start
and the result, and the nets whose wires changed on each layer, so that the
layers changed and held can be read. Exits 1 on a file it cannot read."""

import argparse
import json
import re
import sys
from collections import defaultdict


def net_wiring(path):
    """Net -> {layer or via: sorted tuple of its segments and vias}"""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path} has no NETS section")
    nets = {}
    for entry in re.finditer(r"^ *- (\S+) (.*?);\n", section.group(2), re.S | re.M):
        shapes = defaultdict(list)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry.group(2))[1:]:
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            via = re.search(r"\)\s+(\w+)\s*$", statement.strip())
            if via and not via.group(1).startswith("RECT"):
                shapes[via.group(1)].append(statement.strip())
                continue
            shapes[layer].append(statement.strip())
        nets[entry.group(1).replace("\\", "")] = {layer: sorted(items) for layer, items in shapes.items()}
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    touched = [line.strip() for line in open(args.touched) if line.strip()]
    start = net_wiring(args.start)
    result = net_wiring(args.result)

    # Layers whose wiring changed, and the nets that changed them
    changed = defaultdict(set)
    for net in set(start) | set(result):
        before, after = start.get(net, {}), result.get(net, {})
        for layer in set(before) | set(after):
            if before.get(layer, []) != after.get(layer, []):
                changed[layer].add(net)
    top = int(args.top_layer[1:])
    held_changes = {}
    for layer, nets in sorted(changed.items()):
        number = re.match(r"M(\d+)$", layer)
        via = re.match(r"VIA(\d)(\d)$", layer)
        level = int(number.group(1)) if number else (int(via.group(2)) if via else None)
        if level is None or level > top:
            held_changes[layer] = sorted(nets)

    changes = {key: plan[key] for key in ("level", "eco", "start_def", "spares_used", "cut", "joined", "moved",
                                          "new_nets", "unloaded")}
    # The list gives the one ID bit that an ECO moves
    if plan.get("revision"):
        if len(plan["revision"]) != 1:
            raise SystemExit(f"the plan moves {len(plan['revision'])} ID bits, and the change list holds one")
        changes["revision"] = plan["revision"][0]
    changes["nets_routed"] = touched
    changes["other_nets_changed"] = sorted(set().union(*changed.values()) - set(touched)) if changed else []
    changes["layers_changed"] = {layer: len(nets) for layer, nets in sorted(changed.items())}
    changes["held_layers_changed"] = held_changes
    with open(args.out, "w") as handle:
        json.dump(changes, handle, indent=1)

    print(f"{len(plan['spares_used'])} spares used, {len(plan['moved'])} loads moved, "
          f"{len(plan['unloaded'])} cells left unloaded, {len(touched)} nets routed")
    for layer, nets in sorted(changed.items()):
        print(f"layer {layer}: wiring of {len(nets)} nets changed")
    if changes["other_nets_changed"]:
        print("nets changed that the ECO does not route: " + " ".join(changes["other_nets_changed"]))
    for layer, nets in held_changes.items():
        print(f"held layer {layer} changed by: {' '.join(nets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
