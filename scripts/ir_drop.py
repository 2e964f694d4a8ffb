#!/usr/bin/env python3
# ============================================================================
# ir_drop.py : worst static drop points of a sign-off IR run
# ============================================================================
"""Usage: ir_drop.py --ir DIR --power DIR --def DEF --lef-dir DIR [--lef-dir DIR]
                  --limits TOML --run NAME --commit HASH --out DIR [--net VDD]

Reads the sign-off run's own voltage file, log and feed points, and its power
table, and writes the worst points, the current near them, a binned map for
the picture and a list-table snippet. Any missing file, section or unreadable
line fails the run.
"""

import argparse
import csv
import math
import os
import re
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import CheckError, placed_box, read_def, read_lefs, read_text, statements

POINT_COUNT = 10
POINT_SPACING_UM = 2.0
NEAR_CELL_UM = 1.5
REGION_REACH_UM = 30.0
REGION_MARGIN_UM = 5.0
BLOCK = re.compile(r"^u_slice\d+$")
MAP_BIN_UM = 2.0
STRAP_LAYERS = ["M5", "M6", "M7", "M8", "M9"]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|PHY_EDGE|TAP_)")
CLASSES = [("port buffers", re.compile(r"^port_buffer")),
           ("hold cells", re.compile(r"^hold\d")),
           ("fill, decap and taps", re.compile(r"^(FILLER|DECAP|TAP|PHY_EDGE)")),
           ("slices", BLOCK),
           ("other logic", re.compile(r"."))]


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------
def read_ir_log(path):
    text = read_text(path)
    if "SCRIPT FINISHED" not in text:
        raise CheckError(f"{path} did not finish")
    fields = {}
    for key, label in (("supply_v", "Supply voltage"), ("worst_v", "Worstcase voltage"),
                       ("worst_drop_v", "Worstcase IR drop"), ("average_drop_v", "Average IR drop"),
                       ("percent", "Percentage drop"), ("total_w", "Total power")):
        match = re.search(rf"^{label}\s*:\s*([-0-9.eE+]+)", text, re.M)
        if not match:
            raise CheckError(f"{path} gives no {label}")
        fields[key] = float(match.group(1))
    return fields


def read_voltages(path):
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if header != expected:
            raise CheckError(f"{path}: header {header}, expected {expected}")
        for number, row in enumerate(reader, start=2):
            try:
                instance, terminal, layer, x, y, volts = row
                points.append((instance.replace("\\", ""), terminal, layer, float(x), float(y), float(volts)))
            except ValueError:
                raise CheckError(f"{path} line {number} cannot be read: {row}")
    if not points:
        raise CheckError(f"{path} holds no points")
    return points


# The solver's script lists the feed points it was given, as boxes in DEF units
def read_sources(path, dbu):
    text = read_text(path)
    match = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not match:
        raise CheckError(f"{path} sets no sources")
    sources = []
    for layer, x1, y1, x2, y2 in re.findall(
            r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', match.group(1)):
        sources.append((layer, (int(x1) + int(x2)) / 2 / dbu, (int(y1) + int(y2)) / 2 / dbu))
    if not sources:
        raise CheckError(f"{path} lists no readable source")
    return sources


# A hardened block has no power in the table, and the solver takes its own
# run's power instead, which its script lists
def read_block_power(path, pattern):
    text = read_text(path)
    match = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if not match:
        raise CheckError(f"{path} sets no instance power")
    return {name: float(watts) for name, watts in re.findall(r'"([^"]+)" "([-0-9.eE+]+)"', match.group(1))
            if pattern.match(name)}


def read_power(path):
    powers = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise CheckError(f"{path}: header {header} has no instance, cell and total_w")
        column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                powers[fields[0].replace("\\", "")] = (fields[1], float(fields[column]))
            except (IndexError, ValueError):
                raise CheckError(f"{path} line {number} cannot be read")
    if not powers:
        raise CheckError(f"{path} holds no instances")
    return powers


# ----------------------------------------------------------------------------
# Supply wiring of the final DEF
# ----------------------------------------------------------------------------
# Wires with a width are straps or rails, wires with a via name are the via
# stacks. DRCFILL patches are left out.
def supply_wiring(def_path, net):
    wires, vias = [], []
    found = False
    for statement in statements(read_text(def_path), "SPECIALNETS"):
        if not statement.startswith(f"- {net} "):
            continue
        found = True
        for layer, width, shape, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)",
                statement):
            if int(width) == 0 or shape == "DRCFILL":
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            wires.append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
        for layer, x, y, via in re.findall(r"(?:ROUTED|NEW) (\S+) \d+ \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) (\w+)",
                                           statement):
            vias.append((layer, int(x), int(y), via))
    if not found:
        raise CheckError(f"{def_path} has no special net {net}")
    if not wires:
        raise CheckError(f"{def_path} gives no straps of {net}")
    return wires, vias


def wire_box(wire, dbu):
    layer, width, x1, y1, x2, y2 = wire
    half = width / 2
    return (layer, (min(x1, x2) - half) / dbu, (min(y1, y2) - half) / dbu,
            (max(x1, x2) + half) / dbu, (max(y1, y2) + half) / dbu)


def box_distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


# ----------------------------------------------------------------------------
# Worst points
# ----------------------------------------------------------------------------
# Points closer than the spacing to a worse one are the same spot, so the
# list walks along the spot instead of naming one cell row ten times.
def worst_points(points):
    chosen = []
    for point in sorted(points, key=lambda item: item[5]):
        if all(math.hypot(point[3] - other[3], point[4] - other[4]) >= POINT_SPACING_UM for other in chosen):
            chosen.append(point)
            if len(chosen) == POINT_COUNT:
                break
    return chosen


def cell_class(name):
    for label, pattern in CLASSES:
        if pattern.match(name):
            return label
    raise CheckError(f"no class for {name}")


def shown_distance(value, unit=""):
    if value is None:
        return "none"
    if isinstance(value, str):
        return value
    return f"{value:.1f}{unit}"


def near_summary(names):
    counts = {}
    for name in names:
        label = name if BLOCK.match(name) else cell_class(name)
        counts[label] = counts.get(label, 0) + 1
    if not counts:
        return "none"
    return ", ".join(label if BLOCK.match(label) else f"{label} {count}" for label, count in counts.items())


def percent(volts, supply):
    return 100.0 * volts / supply


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--power", required=True, help="the sign-off run's power folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", action="append", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        with open(options.limits, "rb") as handle:
            limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
        if not isinstance(limit, (int, float)):
            raise CheckError(f"{options.limits} sets no limits.ir_drop_pct")

        net = options.net
        log = read_ir_log(os.path.join(options.ir, f"{net}.log"))
        points = read_voltages(os.path.join(options.ir, f"{net}.voltage.csv"))
        powers = read_power(os.path.join(options.power, "instances.tsv"))
        if "SCRIPT FINISHED" not in read_text(os.path.join(options.power, "power.log")):
            raise CheckError(f"{options.power}/power.log did not finish")

        masters = {}
        for lef_dir in options.lef_dir:
            masters.update(read_lefs(lef_dir))
        design = read_def(options.def_path)
        dbu = design["dbu"]
        sources = read_sources(os.path.join(options.ir, f"{net}.tcl"), dbu)
        wires, vias = supply_wiring(options.def_path, net)
        block_power = read_block_power(os.path.join(options.ir, f"{net}.tcl"), BLOCK)
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"ir drop: {error}")
        return 1

    supply = log["supply_v"]
    lowest = min(point[5] for point in points)
    if abs((supply - lowest) - log["worst_drop_v"]) > 1e-4:
        print(f"ir drop: the voltage file's worst drop {supply - lowest:.6f} V is not the log's "
              f"{log['worst_drop_v']:.6f} V")
        return 1

    # Cell boxes of the placed logic, without fill
    boxes = {}
    for name, component in design["components"].items():
        if component["origin"] is None or PHYSICAL.match(component["master"]) or PHYSICAL.match(name):
            continue
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            print(f"ir drop: no LEF size for {component['master']} of {name}")
            return 1
        boxes[name] = tuple(value / dbu for value in placed_box(component, master, dbu))

    strap_boxes = [wire_box(wire, dbu) for wire in wires if wire[0] in STRAP_LAYERS]
    chosen = worst_points(points)

    # ------------------------------------------------------------------------
    # Points table
    # ------------------------------------------------------------------------
    lines = [f"net {net}", f"run {options.run}", f"commit {options.commit}",
             f"voltage file {os.path.join(options.ir, net + '.voltage.csv')}",
             f"supply {supply:.3f} V", f"total power {log['total_w']:.4f} W",
             f"worst drop {log['worst_drop_v'] * 1000:.2f} mV ({log['percent']:.2f}% of {net}, limit {limit:g}%)",
             f"average drop {log['average_drop_v'] * 1000:.3f} mV",
             f"feed points {len(sources)}", ""]
    lines.append(f"{'rank':<5}{'x um':>9}{'y um':>9}{'drop mV':>9}{'drop %':>8}{'feed um':>9}"
                 f"{'rail via um':>12}  {'straps (layer: distance um)':<52}  cells within {NEAR_CELL_UM:g} um")
    records = []
    for rank, (instance, terminal, layer, x, y, volts) in enumerate(chosen, start=1):
        drop = supply - volts
        feed = min(math.hypot(x - sx, y - sy) for _, sx, sy in sources)
        # The via stacks that land on this point's rail
        on_rail = [abs(vx / dbu - x) for vlayer, vx, vy, name in vias
                   if vlayer == "M2" and name.upper().startswith("VIA23") and abs(vy / dbu - y) < 0.01]
        rail_via = min(on_rail) if on_rail else None
        if BLOCK.match(instance):
            rail_via = "slice pin"
        straps = []
        for strap_layer in STRAP_LAYERS:
            distances = [box_distance(box[1:], x, y) for box in strap_boxes if box[0] == strap_layer]
            if distances:
                straps.append(f"{strap_layer}: {min(distances):.2f}")
        near = sorted(name for name, box in boxes.items() if box_distance(box, x, y) <= NEAR_CELL_UM)
        records.append((rank, x, y, drop, feed, rail_via, straps, near))
        lines.append(f"{rank:<5}{x:>9.3f}{y:>9.3f}{drop * 1000:>9.2f}{percent(drop, supply):>8.2f}{feed:>9.1f}"
                     f"{shown_distance(rail_via):>12}  "
                     f"{', '.join(straps):<52}  {near_summary(near)}")

    lines += ["", f"Cells within {NEAR_CELL_UM:g} um of each point"]
    for record in records:
        lines.append(f"{record[0]:<5}{' '.join(record[7]) if record[7] else 'none'}")

    # ------------------------------------------------------------------------
    # Current near the worst points
    # ------------------------------------------------------------------------
    # The region is the box around the worst point and those of the ten that
    # lie near it, widened by a margin
    cluster = [record for record in records
               if math.hypot(record[1] - records[0][1], record[2] - records[0][2]) <= REGION_REACH_UM]
    low_x = max(min(record[1] for record in cluster) - REGION_MARGIN_UM, design["die"][0] / dbu)
    high_x = min(max(record[1] for record in cluster) + REGION_MARGIN_UM, design["die"][2] / dbu)
    low_y = max(min(record[2] for record in cluster) - REGION_MARGIN_UM, design["die"][1] / dbu)
    high_y = min(max(record[2] for record in cluster) + REGION_MARGIN_UM, design["die"][3] / dbu)
    worst_y = records[0][2]
    region = {label: [0, 0.0, 0, 0.0] for label, _ in CLASSES}
    for instance, terminal, layer, x, y, volts in points:
        if not (low_x <= x <= high_x and low_y <= y <= high_y):
            continue
        if instance not in powers:
            print(f"ir drop: {instance} is in the voltage file but not in the power table")
            return 1
        amps = block_power.get(instance, powers[instance][1]) / supply
        entry = region[cell_class(instance)]
        entry[0] += 1
        entry[1] += amps
        if abs(y - worst_y) < 0.01:
            entry[2] += 1
            entry[3] += amps
    lines += ["", f"Current in the region x {low_x:.2f} to {high_x:.2f} um, y {low_y:.2f} to {high_y:.2f} um "
              f"(power over {supply:.3f} V), and on the rail at y {worst_y:.3f} um",
              f"{'class':<22}{'cells':>7}{'current uA':>12}{'rail cells':>12}{'rail uA':>10}"]
    totals = [0, 0.0, 0, 0.0]
    for label, _ in CLASSES:
        count, amps, rail_count, rail_amps = region[label]
        totals = [totals[0] + count, totals[1] + amps, totals[2] + rail_count, totals[3] + rail_amps]
        lines.append(f"{label:<22}{count:>7}{amps * 1e6:>12.2f}{rail_count:>12}{rail_amps * 1e6:>10.2f}")
    lines.append(f"{'total':<22}{totals[0]:>7}{totals[1] * 1e6:>12.2f}{totals[2]:>12}{totals[3] * 1e6:>10.2f}")
    if totals[0] == 0:
        print("ir drop: no cell in the region of the worst points")
        return 1

    # Each slice draws its own run's power at its supply pin
    block_lines = ["", "Slices, with their own runs' power as the solver takes it",
                   f"{'slice':<10}{'x um':>9}{'y um':>9}{'current mA':>12}{'drop mV':>9}{'drop %':>8}"]
    for instance, terminal, layer, x, y, volts in sorted(point for point in points if BLOCK.match(point[0])):
        if instance not in block_power:
            print(f"ir drop: the solver's script gives no power for {instance}")
            return 1
        block_lines.append(f"{instance:<10}{x:>9.3f}{y:>9.3f}{block_power[instance] / supply * 1e3:>12.2f}"
                           f"{(supply - volts) * 1e3:>9.2f}{percent(supply - volts, supply):>8.2f}")
    lines += block_lines

    # ------------------------------------------------------------------------
    # Binned map for the picture
    # ------------------------------------------------------------------------
    # The worst drop of each bin, and each slice's drop at its own pin
    bins = {}
    for instance, terminal, layer, x, y, volts in points:
        key = (int(x // MAP_BIN_UM), int(y // MAP_BIN_UM))
        bins[key] = max(bins.get(key, 0.0), supply - volts)
    slices = []
    for name, component in design["components"].items():
        if component["master"] == "tpe_slice":
            box = tuple(value / dbu for value in placed_box(component, masters["tpe_slice"], dbu))
            pins = [supply - point[5] for point in points if point[0] == name]
            if not pins:
                print(f"ir drop: no voltage at slice {name}")
                return 1
            slices.append((name, box, min(pins)))
    if not slices:
        print("ir drop: the DEF holds no slice")
        return 1

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "ir_points.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(options.out, "ir_map.txt"), "w") as handle:
        die = [value / dbu for value in design["die"]]
        handle.write(f"die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n")
        handle.write(f"supply {supply:.4f}\nlimit {limit:g}\nbin {MAP_BIN_UM:g}\n")
        for name, box, drop in slices:
            handle.write(f"slice {name} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} "
                         f"{percent(drop, supply):.3f}\n")
        for (column, row), drop in sorted(bins.items()):
            handle.write(f"drop {column} {row} {percent(drop, supply):.4f}\n")
        handle.write(f"worst {records[0][1]:.3f} {records[0][2]:.3f} {percent(records[0][3], supply):.3f}\n")

    # ------------------------------------------------------------------------
    # List-table snippet
    # ------------------------------------------------------------------------
    rst = [f"The ten worst points of the top's {net} static drop, from sign-off run {options.run} "
           f"at commit {options.commit} ({supply:.2f} V supply, limit {limit:g}%), are listed below.", "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - Rank", "     - Location (um)", "     - Drop", "     - Nearest feed point",
           "     - Nearest rail via stack", "     - Cells within 1.5 um"]
    for rank, x, y, drop, feed, rail_via, straps, near in records:
        rst += [f"   * - {rank}", f"     - {x:.2f}, {y:.2f}",
                f"     - {drop * 1000:.2f} mV ({percent(drop, supply):.2f}%)", f"     - {feed:.1f} um",
                f"     - {shown_distance(rail_via, ' um')}",
                f"     - {near_summary(near)}"]
    rst += ["", f"The current drawn in the region around them (x {low_x:.1f} to {high_x:.1f} um, "
            f"y {low_y:.1f} to {high_y:.1f} um) is listed below, with the share on the worst rail.", "",
            ".. list-table::", "   :header-rows: 1", "",
            "   * - Cells", "     - Count", "     - Current", f"     - On the rail at y {worst_y:.2f} um"]
    for label, _ in CLASSES:
        count, amps, rail_count, rail_amps = region[label]
        rst += [f"   * - {label}", f"     - {count}", f"     - {amps * 1e6:.2f} uA",
                f"     - {rail_amps * 1e6:.2f} uA ({rail_count} cells)"]
    rst += ["   * - total", f"     - {totals[0]}", f"     - {totals[1] * 1e6:.2f} uA",
            f"     - {totals[3] * 1e6:.2f} uA ({totals[2]} cells)"]
    with open(os.path.join(options.out, "ir_drop.rst"), "w") as handle:
        handle.write("\n".join(rst) + "\n")

    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
