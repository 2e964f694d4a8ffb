#!/usr/bin/env python3
# ============================================================================
# check_targets.py : targets that the sign-off command does not measure
# ============================================================================
"""Usage: check_targets.py --slice-def DEF --top-def DEF [--lef-dir DIR ...]
                        [--slice-signoff DIR] [--top-signoff DIR] [--flat DIR]

Prints each target with its figure and exits 0 only when every one holds.
A missing file, report section or figure fails its target.
"""

import argparse
import json
import os
import re
import sys

# The floorplan check's readers are shared, and no bytecode is left beside them
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import CheckError, check_unloaded, placed_box, read_def, read_lefs, unloaded_cells
import spares

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION_PCT = 53.0
WIDTH_STEP_UM = 1.728
CHANNEL_MAX_UM = 12.0
SLVT_MAX_PCT = 35.0
IR_TOTAL_MAX_PCT = 3.0
RAILS = ["VDD", "VSS"]
SKEW_MAX_PS = 30.0
SKEW_RUNS = ["func_SS", "func_FF"]

SLICE_MASTER = "tpe_slice"
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
CHANNELS = {"west": ("u_slice0", "u_slice2"), "east": ("u_slice1", "u_slice3")}
MACRO_PREFIX = "fakeram"
FILL_CELL = re.compile(r"^(FILLER|DECAP)")
TAP_CELL = re.compile(r"^TAPCELL")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

DEFAULT_LEF_DIRS = [os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"),
                    "build/tpe_slice/views"]


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        self.failed += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<34} {detail}")


def area_um2(component, masters, dbu):
    box = placed_box(component, masters[component["master"]], dbu)
    return (box[2] - box[0]) * (box[3] - box[1]) / dbu / dbu


# ----------------------------------------------------------------------------
# Slice utilization
# ----------------------------------------------------------------------------
# The outline's width moves in steps of 1.728 um, so at freeze the figure
# can lie within half a step's share of the target.
def check_utilization(report, design, masters):
    dbu = design["dbu"]
    if not design["rows"]:
        report.item("slice utilization", False, "the slice DEF has no rows")
        return
    # The core is the rows' extent, and the last row adds one row height
    heights = sorted({row[1] for row in design["rows"]})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not steps:
        report.item("slice utilization", False, "the slice DEF has a single row")
        return
    core = (min(row[0] for row in design["rows"]), heights[0],
            max(row[2] for row in design["rows"]), heights[-1] + min(steps))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    used = 0.0
    for name, component in design["components"].items():
        if FILL_CELL.match(component["master"]):
            continue
        if component["origin"] is None:
            raise CheckError(f"{name} is not placed")
        used += area_um2(component, masters, dbu)
    percent = 100.0 * used / core_area
    width = (design["die"][2] - design["die"][0]) / dbu
    tolerance = percent * WIDTH_STEP_UM / 2 / width
    report.item("slice utilization", abs(percent - UTILIZATION_PCT) <= tolerance,
                f"{percent:.1f}% of {core_area:.1f} um2 (target {UTILIZATION_PCT:g}% "
                f"within {tolerance:.2f}, half a width step)")


# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
def check_channels(report, design, masters):
    dbu = design["dbu"]
    boxes = {}
    for name in SLICES:
        component = design["components"].get(name)
        if component is None or component["origin"] is None or component["master"] != SLICE_MASTER:
            report.item("channels", False, f"{name} is missing or not placed in the top DEF")
            return
        boxes[name] = placed_box(component, masters[SLICE_MASTER], dbu)
    for side, (near, far) in CHANNELS.items():
        width = (boxes[far][1] - boxes[near][3]) / dbu
        report.item(f"channel {side}", 0 < width <= CHANNEL_MAX_UM,
                    f"{width:.3f} um between {near} and {far} (at most {CHANNEL_MAX_UM:g})")


# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------
def flavor_counts(design):
    counts = {"R": 0, "L": 0, "SL": 0}
    for component in design["components"].values():
        master = component["master"]
        if master == SLICE_MASTER or master.startswith(MACRO_PREFIX):
            continue
        if FILL_CELL.match(master) or TAP_CELL.match(master):
            continue
        match = FLAVOR.search(master)
        if not match:
            raise CheckError(f"cell {master} has no threshold flavor in its name")
        counts[match.group(1)] += 1
    return counts


def check_slvt(report, slice_design, top_design):
    slice_counts = flavor_counts(slice_design)
    top_counts = flavor_counts(top_design)
    copies = sum(1 for component in top_design["components"].values() if component["master"] == SLICE_MASTER)
    if copies != len(SLICES):
        raise CheckError(f"the top DEF holds {copies} slices, not {len(SLICES)}")
    overall = {flavor: top_counts[flavor] + copies * slice_counts[flavor] for flavor in top_counts}
    for level, counts in (("slice", slice_counts), ("top", top_counts), ("overall", overall)):
        total = sum(counts.values())
        if total == 0:
            report.item(f"SLVT share {level}", False, "no cells")
            continue
        percent = 100.0 * counts["SL"] / total
        report.item(f"SLVT share {level}", percent <= SLVT_MAX_PCT,
                    f"{percent:.1f}% of {total} cells (at most {SLVT_MAX_PCT:g}%)")


# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
# Each level's run judges its own share. Their drops add, so each rail's sum
# is held to the whole limit.
def rail_drops(path):
    if not os.path.isfile(path):
        raise CheckError(f"no sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CheckError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"([-0-9.eE+]+) %", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    # The report's own figures are plain numbers, a check's carry their value
    figure = report.get("figures", {}).get("ir_drop_pct", check.get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        raise CheckError(f"{path} gives no figure ir_drop_pct")
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CheckError(f"{path} gives no drop for {', '.join(missing)}")
    if abs(max(drops[rail] for rail in RAILS) - float(figure)) > 1e-3:
        raise CheckError(f"{path}: ir_drop_pct {figure} is not the worst rail's drop")
    return drops


def check_ir(report, slice_signoff, top_signoff):
    try:
        slice_drops = rail_drops(os.path.join(slice_signoff, "report.json"))
        top_drops = rail_drops(os.path.join(top_signoff, "report.json"))
    except (CheckError, ValueError) as error:
        report.item("static drop", False, str(error))
        return
    for rail in RAILS:
        total = slice_drops[rail] + top_drops[rail]
        report.item(f"static drop {rail}", total <= IR_TOTAL_MAX_PCT,
                    f"{total:.2f}% = slice {slice_drops[rail]:.2f}% + top {top_drops[rail]:.2f}% "
                    f"(at most {IR_TOTAL_MAX_PCT:g}%)")


# ----------------------------------------------------------------------------
# Boundary skew
# ----------------------------------------------------------------------------
def read_figures(path):
    if not os.path.isfile(path):
        raise CheckError(f"no flat timing figures {path}")
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                figures[fields[0]] = fields[1]
    return figures


def check_skew(report, flat_dir):
    for run in SKEW_RUNS:
        try:
            figures = read_figures(os.path.join(flat_dir, run, "figures.txt"))
        except CheckError as error:
            report.item(f"boundary skew {run}", False, str(error))
            continue
        if figures.get("clocks") != "propagated":
            report.item(f"boundary skew {run}", False,
                        f"not measured: clocks are {figures.get('clocks', 'unknown')} in the flat run")
            continue
        for name in SLICES:
            value = figures.get(f"skew.{name}.pair_ps", "none")
            slice_side = figures.get(f"skew.{name}.slice_insertion_ps", "none")
            spine_side = figures.get(f"skew.{name}.spine_insertion_ps", "none")
            if value == "none":
                report.item(f"boundary skew {run} {name}", False, "no figure")
                continue
            insertion = ", ".join(f"{float(side):.1f} ps in the {where}" if side != "none"
                                  else f"none in the {where}"
                                  for side, where in ((slice_side, "slice"), (spine_side, "spine")))
            report.item(f"boundary skew {run} {name}", float(value) <= SKEW_MAX_PS,
                        f"{float(value):.1f} ps between facing registers, insertion {insertion} "
                        f"(at most {SKEW_MAX_PS:g})")


# Spare cells and the revision byte's tie cells may drive nothing: the
# spares wait for a metal change, and of each ID bit's TIEHI and TIELO only
# the one of the bit's value drives the read mux.
REVISION_TIE = re.compile(r"u_revision\.g_bit\\?\[\d+\\?\]\.u_(high|low)$")


def idle_by_rule(design):
    return {name for name in design["components"] if spares.NAME.match(name) or REVISION_TIE.search(name)}


# After an ECO, the cells that its change list leaves unloaded are the
# only ones that may drive nothing, and each of them must
def check_unloaded_after(report, design, masters, idle, name, changes_file):
    if not changes_file:
        check_unloaded(report, design, masters, idle, name)
        return
    try:
        with open(changes_file) as handle:
            changes = json.load(handle)
        named = {entry["name"].replace("\\", "") for entry in changes["unloaded"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read the change list {changes_file}: {error}")
    unloaded, spare = unloaded_cells(design, masters)
    cells = [cell for cell in unloaded if cell.split()[0] not in idle]
    idle_count = len(unloaded) - len(cells)
    left = [cell for cell in cells if cell.split()[0] in named]
    others = [cell for cell in cells if cell.split()[0] not in named]
    missing = sorted(named - {cell.split()[0] for cell in left} - {cell.replace("\\", "") for cell in idle})
    detail = (f"{len(others)} cells drive nothing, {len(left)} left unloaded by the change list, "
              f"{spare} spare outputs of loaded cells, {idle_count} spare cells idle by rule")
    if others:
        detail += ": " + ", ".join(others[:10]) + (" ..." if len(others) > 10 else "")
    if missing:
        detail += "; named in the change list but loaded or absent: " + ", ".join(missing)
    report.item(name, not others and not missing, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef-dir", action="append", help="kit and slice LEF folders (repeatable)")
    parser.add_argument("--slice-signoff", default="build/signoff/tpe_slice")
    parser.add_argument("--top-signoff", default="build/signoff/tpe_top")
    parser.add_argument("--flat", default="build/checks/flat")
    parser.add_argument("--slice-changes", help="the change list of an ECO of the slice")
    parser.add_argument("--top-changes", help="the change list of an ECO of the top")
    options = parser.parse_args()

    report = Report()
    try:
        masters = {}
        for lef_dir in options.lef_dir or DEFAULT_LEF_DIRS:
            masters.update(read_lefs(lef_dir))
        slice_design = read_def(options.slice_def)
        top_design = read_def(options.top_def)
        for design in (slice_design, top_design):
            for name, component in design["components"].items():
                if component["master"] not in masters:
                    raise CheckError(f"no LEF for {component['master']} of {name}")
        print(f"slice: {options.slice_def}")
        print(f"top:   {options.top_def}")
        print(f"sign-off: {options.slice_signoff}, {options.top_signoff}")
        check_utilization(report, slice_design, masters)
        check_channels(report, top_design, masters)
        check_slvt(report, slice_design, top_design)
        check_unloaded_after(report, slice_design, masters, idle_by_rule(slice_design), "slice unloaded cells",
                             options.slice_changes)
        check_unloaded_after(report, top_design, masters, idle_by_rule(top_design), "top unloaded cells",
                             options.top_changes)
    except (CheckError, KeyError, ValueError, TypeError) as error:
        report.item("layout input", False, str(error))
    check_ir(report, options.slice_signoff, options.top_signoff)
    check_skew(report, options.flat)

    print(f"TARGETS {'FAIL' if report.failed else 'PASS'}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
