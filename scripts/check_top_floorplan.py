#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py : placed top against floorplan and scan targets
# ============================================================================
"""Usage: check_top_floorplan.py [--config FILE] [--lef-dir DIR ...] DEF

Exits 0 only when every check passes. A file that cannot be read fails.
"""

import argparse
import os
import re
import sys

# The slice check's readers are shared, and no bytecode is left beside them
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import (CheckError, Report, boxes_overlap, check_scan, layer_number,
                             pin_side, placed_box, read_def, read_lefs, read_settings)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
ORIGIN_STEP_X_UM = 1.728
ORIGIN_STEP_Y_UM = 8.64
ROW_HEIGHT_UM = 0.27
CHANNEL_MAX_UM = 12.0
SLICE_MASTER = "tpe_slice"
SLICE_PLACES = {
    "u_slice0": ("west", "near", "N"),
    "u_slice1": ("east", "near", "FN"),
    "u_slice2": ("west", "far", "N"),
    "u_slice3": ("east", "far", "FN"),
}
TOP_ROUTING_LAYER = 7
TOP_SUPPLY_LAYER = 9
SUPPLY_LAYERS = {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
SOUTH_LAYERS = {"M5", "M7"}
SOUTH_INTERFACES = ["arr", "cpl", "post", "rel"]
SOUTH_PIN_COUNT = 712
BYTE_BITS = 8
CENTRE_PORTS = ["clk", "rst_n"]
CENTRE_TOLERANCE_UM = 0.5
EAST_PATTERN = r"ahb_.*|hclk|hresetn"
WEST_PATTERN = r"scan_.*|test_mode"
FOOT_PREFIX = "u_io_south."
FOOT_DEPTH_UM = 30.0
SPINE_DENSITY_MAX_PCT = 60.0

DEFAULT_CONFIG = "flow/tpe_top/config.tcl"
DEFAULT_LEF_DIRS = [os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                    "build/tpe_slice/views"]


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def check_settings(report, settings):
    for name, target in (("origin_step_x", ORIGIN_STEP_X_UM), ("origin_step_y", ORIGIN_STEP_Y_UM),
                         ("row_height", ROW_HEIGHT_UM)):
        if name not in settings:
            report.item(f"setting {name}", False, "not set in the flow")
            continue
        value = float(settings[name])
        report.item(f"setting {name}", abs(value - target) < 1e-9, f"{value:g} (target {target:g})")

    if "channel_max" not in settings:
        report.item("setting channel_max", False, "not set in the flow")
    else:
        value = float(settings["channel_max"])
        report.item("setting channel_max", value <= CHANNEL_MAX_UM, f"{value:g} (at most {CHANNEL_MAX_UM:g})")

    layers = settings.get("signal_layers", "")
    match = re.fullmatch(r"(M\d+)-(M\d+)", layers)
    if not match:
        report.item("routing layers", False, f"signal_layers '{layers}' is not a range LOW-HIGH")
    else:
        low, high = (layer_number(name) for name in match.groups())
        report.item("routing layers", 1 <= low <= high == TOP_ROUTING_LAYER,
                    f"{layers} (up to M{TOP_ROUTING_LAYER})")

    south = set(settings.get("south_layers", "").split())
    report.item("setting south_layers", south == SOUTH_LAYERS,
                f"{' '.join(sorted(south))} (target {' '.join(sorted(SOUTH_LAYERS))})")


# ----------------------------------------------------------------------------
# Outline and slices
# ----------------------------------------------------------------------------
def check_slices(report, design, masters):
    dbu = design["dbu"]
    die = design["die"]
    step_x = round(ORIGIN_STEP_X_UM * dbu)
    step_y = round(ORIGIN_STEP_Y_UM * dbu)
    row = round(ROW_HEIGHT_UM * dbu)
    report.item("outline origin", die[:2] == (0, 0), f"({die[0] / dbu:g}, {die[1] / dbu:g})")
    report.item("outline size", (die[2] - die[0]) % step_x == 0 and (die[3] - die[1]) % row == 0,
                f"{(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um")

    slices = {name: component for name, component in design["components"].items()
              if component["master"] == SLICE_MASTER}
    report.item("slice count", sorted(slices) == sorted(SLICE_PLACES),
                f"{', '.join(sorted(slices)) or 'none'} (target {', '.join(sorted(SLICE_PLACES))})")
    master = masters.get(SLICE_MASTER)
    if master is None or master["size"] is None:
        raise CheckError(f"no LEF for {SLICE_MASTER}")

    boxes = {}
    for name, (column, pair, orient) in sorted(SLICE_PLACES.items()):
        component = slices.get(name)
        if component is None or component["origin"] is None:
            report.item("slice " + name, False, "missing or not placed")
            continue
        box = placed_box(component, master, dbu)
        boxes[name] = box
        problems = []
        if component["status"] != "FIXED":
            problems.append(f"status {component['status']}")
        if component["orient"] != orient:
            problems.append(f"orientation {component['orient']}, not {orient}")
        x, y = component["origin"]
        if x % step_x or y % step_y:
            problems.append(f"origin off the {ORIGIN_STEP_X_UM:g} x {ORIGIN_STEP_Y_UM:g} um grid")
        if (box[0] if column == "west" else box[2]) != (die[0] if column == "west" else die[2]):
            problems.append(f"not against the {column} edge")
        if (box[1] if pair == "near" else box[3]) != (die[1] if pair == "near" else die[3]):
            problems.append("near pair off the south edge" if pair == "near" else "far pair off the north edge")
        facing = "east" if column == "west" else "west"
        side = pin_side(master, component["orient"])
        if side != facing:
            problems.append(f"pins face {side}")
        if not component["halo"]:
            problems.append("no halo")
        report.item("slice " + name, not problems,
                    ", ".join(problems) if problems else
                    f"{component['orient']} at ({x / dbu:.3f}, {y / dbu:.3f}), pins {facing}")

    names = sorted(boxes)
    overlaps = [(a, b) for index, a in enumerate(names) for b in names[index + 1:]
                if boxes_overlap(boxes[a], boxes[b])]
    report.item("slice overlaps", not overlaps, f"{len(overlaps)} pairs")
    return slices, boxes


def check_channels(report, design, boxes, cells, masters):
    dbu = design["dbu"]
    if len(boxes) != len(SLICE_PLACES):
        report.item("channels", False, "not every slice is placed")
        return None
    channels = {"west": ("u_slice0", "u_slice2"), "east": ("u_slice1", "u_slice3")}
    areas = []
    for side, (near, far) in channels.items():
        width = boxes[far][1] - boxes[near][3]
        report.item(f"channel {side}", 0 < width <= round(CHANNEL_MAX_UM * dbu),
                    f"{width / dbu:.3f} um (at most {CHANNEL_MAX_UM:g})")
        left = min(boxes[near][0], boxes[far][0])
        right = max(boxes[near][2], boxes[far][2])
        areas.append((left, boxes[near][3], right, boxes[far][1]))

    # A plain channel holds no rows and no cells
    intruders = [name for name, component in cells.items() if component["origin"] is not None
                 and any(boxes_overlap(placed_box(component, masters[component["master"]], dbu), area)
                         for area in areas)]
    rows = [row for row in design["rows"] if any(boxes_overlap(row, area) for area in areas)]
    report.item("channels plain", not intruders and not rows,
                f"{len(intruders)} cells and {len(rows)} rows in the channels"
                + (f", such as {intruders[0]}" if intruders else ""))
    spine = (boxes["u_slice0"][2], design["die"][1], boxes["u_slice1"][0], design["die"][3])
    return spine


def check_keepouts(report, design, slices, boxes, cells, masters):
    dbu = design["dbu"]
    keepouts = []
    for name, box in boxes.items():
        halo = slices[name]["halo"] or (0, 0, 0, 0)
        keepouts.append((box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]))
    intruders = []
    for name, component in cells.items():
        if component["origin"] is None:
            intruders.append(name + " (unplaced)")
            continue
        box = placed_box(component, masters[component["master"]], dbu)
        if any(boxes_overlap(box, keepout) for keepout in keepouts):
            intruders.append(name)
    report.item("slice halos", not intruders,
                f"{len(intruders)} cells in a slice or its halo" + (f", such as {intruders[0]}" if intruders else ""))


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def bus_bits(design, name):
    bits = []
    for port in design["pins"]:
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", port)
        if match:
            bits.append((int(match.group(1)), port))
    return [port for _, port in sorted(bits)]


def south_order(design):
    # The NIC pipeline's order: byte groups from west to east, valid and
    # ready ahead of each interface's byte 0
    buses = {interface: bus_bits(design, interface + "_data") for interface in SOUTH_INTERFACES}
    groups = max((len(bits) + BYTE_BITS - 1) // BYTE_BITS for bits in buses.values())
    order = []
    for group in range(groups):
        for interface in SOUTH_INTERFACES:
            bits = buses[interface][group * BYTE_BITS:(group + 1) * BYTE_BITS]
            if not bits:
                continue
            if group == 0:
                order += [interface + "_valid", interface + "_ready"]
            order += bits
    return order


def check_pins(report, design, spine):
    dbu = design["dbu"]
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if not pin["shapes"]]
    report.item("pins placed", not unplaced,
                f"{len(signal) - len(unplaced)} of {len(signal)}" + (f", not {unplaced[0]}" if unplaced else ""))

    high = [name for name, pin in signal.items() for shape in pin["shapes"]
            if layer_number(shape[0]) > TOP_ROUTING_LAYER]
    report.item("pin layers", not high,
                f"all at or below M{TOP_ROUTING_LAYER}" if not high else f"{len(high)} above, such as {high[0]}")

    def edge(pin):
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        if y1 == die[1]:
            return "south"
        if x2 == die[2]:
            return "east"
        if x1 == die[0]:
            return "west"
        if y2 == die[3]:
            return "north"
        return "inside"

    order = south_order(design)
    expected = set(order) | set(CENTRE_PORTS)
    placed = {name: pin for name, pin in signal.items() if pin["shapes"]}

    # South field: pipeline order from west to east, within the spine's foot
    south = sorted((name for name, pin in placed.items() if edge(pin) == "south" and name not in CENTRE_PORTS),
                   key=lambda name: sum(placed[name]["shapes"][0][1:5:2]))
    first_wrong = next((index for index, (seen, wanted) in enumerate(zip(south, order)) if seen != wanted), None)
    if first_wrong is None and len(south) != len(order):
        first_wrong = min(len(south), len(order))
    report.item("south pin count", len(order) == SOUTH_PIN_COUNT and len(south) == len(order),
                f"{len(south)} on the south edge, {len(order)} in the order (target {SOUTH_PIN_COUNT})")
    report.item("south pin order", first_wrong is None,
                "pipeline order from west to east" if first_wrong is None else
                f"position {first_wrong} holds "
                f"{south[first_wrong] if first_wrong < len(south) else 'nothing'}, not "
                f"{order[first_wrong] if first_wrong < len(order) else 'nothing'}")
    outside = [name for name in south if not (spine[0] <= placed[name]["shapes"][0][1]
                                              and placed[name]["shapes"][0][3] <= spine[2])]
    layers = sorted({placed[name]["shapes"][0][0] for name in south})
    report.item("south pin field", not outside and set(layers) <= SOUTH_LAYERS,
                f"on {', '.join(layers)}, {len(outside)} outside the spine's foot"
                + (f", such as {outside[0]}" if outside else ""))

    centre = (spine[0] + spine[2]) / 2
    for name in CENTRE_PORTS:
        pin = placed.get(name)
        if pin is None or edge(pin) != "south":
            report.item(f"pin {name}", False, "not on the south edge")
            continue
        offset = abs((pin["shapes"][0][1] + pin["shapes"][0][3]) / 2 - centre) / dbu
        report.item(f"pin {name}", offset <= CENTRE_TOLERANCE_UM,
                    f"{offset:.3f} um from the spine's centre line (at most {CENTRE_TOLERANCE_UM:g})")

    # Channel mouths: AHB-Lite on the east, test on the west
    mouths = {"east": (EAST_PATTERN, "u_slice1", "u_slice3"), "west": (WEST_PATTERN, "u_slice0", "u_slice2")}
    for side, (pattern, near, far) in mouths.items():
        names = [name for name in placed if re.fullmatch(pattern, name)]
        near_top = design["slice_boxes"][near][3]
        far_bottom = design["slice_boxes"][far][1]
        wrong = [name for name in names if edge(placed[name]) != side
                 or placed[name]["shapes"][0][2] < near_top or placed[name]["shapes"][0][4] > far_bottom]
        expected |= set(names)
        report.item(f"{side} pins", bool(names) and not wrong,
                    f"{len(names) - len(wrong)} of {len(names)} in the {side} channel mouth"
                    + (f", not {wrong[0]}" if wrong else ""))

    stray = sorted(set(signal) - expected)
    report.item("pin groups", not stray,
                "every signal pin in a group" if not stray else f"{len(stray)} in none, such as {stray[0]}")


def check_supply(report, design):
    extra = sorted(design["supply_layers"] - SUPPLY_LAYERS)
    top = max((layer_number(layer) for layer in design["supply_layers"]), default=0)
    report.item("supply layers", not extra and top == TOP_SUPPLY_LAYER,
                f"wires on {', '.join(sorted(design['supply_layers'])) or 'none'}"
                + (f"; {', '.join(extra)} not allowed" if extra else ""))


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
def check_placement(report, design, cells, boxes, masters, spine):
    dbu = design["dbu"]
    die = design["die"]
    if not design["rows"]:
        report.item("utilization", False, "DEF has no rows")
        return
    cell_area = 0
    for component in cells.values():
        if component["origin"] is not None:
            box = placed_box(component, masters[component["master"]], dbu)
            cell_area += (box[2] - box[0]) * (box[3] - box[1])
    slice_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    # Rows are read as lines one unit high, so each takes the row height here
    row_area = sum((row[2] - row[0]) * round(ROW_HEIGHT_UM * dbu) for row in design["rows"])
    core_area = (die[2] - die[0]) * (die[3] - die[1])
    overall = 100.0 * (cell_area + slice_area) / core_area
    spine_share = 100.0 * cell_area / row_area
    outside = [row for row in design["rows"] if row[0] < spine[0] or row[2] > spine[2]]
    report.item("utilization", spine_share <= SPINE_DENSITY_MAX_PCT and not outside,
                f"{spine_share:.1f}% of the spine's rows (at most {SPINE_DENSITY_MAX_PCT:g}%), "
                f"{overall:.1f}% of the core with the slices, {len(outside)} rows outside the spine")

    # South registers within reach of their pins
    far = []
    for name, component in cells.items():
        master = masters[component["master"]]
        if not name.startswith(FOOT_PREFIX) or "CLK" not in master["pins"] or component["origin"] is None:
            continue
        box = placed_box(component, master, dbu)
        if box[3] - die[1] > round(FOOT_DEPTH_UM * dbu):
            far.append(name)
    report.item("south registers", not far,
                f"{len(far)} more than {FOOT_DEPTH_UM:g} um from the south edge"
                + (f", such as {far[0]}" if far else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--config", default=DEFAULT_CONFIG)
    parser.add_argument("--lef-dir", action="append", help="kit and slice LEF folders (repeatable)")
    options = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(options.config)
        masters = {}
        for lef_dir in options.lef_dir or DEFAULT_LEF_DIRS:
            masters.update(read_lefs(lef_dir))
        design = read_def(options.def_file)
        for name, component in design["components"].items():
            if component["master"] not in masters:
                raise CheckError(f"no LEF for {component['master']} of {name}")
        cells = {name: component for name, component in design["components"].items()
                 if component["master"] != SLICE_MASTER}

        check_settings(report, settings)
        slices, boxes = check_slices(report, design, masters)
        design["slice_boxes"] = boxes
        spine = check_channels(report, design, boxes, cells, masters)
        check_keepouts(report, design, slices, boxes, cells, masters)
        if spine is not None:
            check_pins(report, design, spine)
            check_placement(report, design, cells, boxes, masters, spine)
        check_supply(report, design)
        check_scan(report, design, masters, settings, False)
    except (CheckError, KeyError, ValueError, AttributeError, TypeError) as error:
        report.item("input", False, str(error))

    print(f"TOP FLOORPLAN CHECK {'FAIL' if report.failed else 'PASS'}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
