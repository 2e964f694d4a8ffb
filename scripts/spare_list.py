#!/usr/bin/env python3
# ============================================================================
# spare_list.py : spare and revision cells of a final layout
# ============================================================================
"""Usage: spare_list.py --level LEVEL --def DEF --netlist NETLIST --lef FILE ...
                     --spares TCL --counts TABLE --revision VALUE
                     --csv FILE --map FILE
                     [--changes JSON [--start-def DEF] [--free FILE]]

Lists the spare clusters and the revision tie cells of one level's final
layout, with their place, the nets on their pins and, for each ID bit, the
tie cell that drives the read mux and the wire or via at its pin. Exits 1,
and writes nothing, when a cell is missing or has the wrong master, a spare
input is off its cluster's tie net, a spare flop is not clocked from clk,
or the ID bits do not read the revision.

After a metal-only ECO, --changes names the change list of the ECO stage.
A spare that it lists as used must have left its tie net on the pins that
the list cuts and drive its listed net, and every other spare is held to
the rule above. A changed ID bit must read from the cell that the list
names, and the via at its pin is given before (from --start-def) and after.
--free writes the free cells by cluster and type.
"""

import argparse
import csv
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_changes import ChangeError, read_changes, split_pin
from netlist import BUFFER, Graph, NetlistError, read_netlist

CLOCK_PORT = "clk"
CLOCK_PIN = "CLK"
REVISION_SCOPE = "u_revision"
REVISION_BITS = 8
TIE_MASTERS = {"high": "TIEHIx1_ASAP7_75t_R", "low": "TIELOx1_ASAP7_75t_R"}
TIE_PINS = {"high": "H", "low": "L"}
SPARE_NAME = re.compile(r"^spare_(\d\d)_(\w+)$")
COLUMNS = ("name", "cell", "x_um", "y_um", "orientation", "group", "inputs", "output",
           "bit", "value", "mux_driver", "set_by")
CHANGE_COLUMNS = ("use", "change", "set_before")
PLACE_TOLERANCE_UM = 0.0015


class ListError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ListError(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Expected content
# ----------------------------------------------------------------------------
# Kind and master of each cluster cell, from the spare_cells list of the
# flow's own procedures
def read_cluster(path):
    match = re.search(r"^set spare_cells \{(.*?)^\}", read_text(path), re.S | re.M)
    if not match:
        raise ListError(f"{path} has no spare_cells list")
    words = match.group(1).split()
    if len(words) % 3:
        raise ListError(f"the spare_cells list of {path} is not in threes")
    return [(words[index], words[index + 1]) for index in range(0, len(words), 3)]


def read_counts(path, level):
    for line in read_text(path).splitlines():
        words = line.split("#")[0].split()
        if words and words[0] == level:
            if len(words) != 4 or not all(word.isdigit() for word in words[1:]):
                raise ListError(f"{path}: the line of {level} is not a level and three counts")
            return tuple(int(word) for word in words[1:])
    raise ListError(f"{path} has no line for {level}")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lefs(paths):
    """Masters with size, pin directions and pin shapes, and the layers of
    every fixed via"""
    masters, vias = {}, {}
    for path in paths:
        macro = pin = via = layer = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = masters.setdefault(words[1], {"size": None, "pins": {}})
                pin = None
            elif key == "VIA" and macro is None and len(words) > 1:
                via = vias.setdefault(words[1], [])
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin[0]:
                    pin = None
                elif via is not None and words[1] in vias:
                    via = None
                elif macro is not None and pin is None and len(words) == 2 and words[1] in masters:
                    macro = None
            elif macro is not None and key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and key == "PIN":
                pin = (words[1], macro["pins"].setdefault(words[1], {"direction": "INPUT", "use": "SIGNAL",
                                                                      "shapes": []}))
            elif pin is not None and key in ("DIRECTION", "USE"):
                pin[1][key.lower()] = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                pin[1]["shapes"].append((layer, *(float(value) for value in words[1:5])))
            elif via is not None and key == "LAYER":
                via.append(words[1])
    return masters, vias


def input_pins(master):
    return sorted(name for name, pin in master["pins"].items()
                  if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND"))


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip()] if match else []


def unescape(name):
    return name.replace("\\", "")


def read_def(path, wanted):
    """Die, placed components, the connections of every net that touches a
    wanted component with its routed segments, and the DEF's own vias"""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ListError(f"{path} has no UNITS or no rectangular DIEAREA")
    design = {"dbu": int(units.group(1)), "die": tuple(int(value) for value in die.groups()),
              "components": {}, "nets": {}, "pin_nets": {}, "vias": {}}

    for statement in section(text, "VIAS"):
        name = statement.split()[1]
        layers = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
        design["vias"][name] = list(layers[0]) if layers else sorted(set(re.findall(r"\+ RECT (\S+)", statement)))

    for statement in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            raise ListError(f"{path}: unreadable component {statement[:60]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][unescape(name)] = {
            "master": master,
            "origin": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }

    for statement in section(text, "NETS"):
        parts = re.split(r"\s\+\s", statement, maxsplit=1)
        head, routing = parts[0], parts[1] if len(parts) > 1 else ""
        pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        if not any(instance in wanted for instance, _ in pins):
            continue
        name = unescape(head.split()[1])
        design["nets"][name] = {"pins": pins, "routing": routed_segments(routing)}
        for pin in pins:
            design["pin_nets"][pin] = name
    return design


def routed_segments(text):
    """Wires (layer, points) and vias (name, point) of a net's routing"""
    wires, vias = [], []
    for part in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+", text)[1:]:
        tokens = re.findall(r"\(\s*[^)]*\)|\S+", part)
        layer, point, points, placed = tokens[0], None, [], 0
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("() ").split()
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                point = (x, y)
                points.append(point)
            elif token in ("RECT", "MASK", "STYLE", "TAPERRULE", "VIRTUAL", "SHAPE"):
                index += 1
            elif token == "TAPER":
                pass
            elif token == "+":
                break
            elif point is not None:
                vias.append((token, point))
                placed += 1
            index += 1
        if len(points) > 1 or (points and not placed):
            wires.append((layer, points))
    return {"wires": wires, "vias": vias}


# Pin shape of a placed cell in DEF units, for the rows' orientations
def placed_shape(shape, size, origin, orient, dbu):
    layer, x1, y1, x2, y2 = shape
    width, height = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        raise ListError(f"orientation {orient} is not read")
    x, y = origin
    return layer, *(round(value * dbu) + offset for value, offset in zip(box, (x, y, x, y)))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Lister:
    def __init__(self, args):
        self.level = args.level
        self.errors = []
        self.rows = []
        self.cluster = read_cluster(args.spares)
        self.clusters, self.cells_per_cluster, self.revision_cells = read_counts(args.counts, args.level)
        if len(self.cluster) != self.cells_per_cluster:
            raise ListError(f"{args.spares} lists {len(self.cluster)} cells a cluster, "
                            f"the counts table {self.cells_per_cluster}")
        try:
            self.revision = int(args.revision.split("h")[-1], 16)
        except ValueError:
            raise ListError(f"revision {args.revision!r} is not 8'hNN or 0xNN")
        self.masters, lef_vias = read_lefs(args.lef)
        self.changes = read_changes(args.changes, args.level) if args.changes else None
        self.used = {entry["name"]: entry for entry in self.changes["spares_used"]} if self.changes else {}
        self.extra = {}

        modules = read_netlist(args.netlist)
        if args.level not in modules:
            raise ListError(f"{args.netlist} has no module {args.level}")
        self.graph = Graph(modules[args.level], modules)

        expected = {self.spare(index, kind) for index in range(self.clusters) for kind, _ in self.cluster}
        found = {name for name in self.graph.pins if SPARE_NAME.match(name) or self.is_revision(name)}
        self.design = read_def(args.def_path, expected | found)
        self.vias = {**lef_vias, **self.design["vias"]}
        self.expected = expected
        self.start = None
        if self.changes and self.changes.get("revision"):
            if not args.start_def:
                raise ListError("the change list moves an ID bit, and --start-def names no start DEF")
            self.start = read_def(args.start_def, {name for name in found if self.is_revision(name)})
            self.start_vias = {**lef_vias, **self.start["vias"]}

    @staticmethod
    def spare(index, kind):
        return f"spare_{index:02d}_{kind}"

    @staticmethod
    def is_revision(name):
        return REVISION_SCOPE in re.split(r"[./]", name)

    def fail(self, message):
        self.errors.append(message)

    def um(self, value):
        return f"{value / self.design['dbu']:.3f}"

    # A cell in both views, with the same master, placed
    def located(self, name, master):
        component = self.design["components"].get(name)
        if name not in self.graph.pins and component is None:
            self.fail(f"{name} is missing")
            return None
        if component is None or component["origin"] is None:
            self.fail(f"{name} is missing from the DEF or not placed")
            return None
        if name not in self.graph.pins:
            self.fail(f"{name} is missing from the netlist")
            return None
        for view, cell in (("DEF", component["master"]), ("netlist", self.graph.cell(name))):
            if cell != master:
                self.fail(f"{name} is {cell} in the {view}, not {master}")
                return None
        if master not in self.masters:
            self.fail(f"no LEF of {master}")
            return None
        return component

    def net_of(self, name, pin):
        bit = self.graph.pins[name][1].get(pin)
        return self.graph.find(bit) if bit is not None else None

    def loads(self, net):
        return [load for load in self.graph.loads.get(net, []) if load[0]] if net else []

    # The DEF must join each pin to the same net as the netlist
    def same_in_def(self, name, pin, net):
        placed = self.design["pin_nets"].get((name, pin))
        if net is None and placed is not None:
            self.fail(f"{name}/{pin} is on {placed} in the DEF but free in the netlist")
        elif net is not None and (placed is None or self.graph.find(placed) != net):
            self.fail(f"{name}/{pin} is on {placed or 'no net'} in the DEF, on {net} in the netlist")

    def clock_source(self, net):
        seen = 0
        while net is not None and seen < 64:
            driver = self.graph.drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "":
                return net if pin == CLOCK_PORT else None
            if not BUFFER.match(self.graph.cell(instance)):
                return None
            net = self.net_of(instance, "A")
            seen += 1
        return None

    def row(self, name, component, group, inputs="", output="", bit="", value="", driver="", set_by=""):
        x, y = component["origin"]
        self.rows.append((name, component["master"], self.um(x), self.um(y), component["orient"], group,
                          inputs, output, bit, value, driver, set_by))

    # ------------------------------------------------------------------------
    def check_spares(self):
        extra = sorted(name for name in self.graph.pins
                       if SPARE_NAME.match(name) and name not in self.expected)
        extra += sorted(name for name in self.design["components"]
                        if SPARE_NAME.match(name) and name not in self.expected and name not in self.graph.pins)
        for name in extra:
            self.fail(f"{name} is not in the table's {self.clusters} clusters")

        for index in range(self.clusters):
            group = f"spare_{index:02d}"
            tie_name = self.spare(index, "tielo")
            tie_net = self.graph.find(f"{group}_low")
            if self.graph.drivers.get(tie_net) != (tie_name, TIE_PINS["low"]):
                self.fail(f"{group}_low is not driven by {tie_name}/{TIE_PINS['low']}")
            for kind, master in self.cluster:
                name = self.spare(index, kind)
                component = self.located(name, master)
                if component is None:
                    continue
                entry = self.used.get(name)
                if entry is not None:
                    self.check_entry(name, index, master, component, entry)
                listed = entry["inputs"] if entry else {}
                rewired = []
                inputs = []
                for pin in input_pins(self.masters[master]):
                    net = self.net_of(name, pin)
                    self.same_in_def(name, pin, net)
                    if net is None:
                        self.fail(f"{name}/{pin} is not connected")
                        inputs.append(f"{pin}=free")
                    elif pin in listed:
                        if net == tie_net:
                            self.fail(f"{name} is listed as used, but {pin} is still on {group}_low")
                        elif net != self.graph.find(listed[pin]):
                            self.fail(f"{name}/{pin} is on {net}, and the change list joins it to {listed[pin]}")
                        self.check_moved_pin(name, pin, f"{group}_low", listed[pin])
                        inputs.append(f"{pin}={net}")
                    elif pin == CLOCK_PIN:
                        source = self.clock_source(net)
                        if source is None:
                            self.fail(f"{name}/{pin} is on {net}, which clk does not drive through buffers")
                        inputs.append(f"{pin}={net}" if net == source else f"{pin}={net} (from {source})")
                    else:
                        if net != tie_net and self.changes and entry is None:
                            rewired.append(f"{pin} on {net}")
                        elif net != tie_net:
                            self.fail(f"{name}/{pin} is on {net}, not on {group}_low")
                        inputs.append(f"{pin}={net}")
                outputs = [pin for pin, data in self.masters[master]["pins"].items() if data["direction"] == "OUTPUT"]
                output = []
                for pin in outputs:
                    net = self.net_of(name, pin)
                    self.same_in_def(name, pin, net)
                    loads = self.loads(net)
                    if kind == "tielo":
                        output.append(f"{pin}={net} ({len(loads)} inputs)")
                    elif entry is not None and pin == entry["output"]["pin"]:
                        if net is None or net != self.graph.find(entry["output"]["net"]):
                            self.fail(f"{name}/{pin} is on {net or 'no net'}, and the change list gives "
                                      f"{entry['output']['net']}")
                        elif not loads:
                            self.fail(f"{name}/{pin} is listed as used, but {net} has no load")
                        output.append(f"{pin}={net} ({len(loads)} inputs)")
                    elif loads and self.changes and entry is None:
                        rewired.append(f"{pin} drives {loads[0][0]}/{loads[0][1]}")
                        output.append(f"{pin}={net}")
                    elif loads:
                        self.fail(f"{name}/{pin} drives {loads[0][0]}/{loads[0][1]}, and a spare output stays free")
                        output.append(f"{pin}={net}")
                    else:
                        output.append(f"{pin}=free")
                if rewired:
                    self.fail(f"{name} is rewired ({', '.join(rewired)}), and the change list does not "
                              "name it under spares_used")
                self.row(name, component, group, " ".join(inputs), " ".join(output))
                if self.changes:
                    self.extra[name] = ("used", entry["change"], "") if entry else ("free", "", "")

        for name in sorted(set(self.used) - self.expected):
            self.fail(f"{name} is named under spares_used, and it is no spare of the table")

    # A used spare as the change list gives it
    def check_entry(self, name, index, master, component, entry):
        if entry["cell"] != master:
            self.fail(f"{name} is a {master}, and the change list gives {entry['cell']}")
        if entry["cluster"] != index:
            self.fail(f"{name} is in cluster {index}, and the change list gives {entry['cluster']}")
        x, y = (value / self.design["dbu"] for value in component["origin"])
        if abs(x - entry["x_um"]) > PLACE_TOLERANCE_UM or abs(y - entry["y_um"]) > PLACE_TOLERANCE_UM:
            self.fail(f"{name} is placed at {x:.3f} {y:.3f}, and the change list gives "
                      f"{entry['x_um']:.3f} {entry['y_um']:.3f}")
        pins = {pin for pin, data in self.masters[master]["pins"].items() if data["direction"] == "OUTPUT"}
        if entry["output"]["pin"] not in pins:
            self.fail(f"{name} has no output {entry['output']['pin']}")
        for pin in sorted(set(entry["inputs"]) - set(input_pins(self.masters[master]))):
            self.fail(f"{name} has no input {pin}")

    # A spare input that the change list must cut from the tie net and join
    # to its new net
    def check_moved_pin(self, name, pin, tie_net, net):
        cut = {entry["net"] for entry in self.changes["cut"] if entry["pin"] == f"{name}/{pin}"}
        joined = {entry["net"] for entry in self.changes["joined"] if entry["pin"] == f"{name}/{pin}"}
        if cut != {tie_net}:
            self.fail(f"the change list does not cut {name}/{pin} from {tie_net}")
        if joined != {net}:
            self.fail(f"the change list does not join {name}/{pin} to {net}")

    # ------------------------------------------------------------------------
    # Pins and nets of the change list beyond the spares
    def check_changes(self):
        if not self.changes:
            return
        for net in self.changes["new_nets"]:
            if self.graph.find(net) not in self.graph.drivers:
                self.fail(f"new net {net} of the change list has no driver in the netlist")
        for key, field in (("cut", "net"), ("joined", "net"), ("moved", "to")):
            for entry in self.changes[key]:
                instance, pin = split_pin(entry["pin"])
                if instance not in self.graph.pins:
                    self.fail(f"{entry['pin']} of the change list's {key} is no pin of the netlist")
                    continue
                net = self.net_of(instance, pin)
                target = self.graph.find(entry[field])
                if key == "cut" and net == target:
                    self.fail(f"{entry['pin']} is still on {entry[field]}, which the change list cuts")
                elif key != "cut" and net != target:
                    self.fail(f"{entry['pin']} is on {net or 'no net'}, and the change list puts it on {entry[field]}")
        for entry in self.changes["unloaded"]:
            if entry["name"] not in self.graph.pins:
                self.fail(f"{entry['name']}, left unloaded by the change list, is not in the netlist")
                continue
            net = self.net_of(entry["name"], entry["pin"])
            loads = self.loads(net)
            if loads:
                self.fail(f"{entry['name']}/{entry['pin']} is listed as unloaded, and it drives "
                          f"{loads[0][0]}/{loads[0][1]}")

    # Free cells of each cluster by type, the cluster's tie-low aside
    def free_summary(self):
        types = []
        for kind, master in self.cluster:
            if kind != "tielo" and master not in types:
                types.append(master)
        rows = []
        totals = [0] * (len(types) + 2)
        for index in range(self.clusters):
            counts = [0] * len(types)
            used = 0
            for kind, master in self.cluster:
                name = self.spare(index, kind)
                if kind == "tielo":
                    continue
                if name in self.used:
                    used += 1
                else:
                    counts[types.index(master)] += 1
            row = [f"spare_{index:02d}", *counts, sum(counts), used]
            totals = [total + value for total, value in zip(totals, row[1:])]
            rows.append(row)
        rows.append(["total", *totals])
        header = ["cluster", *(master.split("_")[0] for master in types), "free", "used"]
        return header, rows

    # ------------------------------------------------------------------------
    def check_revision(self):
        cells = sorted(set(name for name in self.graph.pins if self.is_revision(name))
                       | set(name for name in self.design["components"] if self.is_revision(name)))
        if len(cells) != self.revision_cells:
            self.fail(f"{len(cells)} cells under {REVISION_SCOPE}, the table gives {self.revision_cells}")
        if not self.revision_cells:
            if self.changes and self.changes.get("revision"):
                self.fail(f"the change list moves an ID bit, and {self.level} has no revision cells")
            return None

        bits = {}
        for name in cells:
            number = re.search(rf"{REVISION_SCOPE}\D*?(\d+)", name)
            cell = self.graph.cell(name) if name in self.graph.pins else self.design["components"][name]["master"]
            side = [key for key, master in TIE_MASTERS.items() if master == cell]
            if not number or not side:
                self.fail(f"{name} ({cell}) is no tie cell of an ID bit")
                continue
            bit = int(number.group(1))
            if bit >= REVISION_BITS or side[0] in bits.setdefault(bit, {}):
                self.fail(f"{name} is a second {TIE_MASTERS[side[0]]} of bit {bit}, or no bit of 7:0")
                continue
            bits[bit][side[0]] = name

        value = 0
        for bit in range(REVISION_BITS):
            pair = bits.get(bit, {})
            if set(pair) != set(TIE_MASTERS):
                self.fail(f"ID bit {bit} lacks its {' and '.join(sorted(set(TIE_MASTERS) - set(pair)))} tie cell")
                continue
            components = {side: self.located(name, TIE_MASTERS[side]) for side, name in pair.items()}
            if None in components.values():
                continue
            nets = {side: self.net_of(pair[side], TIE_PINS[side]) for side in pair}
            for side in pair:
                self.same_in_def(pair[side], TIE_PINS[side], nets[side])
            driving = [side for side in ("high", "low") if self.loads(nets[side])]
            if len(driving) != 1:
                self.fail(f"ID bit {bit}: {len(driving)} of its two tie cells drive a load, not one")
                continue
            side = driving[0]
            reads = 1 if side == "high" else 0
            value |= reads << bit
            if reads != (self.revision >> bit) & 1:
                self.fail(f"ID bit {bit} reads {reads} from {pair[side]}, and the revision "
                          f"0x{self.revision:02x} gives {(self.revision >> bit) & 1}")
            loads = self.loads(nets[side])
            set_by = self.setting_shape(pair[side], components[side], TIE_PINS[side], nets[side])
            moved = self.changes.get("revision") if self.changes else None
            before = self.moved_bit(moved, pair, side, nets[side], loads, set_by) if moved and moved["bit"] == bit else None
            for cell_side in ("high", "low"):
                mine = cell_side == side
                output = (f"{TIE_PINS[cell_side]}={nets[cell_side]} to "
                          + " ".join(f"{load}/{pin}" for load, pin in loads)) if mine else f"{TIE_PINS[cell_side]}=free"
                self.row(pair[cell_side], components[cell_side], "revision", "", output, str(bit), str(reads),
                         pair[side], set_by if mine else "")
                if self.changes:
                    was = before if before and pair[cell_side] == moved["from"] else ""
                    self.extra[pair[cell_side]] = ("", "revision" if before else "", was)
        if self.changes and self.changes.get("revision") and self.changes["revision"]["bit"] not in range(REVISION_BITS):
            self.fail(f"the change list moves ID bit {self.changes['revision']['bit']}, which is no bit of 7:0")
        return value

    # An ID bit that the change list moves from one tie cell to the other.
    # Returns the via or wire at the old driver's pin in the start.
    def moved_bit(self, moved, pair, side, net, loads, set_by):
        bit = moved["bit"]
        if moved["value"] != (self.revision >> bit) & 1:
            self.fail(f"the change list sets ID bit {bit} to {moved['value']}, and the revision "
                      f"0x{self.revision:02x} gives {(self.revision >> bit) & 1}")
        if pair[side] != moved["to"]:
            self.fail(f"ID bit {bit} reads from {pair[side]}, and the change list gives {moved['to']}")
        if net != self.graph.find(moved["to_net"]):
            self.fail(f"ID bit {bit} reads on {net}, and the change list gives {moved['to_net']}")
        if sorted(f"{load}/{pin}" for load, pin in loads) != sorted(moved["pins"]):
            self.fail(f"ID bit {bit} reaches {' '.join(f'{load}/{pin}' for load, pin in loads)}, and the "
                      f"change list gives {' '.join(moved['pins'])}")
        old_side = [key for key, name in pair.items() if name == moved["from"]]
        if not old_side or old_side[0] == side:
            self.fail(f"{moved['from']} is not the other tie cell of ID bit {bit}")
            return "unknown"
        old = moved["from"]
        component = self.start["components"].get(old)
        if component is None or component["origin"] is None:
            self.fail(f"{old} is not placed in the start DEF")
            return "unknown"
        pin = TIE_PINS[old_side[0]]
        placed = self.start["pin_nets"].get((old, pin))
        if placed != moved["from_net"]:
            self.fail(f"{old}/{pin} is on {placed or 'no net'} in the start DEF, and the change list gives "
                      f"{moved['from_net']}")
        shape = self.setting_shape(old, component, pin, placed, self.start, self.start_vias)
        print(f"spare list: {self.level}: ID bit {bit} set by {old} with {shape} in the start, "
              f"by {pair[side]} with {set_by} now")
        return shape

    # The via or wire that joins the driving tie cell's pin to its net
    def setting_shape(self, name, component, pin, net, design=None, vias=None):
        design = design or self.design
        vias = vias or self.vias
        master = self.masters[component["master"]]
        shapes = [placed_shape(shape, master["size"], component["origin"], component["orient"], design["dbu"])
                  for shape in master["pins"][pin]["shapes"]]
        placed = design["pin_nets"].get((name, pin))
        routing = design["nets"][placed]["routing"] if placed else {"wires": [], "vias": []}
        found = []
        for via, (x, y) in routing["vias"]:
            layers = vias.get(via, [])
            for layer, x1, y1, x2, y2 in shapes:
                if layer in layers and x1 <= x <= x2 and y1 <= y <= y2:
                    cut = [other for other in layers if other.startswith("V")]
                    found.append(f"{cut[0] if cut else via} ({via} at {self.um(x)} {self.um(y)})")
                    break
        for layer, points in routing["wires"]:
            for x, y in points:
                if any(layer == shape[0] and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                       for shape in shapes):
                    found.append(f"{layer} wire at {self.um(x)} {self.um(y)}")
                    break
        if not found:
            where = "start DEF" if design is not self.design else "DEF"
            self.fail(f"{name}/{pin} has no routed wire or via on its pin in the {where}")
            return "unrouted"
        return "; ".join(sorted(set(found)))

    # ------------------------------------------------------------------------
    def picture_map(self):
        dbu = self.design["dbu"]
        lines = ["level " + self.level, "die " + " ".join(self.um(value) for value in self.design["die"])]
        for name, component in sorted(self.design["components"].items()):
            master = self.masters.get(component["master"])
            if component["origin"] is None or master is None or master["size"] is None:
                continue
            width, height = master["size"]
            if width * height < 100:
                continue
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = component["origin"]
            lines.append(f"macro {name} {self.um(x)} {self.um(y)} "
                         f"{self.um(x + width * dbu)} {self.um(y + height * dbu)}")
        groups = {}
        for name, cell, x, y, _, group, *_ in self.rows:
            width, height = self.masters[cell]["size"]
            box = groups.setdefault(group, [float("inf"), float("inf"), float("-inf"), float("-inf")])
            box[:] = [min(box[0], float(x)), min(box[1], float(y)),
                      max(box[2], float(x) + width), max(box[3], float(y) + height)]
        for group, box in sorted(groups.items()):
            kind = "revision" if group == "revision" else "cluster"
            label = f"0x{self.revision:02x}" if group == "revision" else group[-2:]
            lines.append(f"{kind} {label} " + " ".join(f"{value:.3f}" for value in box))
        for name, cell, x, y, *_ in self.rows:
            if name in self.used:
                width, height = self.masters[cell]["size"]
                lines.append(f"used {name} {x} {y} {float(x) + width:.3f} {float(y) + height:.3f}")
        return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--spares", required=True, help="flow procedures with the spare_cells list")
    parser.add_argument("--counts", required=True, help="clusters, cells a cluster and ID cells by level")
    parser.add_argument("--revision", required=True, help="ID bits 7:0, as 8'hNN or 0xNN")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--changes", help="change list of a metal-only ECO")
    parser.add_argument("--start-def", help="the ECO's start DEF, for a moved ID bit")
    parser.add_argument("--free", help="CSV of the free cells by cluster and type")
    args = parser.parse_args()
    if (args.start_def or args.free) and not args.changes:
        parser.error("--start-def and --free go with --changes")

    try:
        lister = Lister(args)
        lister.check_spares()
        value = lister.check_revision()
        lister.check_changes()
        picture = lister.picture_map()
    except (ListError, NetlistError, ChangeError) as error:
        print(f"spare list FAIL: {args.level}: {error}", file=sys.stderr)
        return 1

    spares = sum(1 for row in lister.rows if row[5] != "revision")
    print(f"spare list: {args.level}: {spares} spare cells in {lister.clusters} clusters of "
          f"{lister.cells_per_cluster}, {len(lister.rows) - spares} revision cells")
    if value is not None:
        print(f"spare list: {args.level}: ID bits 7:0 read 0x{value:02x} from their tie cells, "
              f"revision 0x{lister.revision:02x}")
    if lister.changes:
        print(f"spare list: {args.level}: {len(lister.used)} of them used by the change list of "
              f"{lister.changes['eco']}, {spares - len(lister.used)} free")
    if lister.errors:
        for message in lister.errors[:40]:
            print(f"spare list FAIL: {args.level}: {message}", file=sys.stderr)
        if len(lister.errors) > 40:
            print(f"spare list FAIL: {args.level}: {len(lister.errors) - 40} more", file=sys.stderr)
        return 1

    rows = sorted(lister.rows, key=lambda row: (row[5] == "revision", row[5], row[8], row[0]))
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        if lister.changes:
            writer.writerow(COLUMNS + CHANGE_COLUMNS)
            writer.writerows(row + lister.extra[row[0]] for row in rows)
        else:
            writer.writerow(COLUMNS)
            writer.writerows(rows)
    with open(args.map, "w") as handle:
        handle.write(picture)
    if args.free:
        header, free_rows = lister.free_summary()
        with open(args.free, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(header)
            writer.writerows(free_rows)
        print(f"spare list: {args.level}: {free_rows[-1][-2]} free cells, the tie-lows aside, by cluster and type in {args.free}")
    print(f"spare list: {args.level}: {len(lister.rows)} rows written to {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
