#!/usr/bin/env python3
# ============================================================================
# eco_changes.py : change list of a metal-only ECO, read and tabled
# ============================================================================
"""Usage: eco_changes.py --changes JSON --level LEVEL --start-def DEF --def DEF
                      --out RST [--signoff REPORT]

Reads the change list that the ECO stage writes for one level and writes it
as a table document: the spares used with their type, cluster and place, the
pins cut from their nets and joined to others, the loads moved, the cells
left without a load with the reason, the ID bit changed, and the wiring of
each layer, changed or held, from a comparison of the start's and the
result's DEF. A sign-off report whose frozen check judged layers adds its
verdict for each. Exits 1, and writes nothing, when the list cannot be read
or the two DEFs cannot be compared.
"""

import argparse
import json
import os
import re
import sys

LISTS = ("spares_used", "cut", "joined", "moved", "new_nets", "unloaded")
ENTRY_KEYS = {
    "spares_used": ("name", "cell", "cluster", "x_um", "y_um", "change", "inputs", "output"),
    "cut": ("pin", "net"),
    "joined": ("pin", "net"),
    "moved": ("pin", "from", "to"),
    "unloaded": ("name", "cell", "pin", "net", "reason"),
}
REVISION_KEYS = ("bit", "value", "from", "to", "pins", "from_net", "to_net")


class ChangeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def split_pin(text):
    instance, slash, pin = plain(text).rpartition("/")
    if not slash or not instance or not pin:
        raise ChangeError(f"pin {text!r} is not INSTANCE/PIN")
    return instance, pin


def read_changes(path, level=None):
    """The change list with every name unescaped. Any missing key, wrong
    type or other level is an error."""
    try:
        with open(path) as handle:
            changes = json.load(handle)
    except OSError as error:
        raise ChangeError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ChangeError(f"{path} is no JSON: {error}")
    if not isinstance(changes, dict):
        raise ChangeError(f"{path} holds no object")
    for key in ("level", "eco", "start_def") + LISTS:
        if key not in changes:
            raise ChangeError(f"{path} has no {key}")
    if level is not None and changes["level"] != level:
        raise ChangeError(f"{path} is the change list of {changes['level']}, not {level}")

    for key in LISTS:
        if not isinstance(changes[key], list):
            raise ChangeError(f"{path}: {key} is not a list")
    changes["new_nets"] = [plain(net) for net in changes["new_nets"]]
    for key, fields in ENTRY_KEYS.items():
        for number, entry in enumerate(changes[key], start=1):
            if not isinstance(entry, dict) or any(field not in entry for field in fields):
                raise ChangeError(f"{path}: entry {number} of {key} lacks one of {', '.join(fields)}")
            for field in ("name", "pin", "net", "from", "to"):
                if isinstance(entry.get(field), str):
                    entry[field] = plain(entry[field])

    for entry in changes["spares_used"]:
        output = entry["output"]
        if (not isinstance(entry["inputs"], dict) or not isinstance(output, dict)
                or "pin" not in output or "net" not in output):
            raise ChangeError(f"{path}: {entry['name']} needs inputs as pin to net and output as pin and net")
        if not isinstance(entry["cluster"], int) or not all(
                isinstance(entry[field], (int, float)) for field in ("x_um", "y_um")):
            raise ChangeError(f"{path}: {entry['name']} needs a cluster number and a place in um")
        entry["inputs"] = {pin: plain(net) for pin, net in entry["inputs"].items()}
        output["net"] = plain(output["net"])
        entry["change"] = str(entry["change"])
    for key in ("cut", "joined", "moved"):
        for entry in changes[key]:
            split_pin(entry["pin"])

    revision = changes.get("revision")
    if revision is not None:
        if not isinstance(revision, dict) or any(field not in revision for field in REVISION_KEYS):
            raise ChangeError(f"{path}: revision lacks one of {', '.join(REVISION_KEYS)}")
        if revision["value"] not in (0, 1) or not isinstance(revision["bit"], int):
            raise ChangeError(f"{path}: revision needs a bit number and a value of 0 or 1")
        for field in ("from", "to", "from_net", "to_net"):
            revision[field] = plain(revision[field])
        revision["pins"] = [plain(pin) for pin in revision["pins"]]
        for pin in revision["pins"]:
            split_pin(pin)
    return changes


# ----------------------------------------------------------------------------
# Layers and wiring
# ----------------------------------------------------------------------------
def read_layers(paths):
    """Routing and cut layers in the technology's order, and the cut layer
    of every fixed via"""
    layers, vias = [], {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise ChangeError(f"cannot read {path}: {error.strerror}")
        layer = via = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                break
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None:
                if words[1] in ("ROUTING", "CUT") and layer not in [name for name, _ in layers]:
                    layers.append((layer, words[1]))
                layer = None
            elif words[0] == "VIA" and len(words) > 1:
                via = words[1]
            elif words[0] == "LAYER" and via is not None:
                if any(name == words[1] and kind == "CUT" for name, kind in layers):
                    vias[via] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] in (via, layer):
                via = layer = None
    if not layers:
        raise ChangeError("the LEFs give no routing layer")
    return layers, vias


def read_wiring(path):
    """Placements, the DEF's own vias, and the wiring text of every net and
    special net"""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ChangeError(f"cannot read {path}: {error.strerror}")
    design = {"places": {}, "nets": {}, "vias": {}}
    for name in ("VIAS", "COMPONENTS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            if name in ("VIAS", "SPECIALNETS"):
                continue
            raise ChangeError(f"{path} has no {name} section")
        for statement in re.split(r";\s*\n", match.group(1)):
            statement = " ".join(statement.split())
            if not statement.startswith("- "):
                continue
            words = statement.split(None, 3)
            key = plain(words[1])
            if name == "VIAS":
                cuts = re.findall(r"\+ (?:LAYERS \S+ (\S+) \S+|RECT (V\d+))", statement)
                design["vias"][key] = next((layer for pair in cuts for layer in pair if layer), None)
            elif name == "COMPONENTS":
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                design["places"][key] = (words[2], place.groups() if place else None)
            else:
                routed = re.search(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) ", statement)
                design["nets"][(name, key)] = statement[routed.start():] if routed else ""
    return design


ROUTE_START = ("ROUTED", "FIXED", "COVER", "NEW")
SKIPPED = {"MASK": 1, "STYLE": 1, "TAPERRULE": 1, "SHAPE": 1, "TAPER": 0, "VIRTUAL": 0}


def segments(wiring, via_layers):
    """Wires by layer and vias by cut layer of one net, as comparable text"""
    found = {}
    layer = point = None
    tokens = re.findall(r"\([^)]*\)|\S+", wiring)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ROUTE_START or token == "SHIELD":
            index += 2 if token == "SHIELD" else 1
            layer, point = tokens[index], None
            found.setdefault(layer, []).append(layer)
            if index + 1 < len(tokens) and tokens[index + 1].isdigit():
                index += 1
                found[layer][-1] += f" width {tokens[index]}"
        elif token == "+" and layer is not None and tokens[index + 1:index + 2] in (["SHAPE"], ["MASK"], ["STYLE"]):
            index += 2
            found[layer][-1] += f" {tokens[index - 1]} {tokens[index]}"
        elif token == "+":
            layer = None
        elif layer is None:
            pass
        elif token in SKIPPED:
            index += SKIPPED[token]
        elif token == "RECT":
            index += 1
            found[layer][-1] += " RECT " + " ".join(tokens[index].strip("()").split())
        elif token.startswith("("):
            values = token.strip("()").split()
            x = point[0] if values[0] == "*" and point else values[0]
            y = point[1] if values[1] == "*" and point else values[1]
            point = (x, y)
            found[layer][-1] += f" ({x} {y}{' ' + values[2] if len(values) > 2 else ''})"
        else:
            cut = via_layers.get(token, f"via {token}")
            found.setdefault(cut, []).append(f"{token} at {point[0]} {point[1]}" if point else token)
        index += 1
    return found


def compare_layers(start, result, via_layers):
    """For each layer, the nets whose wiring on it changed and the segments
    removed and added"""
    figures = {}
    for key in set(start["nets"]) | set(result["nets"]):
        before, after = start["nets"].get(key, ""), result["nets"].get(key, "")
        if before == after:
            continue
        old, new = segments(before, via_layers), segments(after, via_layers)
        for layer in set(old) | set(new):
            was, now = sorted(old.get(layer, [])), sorted(new.get(layer, []))
            if was == now:
                continue
            entry = figures.setdefault(layer, {"nets": set(), "removed": 0, "added": 0})
            entry["nets"].add(key[1])
            remaining = list(now)
            for segment in was:
                if segment in remaining:
                    remaining.remove(segment)
                else:
                    entry["removed"] += 1
            entry["added"] += len(remaining)
    return figures


def compare_places(start, result):
    """Cells added, removed, moved or of another master"""
    added = sorted(set(result["places"]) - set(start["places"]))
    removed = sorted(set(start["places"]) - set(result["places"]))
    moved = sorted(name for name in set(start["places"]) & set(result["places"])
                   if start["places"][name] != result["places"][name])
    return added, removed, moved


def frozen_items(path):
    """Items of the sign-off report's frozen check by name, or None where
    the check did not run"""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise ChangeError(f"cannot read the sign-off report {path}: {error}")
    check = report.get("checks", {}).get("frozen") if isinstance(report, dict) else None
    if not isinstance(check, dict) or not check.get("items"):
        return None
    return {item["name"]: item for item in check["items"]}


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def title(text, mark):
    return [text, mark * len(text), ""]


def literal(name):
    return f"``{name}``"


def count(number, word, plural=None):
    return f"{number} {word if number == 1 else plural or word + 's'}"


def document(args, changes, layers, figures, places, frozen):
    level, eco = changes["level"], changes["eco"]
    used, unloaded, moved = changes["spares_used"], changes["unloaded"], changes["moved"]
    joined = {entry["pin"]: entry["net"] for entry in changes["joined"]}
    cut = {entry["pin"]: entry["net"] for entry in changes["cut"]}
    added, removed, shifted = places

    lines = [".. " + "=" * 76,
             f".. {os.path.basename(args.out)} : change list of ECO {eco} at {level}",
             ".. " + "=" * 76,
             f".. Generated by scripts/eco_changes.py from {args.changes}.",
             ".. Edit the change list or the script, not this file.", ""]
    name = f"Caxito-TPE {level} changes of ECO {eco}"
    lines += ["=" * len(name), name, "=" * len(name), ""]

    lines += title("1 Design", "=")
    lines += [f"ECO {eco} changes {literal(level)} on metal and via layers only. It starts from the "
              f"routed layout {literal(args.start_def)} and ends in {literal(args.def_path)}. "
              f"The ECO uses {count(len(used), 'spare cell')}. It cuts {count(len(cut), 'pin')} from "
              f"{'its net' if len(cut) == 1 else 'their nets'} and joins {count(len(joined), 'pin')} to "
              f"other nets, and it moves {count(len(moved), 'load')} from "
              f"{'its driver' if len(moved) == 1 else 'their drivers'}, on "
              f"{count(len(changes['new_nets']), 'new net')} in all. It leaves "
              f"{count(len(unloaded), 'cell')} in place without a load.", ""]

    lines += title("2 Spare cells used", "=")
    if used:
        lines += ["Each spare cell that the ECO uses is listed below with its cluster, its place "
                  "and the nets on its pins after the change.", ""]
        rows = []
        for entry in sorted(used, key=lambda item: item["name"]):
            inputs = ", ".join(f"{pin} on {literal(net)}" for pin, net in sorted(entry["inputs"].items()))
            output = entry["output"]
            rows.append([literal(entry["name"]), entry["cell"], f"{entry['cluster']:02d}",
                         f"{entry['x_um']:.3f}, {entry['y_um']:.3f}", entry["change"], inputs or "none",
                         f"{output['pin']} on {literal(output['net'])}"])
        lines += list_table(["Spare", "Type", "Cluster", "Place (um)", "Change", "Inputs", "Output"], rows)
    else:
        lines += ["The ECO uses no spare cell at this level.", ""]

    lines += title("3 Connections", "=")
    pins = sorted(set(cut) | set(joined))
    if pins:
        lines += ["Each pin that the ECO takes off a net or puts on one is listed below. A pin "
                  "with no earlier net was free in the start.", ""]
        lines += list_table(["Pin", "Net before", "Net after"],
                            [[literal(pin), literal(cut[pin]) if pin in cut else "free",
                              literal(joined[pin]) if pin in joined else "free"] for pin in pins])
    if moved:
        lines += ["The loads below move from their old driver's net to a net of the ECO.", ""]
        lines += list_table(["Load", "Net before", "Net after"],
                            [[literal(entry["pin"]), literal(entry["from"]), literal(entry["to"])]
                             for entry in sorted(moved, key=lambda item: item["pin"])])
    if changes["new_nets"]:
        nets = [literal(net) for net in sorted(changes["new_nets"])]
        listed = nets[0] if len(nets) == 1 else ", ".join(nets[:-1]) + " and " + nets[-1]
        lines += [f"The ECO's new {'net is' if len(nets) == 1 else 'nets are'} {listed}.", ""]
    if not (pins or moved):
        lines += ["The ECO changes no connection at this level.", ""]

    lines += title("4 Cells without a load", "=")
    if unloaded:
        lines += ["The cells below stay in place, and their outputs now drive nothing. The hand-off "
                  "read-back counts them beside the unloaded drivers of the start.", ""]
        lines += list_table(["Cell", "Type", "Output", "Net", "Reason"],
                            [[literal(entry["name"]), entry["cell"], entry["pin"], literal(entry["net"]),
                              entry["reason"]] for entry in sorted(unloaded, key=lambda item: item["name"])])
    else:
        lines += ["No cell is left without a load at this level.", ""]

    section = 5
    revision = changes.get("revision")
    if revision is not None:
        lines += title(f"{section} Revision", "=")
        lines += [f"ID bit {revision['bit']} reads {revision['value']} after the ECO. Its read mux input "
                  f"moves from the tie cell {literal(revision['from'])} to {literal(revision['to'])}, "
                  f"and the cell that it leaves is kept with its output open.", ""]
        lines += list_table(["Bit", "Value", "Driver before", "Net before", "Driver after", "Net after",
                             "Read mux pins"],
                            [[str(revision["bit"]), str(revision["value"]), literal(revision["from"]),
                              literal(revision["from_net"]), literal(revision["to"]), literal(revision["to_net"]),
                              ", ".join(literal(pin) for pin in revision["pins"])]])
        section += 1

    lines += title(f"{section} Layers", "=")
    changed = [layer for layer, _ in layers if layer in figures]
    if shifted or added or removed:
        placement = (f"In the placement, {count(len(shifted), 'cell')} moved or changed master, "
                     f"{len(added)} were added and {len(removed)} removed.")
    else:
        placement = "No cell moved, changed master, was added or was removed."
    lines += ["The wiring of every net and special net is compared layer by layer between the two "
              "DEFs, and a layer is held when no segment on it changed. "
              + (f"The ECO changed the wiring on {count(len(changed), 'layer')} ({', '.join(changed)}), "
                 "and every other layer is held. " if changed else "Every layer is held. ")
              + placement, ""]
    if frozen is not None:
        lines += [f"The last column gives the item of the frozen check in {literal(args.signoff)} "
                  "for each layer that it judges.", ""]
    header = ["Layer", "Kind", "Nets changed", "Segments removed", "Segments added", "State"]
    rows = []
    for layer, kind in layers:
        entry = figures.get(layer, {"nets": set(), "removed": 0, "added": 0})
        row = [layer, "metal" if kind == "ROUTING" else "via", str(len(entry["nets"])),
               str(entry["removed"]), str(entry["added"]), "changed" if layer in figures else "held"]
        if frozen is not None:
            item = frozen.get(f"layer/{layer}")
            row.append(f"{item['status']}, {item['text']}" if item else "not judged")
        rows.append(row)
    others = sorted(set(figures) - {layer for layer, _ in layers})
    for layer in others:
        entry = figures[layer]
        rows.append([layer, "unknown", str(len(entry["nets"])), str(entry["removed"]), str(entry["added"]),
                     "changed"] + (["not judged"] if frozen is not None else []))
    lines += list_table(header + (["Frozen check"] if frozen is not None else []), rows)
    if frozen is not None:
        judged = [f"{name} {item['status']}" for name, item in sorted(frozen.items())
                  if not name.startswith("layer/")]
        if judged:
            lines += ["The frozen check's other items read " + ", ".join(judged) + ".", ""]
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--signoff", help="sign-off report.json of the ECO's level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        changes = read_changes(args.changes, args.level)
        layers, via_layers = read_layers(args.lef)
        start, result = read_wiring(args.start_def), read_wiring(args.def_path)
        via_layers = {**via_layers, **{name: cut for design in (start, result)
                                       for name, cut in design["vias"].items() if cut}}
        figures = compare_layers(start, result, via_layers)
        places = compare_places(start, result)
        frozen = frozen_items(args.signoff) if args.signoff else None
    except ChangeError as error:
        print(f"change list FAIL: {args.level}: {error}", file=sys.stderr)
        return 1

    text = document(args, changes, layers, figures, places, frozen)
    with open(args.out, "w") as handle:
        handle.write(text)
    changed = [layer for layer, _ in layers if layer in figures] + sorted(set(figures) - {name for name, _ in layers})
    print(f"change list: {args.level}: {count(len(changes['spares_used']), 'spare')} used, "
          f"{count(len(changes['unloaded']), 'cell')} left unloaded, layers changed: "
          f"{' '.join(changed) or 'none'}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
