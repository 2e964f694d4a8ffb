#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed slice against floorplan and scan targets
# ============================================================================
"""Usage: check_floorplan.py [--config FILE] [--lef-dir DIR] [--spares FILE] [--chains] DEF

Exits 0 only when every check passes. A file that cannot be read fails.
"""

import argparse
import fnmatch
import glob
import os
import re
import sys

# The spare rule is shared, and no bytecode is left beside it
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spares

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
WIDTH_STEP_UM = 1.728
ROW_HEIGHT_UM = 0.27
UTILIZATION_PCT = 53.0
UTILIZATION_MARGIN_PCT = 1.5
MACRO_HALO_UM = 2.0
MACRO_COUNT = 7
BAND_WIDTH_UM = 38.0
SPINE_SIDE = "east"
PIN_LAYER = "M6"
SUPPLY_LAYERS = {"M1", "M2", "M5", "M6"}
TOP_ROUTING_LAYER = 6
CLOCK_PORT = "clk"
CLOCK_OFFSET_UM = 1.0
SCAN_CHAINS = 5
CHAIN_LENGTH = 1200
SCAN_PREFIX = "SDF"

DEFAULT_CONFIG = "flow/tpe_slice/config.tcl"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_settings(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|[^\s\[;#]+)\s*(#.*)?$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").strip()
    return settings


def read_lefs(lef_dir):
    masters = {}
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise CheckError(f"no LEF files in {lef_dir}")
    for path in files:
        name = None
        pin = None
        use = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": {}, "pin_boxes": [],
                                 "outputs": set(), "inputs": set()}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "RECT" and use not in ("POWER", "GROUND"):
                masters[name]["pin_boxes"].append(tuple(float(value) for value in words[1:5]))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                direction = masters[name]["pins"].get(pin, "INPUT")
                if use not in ("POWER", "GROUND"):
                    if direction == "OUTPUT":
                        masters[name]["outputs"].add(pin)
                    else:
                        masters[name]["inputs"].add(pin)
                pin = None
    return masters


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {section} section")
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip()]


def read_def(path):
    text = read_text(path)
    design = {}

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError("DEF has no UNITS or no rectangular DIEAREA")
    design["dbu"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1)))

    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"unreadable component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) for value in halo.groups()) if halo else None,
        }

    design["pins"] = {}
    for statement in statements(text, "PINS"):
        name = re.match(r"- (\S+)", statement).group(1)
        use = re.search(r"\+ USE (\S+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if not place:
                    raise CheckError(f"pin {name} has a shape but no placement")
                x, y = int(place.group(1)), int(place.group(2))
                if place.group(3) != "N":
                    raise CheckError(f"pin {name} is turned {place.group(3)}; only N is read")
                shapes.append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
        design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    # Straps and rails only: vias have no width, and DRCFILL patches are the
    # landing pads of via stacks
    design["supply_layers"] = set()
    for statement in statements(text, "SPECIALNETS"):
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE (\w+))?", statement):
            if int(width) > 0 and shape != "DRCFILL":
                design["supply_layers"].add(layer)

    # Connections come before the first option, where routed points begin
    design["nets"] = {}
    for statement in statements(text, "NETS"):
        match = re.match(r"- (\S+)", statement)
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def boxes_overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def placed_box(component, master, dbu):
    width, height = (round(value * dbu) for value in master["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def pin_side(master, orient):
    # Side of the placed macro that its signal pins lie on
    width, height = master["size"]
    sides = set()
    for x1, y1, x2, y2 in master["pin_boxes"]:
        if x1 <= 0.0:
            side = "west"
        elif x2 >= width:
            side = "east"
        elif y1 <= 0.0:
            side = "south"
        elif y2 >= height:
            side = "north"
        else:
            side = "inside"
        sides.add(side)
    if len(sides) != 1:
        return None
    side = sides.pop()
    turn = {
        "N": {}, "FS": {"south": "north", "north": "south"},
        "FN": {"west": "east", "east": "west"},
        "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
    }
    if orient not in turn:
        return None
    return turn[orient].get(side, side)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"layer {name} is not a metal layer")
    return int(match.group(1))


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        self.failed += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<20} {detail}")


def check_settings(report, settings):
    wanted = {
        "width_step": WIDTH_STEP_UM,
        "row_height": ROW_HEIGHT_UM,
        "macro_halo": MACRO_HALO_UM,
    }
    for name, target in wanted.items():
        if name not in settings:
            report.item(f"setting {name}", False, "not set in the flow")
            continue
        value = float(settings[name])
        report.item(f"setting {name}", abs(value - target) < 1e-9, f"{value:g} (target {target:g})")

    pin_layer = settings.get("pin_layer")
    report.item("setting pin_layer", pin_layer == PIN_LAYER, f"{pin_layer} (target {PIN_LAYER})")

    layers = settings.get("signal_layers", "")
    match = re.fullmatch(r"(M\d+)-(M\d+)", layers)
    if not match:
        report.item("routing layers", False, f"signal_layers '{layers}' is not a range LOW-HIGH")
    else:
        low, high = (layer_number(name) for name in match.groups())
        report.item("routing layers", 1 <= low <= high <= TOP_ROUTING_LAYER,
                    f"{layers} (within M1-M{TOP_ROUTING_LAYER})")


def check_outline(report, design):
    dbu = design["dbu"]
    x1, y1, x2, y2 = design["die"]
    step = round(WIDTH_STEP_UM * dbu)
    row = round(ROW_HEIGHT_UM * dbu)
    width, height = x2 - x1, y2 - y1
    report.item("outline origin", (x1, y1) == (0, 0), f"({x1 / dbu:g}, {y1 / dbu:g})")
    report.item("outline width", width % step == 0,
                f"{width / dbu:.3f} um = {width / step:.3f} x {WIDTH_STEP_UM}")
    report.item("outline height", height % row == 0,
                f"{height / dbu:.3f} um = {height / row:.3f} rows")


def check_macros(report, design, masters, settings):
    dbu = design["dbu"]
    die = design["die"]
    halo = round(MACRO_HALO_UM * dbu)
    grid = round(float(settings.get("macro_grid", "0")) * dbu)
    macros = {}
    cells = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF for {component['master']} of {name}")
        if master["class"].startswith("BLOCK"):
            macros[name] = component
        else:
            cells[name] = component

    report.item("macro count", len(macros) == MACRO_COUNT, f"{len(macros)} (target {MACRO_COUNT})")

    boxes = {}
    for name, component in sorted(macros.items()):
        master = masters[component["master"]]
        problems = []
        if component["status"] != "FIXED":
            problems.append(f"status {component['status']}")
        if component["origin"] is None:
            report.item("macro " + name, False, "not placed")
            continue
        box = placed_box(component, master, dbu)
        boxes[name] = box
        if not (die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3]):
            problems.append("outside the die")
        if grid <= 0 or component["origin"][1] % grid != 0:
            problems.append(f"y {component['origin'][1] / dbu:g} off the {grid / dbu:g} um grid")
        if box[2] - die[0] > round(BAND_WIDTH_UM * dbu):
            problems.append(f"east edge {box[2] / dbu:.3f} um beyond the {BAND_WIDTH_UM:g} um band")
        if component["halo"] != (halo, halo, halo, halo):
            problems.append(f"halo {component['halo']}")
        side = pin_side(master, component["orient"])
        if side != SPINE_SIDE:
            problems.append(f"pins face {side} in {component['orient']}")
        report.item("macro " + name, not problems,
                    ", ".join(problems) if problems else
                    f"{component['master']} {component['orient']} at "
                    f"({box[0] / dbu:.3f}, {box[1] / dbu:.3f}), pins east, halo {MACRO_HALO_UM:g}")

    names = sorted(boxes)
    overlaps = [(a, b) for index, a in enumerate(names) for b in names[index + 1:]
                if boxes_overlap(boxes[a], boxes[b])]
    report.item("macro overlaps", not overlaps, f"{len(overlaps)} pairs")

    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    intruders = []
    area = 0
    for name, component in cells.items():
        master = masters[component["master"]]
        if component["origin"] is None:
            intruders.append(name + " (unplaced)")
            continue
        box = placed_box(component, master, dbu)
        # Fillers and decaps of a routed DEF take no part in utilization
        if master["class"] != "CORE SPACER":
            area += (box[2] - box[0]) * (box[3] - box[1])
        if any(boxes_overlap(box, keepout) for keepout in keepouts):
            intruders.append(name)
    report.item("macro halos", not intruders,
                f"{len(intruders)} cells in a halo" + (f", such as {intruders[0]}" if intruders else ""))
    return boxes, area


def check_utilization(report, design, settings, boxes, cell_area):
    # The flow's core is the die less its margin rows at the south and north
    dbu = design["dbu"]
    if not design["rows"]:
        report.item("utilization", False, "DEF has no rows")
        return
    die = design["die"]
    margin = int(settings["core_margin_rows"]) * round(ROW_HEIGHT_UM * dbu)
    core_area = (die[2] - die[0]) * (die[3] - die[1] - 2 * margin)
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    percent = 100.0 * (cell_area + macro_area) / core_area
    limit = UTILIZATION_PCT + UTILIZATION_MARGIN_PCT
    detail = f"{percent:.1f}% of {core_area / dbu / dbu:.1f} um2 (target {UTILIZATION_PCT:g}%, at most {limit:g}%)"
    if percent < UTILIZATION_PCT - UTILIZATION_MARGIN_PCT:
        detail += "; the outline is larger than the target needs"
    report.item("utilization", percent <= limit, detail)


def check_pins(report, design):
    dbu = design["dbu"]
    die = design["die"]
    wrong_side = []
    wrong_layer = []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            wrong_side.append(name + " (unplaced)")
            continue
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if layer != PIN_LAYER:
                wrong_layer.append(f"{name} on {layer}")
            if x2 != die[2]:
                wrong_side.append(f"{name} at x {x1 / dbu:.3f}")
    count = sum(1 for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    report.item("pin side", not wrong_side,
                f"{count - len(wrong_side)} of {count} signal pins on the {SPINE_SIDE} edge"
                + (f", not {wrong_side[0]}" if wrong_side else ""))
    report.item("pin layer", not wrong_layer,
                f"signal pins on {PIN_LAYER}" if not wrong_layer else f"{len(wrong_layer)} off, such as {wrong_layer[0]}")

    clock = design["pins"].get(CLOCK_PORT)
    if not clock or not clock["shapes"]:
        report.item("clock pin", False, f"no placed pin {CLOCK_PORT}")
    else:
        _, _, y1, _, y2 = clock["shapes"][0]
        offset = abs((y1 + y2) / 2 - (die[1] + die[3]) / 2) / dbu
        report.item("clock pin", offset <= CLOCK_OFFSET_UM, f"{offset:.3f} um from mid height")

    supply = [(name, shape[0]) for name, pin in design["pins"].items()
              if pin["use"] in ("POWER", "GROUND") for shape in pin["shapes"]]
    off = sorted({layer for _, layer in supply if layer != PIN_LAYER})
    nets = sorted({name for name, _ in supply})
    report.item("supply pins", bool(supply) and not off,
                f"{', '.join(nets)} on {PIN_LAYER}" if supply and not off else
                f"pins on {', '.join(off)}" if off else "no supply pins")
    extra = sorted(design["supply_layers"] - SUPPLY_LAYERS)
    report.item("supply layers", not extra,
                f"wires on {', '.join(sorted(design['supply_layers']))}"
                + (f"; {', '.join(extra)} not allowed" if extra else ""))


def pin_nets(design):
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    return pin_net


def check_spares(report, design, masters, settings, table):
    # Spares by the name rule, each held to its cluster's master and tie net
    pin_net = pin_nets(design)
    named = {}
    for name, component in design["components"].items():
        if spares.spare_of(name, table):
            named[name] = component
    clusters = int(settings.get("spare_columns", "0")) * int(settings.get("spare_rows", "0"))
    found = []
    for name, component in sorted(named.items()):
        master = masters[component["master"]]
        inputs = {pin: pin_net.get((name, pin)) for pin in master["inputs"]}
        found.extend(spares.problems(name, component["master"], inputs, table))
    found.extend(f"{name} is missing" for name in spares.missing(named, clusters, table))
    if len(named) != clusters * len(table):
        found.append(f"{len(named)} spare cells, not {clusters * len(table)}")
    flops = [name for name, component in named.items() if component["master"].startswith(SCAN_PREFIX)]
    detail = (f"{len(named)} in {clusters} clusters by the name rule spare_NN_KIND, inputs on their "
              f"cluster's tie net; {len(flops)} flops kept off the chains and the scan enable")
    report.item("spare cells", not found, detail if not found else f"{len(found)} {'fault' if len(found) == 1 else 'faults'}: {'; '.join(found[:3])}")
    return set(named)


def check_scan(report, design, masters, settings, chains, spare_names):
    enable_port = settings.get("scan_enable_port")
    patterns = settings.get("unscanned_patterns", "").split()
    if not enable_port:
        report.item("scan enable", False, "scan_enable_port is not set in the flow")
        return
    flops = {}
    plain = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] != "CORE" or "CLK" not in master["pins"] or name in spare_names:
            continue
        if component["master"].startswith("ICG"):
            continue
        if component["master"].startswith(SCAN_PREFIX):
            flops[name] = component
        elif not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            plain.append(name)
    report.item("scan flops", bool(flops) and not plain,
                f"{len(flops)} scan flops, {len(plain)} plain" + (f", such as {plain[0]}" if plain else "")
                + ", spares apart")

    # The enable may pass through buffers and pairs of inverters
    pin_net = pin_nets(design)
    reached = set()
    frontier = [(net, 0) for net, connections in design["nets"].items()
                if ("PIN", enable_port) in connections]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if (net, inversions) in seen:
            continue
        seen.add((net, inversions))
        for instance, pin in design["nets"][net]:
            if instance == "PIN":
                continue
            master = design["components"][instance]["master"]
            if pin == "SE" and inversions % 2 == 0:
                reached.add(instance)
            elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                output = pin_net.get((instance, "Y"))
                if output:
                    frontier.append((output, inversions + (1 if master.startswith("INV") else 0)))
    missing = [name for name in flops if name not in reached]
    report.item("scan enable", bool(flops) and not missing,
                f"{len(flops) - len(missing)} of {len(flops)} SE pins on {enable_port}"
                + (f", not {missing[0]}" if missing else ""))

    if chains:
        check_chains(report, design, flops, pin_net)


# Scan inputs reached from a net through buffers and inverters alone. A
# flop's QN net can also feed its function through an inverter, so every
# buffer and inverter is followed, a few cells deep.
SCAN_PATH_DEPTH = 4


def scan_inputs_reached(design, flops, pin_net, net):
    reached = []
    nets = [net]
    for _ in range(SCAN_PATH_DEPTH + 1):
        following = []
        for current in nets:
            for instance, pin in design["nets"][current]:
                if instance in flops and pin == "SI":
                    reached.append(instance)
                elif instance != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB)", design["components"][instance]["master"]):
                    output = pin_net.get((instance, "Y"))
                    if output is not None:
                        following.append(output)
        if reached:
            return reached
        nets = following
    return reached


def check_chains(report, design, flops, pin_net):
    # Follow each chain from its scan_in port through SI and QN
    lengths = []
    on_chain = set()
    for index in range(SCAN_CHAINS):
        port = f"scan_in[{index}]"
        net = next((net for net, connections in design["nets"].items() if ("PIN", port) in connections), None)
        length = 0
        while net is not None:
            following = scan_inputs_reached(design, flops, pin_net, net)
            if len(following) != 1 or following[0] in on_chain:
                break
            instance = following[0]
            on_chain.add(instance)
            length += 1
            net = pin_net.get((instance, "QN"))
        lengths.append(length)
    unchained = len(flops) - len(on_chain)
    longest = max(lengths) if lengths else 0
    report.item("scan chains", unchained == 0 and longest <= CHAIN_LENGTH and all(lengths),
                f"lengths {lengths} (at most {CHAIN_LENGTH}), {unchained} flops on no chain")


# A cell is unloaded when none of its outputs reaches a port or a cell input.
# Spare outputs of a cell that drives something, such as an SRAM's unused read
# bits or a full adder's unused carry, are counted but pass.
def unloaded_cells(design, masters):
    loaded = set()
    for connections in design["nets"].values():
        has_load = False
        for instance, pin in connections:
            if instance == "PIN":
                has_load = True
            elif instance in design["components"]:
                master = masters.get(design["components"][instance]["master"])
                if master is None:
                    raise CheckError(f"no LEF for {design['components'][instance]['master']} of {instance}")
                if pin not in master["pins"]:
                    raise CheckError(f"{instance} ({design['components'][instance]['master']}) has no pin {pin}")
                if pin in master["inputs"]:
                    has_load = True
            elif instance != "*":
                raise CheckError(f"net pin ( {instance} {pin} ) names no component")
        if has_load:
            loaded.update((instance, pin) for instance, pin in connections if instance != "PIN")

    unloaded = []
    spare = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']} of {name}")
        if not master["outputs"]:
            continue
        driving = [pin for pin in master["outputs"] if (name, pin) in loaded]
        if driving:
            spare += len(master["outputs"]) - len(driving)
        else:
            unloaded.append(f"{name} ({component['master']})")
    return sorted(unloaded), spare


def check_unloaded(report, design, masters, spare_names, name="unloaded cells"):
    unloaded, spare = unloaded_cells(design, masters)
    idle = [cell for cell in unloaded if cell.split()[0] in spare_names]
    unloaded = [cell for cell in unloaded if cell.split()[0] not in spare_names]
    detail = (f"{len(unloaded)} cells drive nothing, {spare} spare outputs of loaded cells, "
              f"{len(idle)} spare cells idle by rule")
    if unloaded:
        detail += ": " + ", ".join(unloaded[:10]) + (" ..." if len(unloaded) > 10 else "")
    report.item(name, not unloaded, detail)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--config", default=DEFAULT_CONFIG)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--chains", action="store_true", help="also trace the stitched scan chains")
    parser.add_argument("--spares", default=spares.TABLE, help="flow file with the spare cluster table")
    options = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(options.config)
        masters = read_lefs(options.lef_dir)
        design = read_def(options.def_file)
        table = spares.read_table(options.spares)
        check_settings(report, settings)
        check_outline(report, design)
        boxes, cell_area = check_macros(report, design, masters, settings)
        check_utilization(report, design, settings, boxes, cell_area)
        check_pins(report, design)
        spare_names = check_spares(report, design, masters, settings, table)
        check_scan(report, design, masters, settings, options.chains, spare_names)
        check_unloaded(report, design, masters, spare_names)
    except (CheckError, spares.SpareError, KeyError, ValueError, AttributeError) as error:
        report.item("input", False, str(error))

    print(f"FLOORPLAN CHECK {'FAIL' if report.failed else 'PASS'}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
