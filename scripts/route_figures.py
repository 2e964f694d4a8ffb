#!/usr/bin/env python3
# ============================================================================
# route_figures.py : global-route figures of the top's spine
# ============================================================================
"""Usage: route_figures.py --log LOG --guide GUIDE --def DEF --lef-dir DIR
                        [--flat DIR] [--config FILE]

Prints the global route's wire, tightest area and overflow, the crossings of
the foot's and mid region's edges within the spine, and, when a flat timing
folder is given, the boundary skew and the release slack. Exits 0 only when
every figure was read.
"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "tools"))

from check_floorplan import CheckError, read_lefs, read_settings, read_text, statements
from route_log import read_figures

SLICE_MASTER = "tpe_slice"
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
VERTICAL_LAYERS = {"M1", "M3", "M5", "M7", "M9"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
PASS_PINS = {"A", "Y"}
CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SE", "SI"}
RELEASE_STATION = re.compile(r"^g_egress\[\d+\]\.u_rel_station\.")
RELEASE_PORT = re.compile(r"^rel_")
SOUTH_SIDE = re.compile(r"^(u_io_south|u_rel_merge)\.")
FLAT_RUNS = ["func_SS", "func_FF"]


# ----------------------------------------------------------------------------
# Floorplan geometry
# ----------------------------------------------------------------------------
def geometry(text, dbu, masters, settings):
    width, height = masters[SLICE_MASTER]["size"]
    origins = {}
    for match in re.finditer(r"^\s*- (u_slice\d) " + SLICE_MASTER + r" \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M):
        origins[match.group(1)] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
    if sorted(origins) != SLICES:
        raise CheckError(f"DEF places slices {sorted(origins)}, expected {SLICES}")
    west = min(x for x, _ in origins.values())
    east = max(x for x, _ in origins.values())
    near = min(y for _, y in origins.values())
    far = max(y for _, y in origins.values())
    try:
        foot = float(settings["foot_depth"])
        reach = float(settings["mid_reach"])
    except (KeyError, ValueError):
        raise CheckError("the top's settings give no foot_depth or mid_reach")
    centre = (near + height + far) / 2.0
    return {
        "spine": (west + width, east),
        "edges": {"foot top": foot, "mid bottom": centre - reach, "mid top": centre + reach},
    }


# The guides are whole gcells, so the least guide height is the gcell step
def gcell_step(guides):
    heights = [round(y1 - y0, 6) for boxes in guides.values() for (_, y0, _, y1), _ in boxes if y1 > y0]
    if not heights:
        raise CheckError("the guides give no gcell height")
    step = min(heights)
    origin = min(y0 for boxes in guides.values() for (_, y0, _, _), _ in boxes) % step
    return origin, step


# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
# Nets joined by buffers and inverters count as one wire, so that a release
# bit is still found once repair has split its net.
def release_nets(text):
    terminals = {}
    every = set()
    for statement in statements(text, "NETS"):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"unreadable net: {statement[:80]}")
        name, rest = match.groups()
        every.add(name.replace("\\", ""))
        if re.search(r"\+ USE (POWER|GROUND|CLOCK)", rest):
            continue
        pairs = re.findall(r"\( (\S+) (\S+) \)", rest)
        terminals[name.replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pairs]

    masters = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)", statement)
        if match:
            masters[match.group(1).replace("\\", "")] = match.group(2)

    parent = {name: name for name in terminals}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    through = {}
    for net, pins in terminals.items():
        for inst, pin in pins:
            if pin in PASS_PINS and PASS_THROUGH.match(masters.get(inst, "")):
                if inst in through:
                    parent[root(net)] = root(through[inst])
                else:
                    through[inst] = net

    kinds = {}
    for net, pins in terminals.items():
        group = kinds.setdefault(root(net), set())
        for inst, pin in pins:
            if inst in SLICES and RELEASE_PORT.match(pin):
                group.add("port")
            elif RELEASE_STATION.match(inst):
                group.add("clock" if pin in CLOCK_PINS else "scan" if pin in SCAN_PINS else "station")
            elif SOUTH_SIDE.match(inst):
                group.add("south")
    release = set()
    for net in terminals:
        group = kinds[root(net)]
        if "clock" in group:
            continue
        if "port" in group or ("station" in group and "south" in group):
            release.add(net)
    if not release:
        raise CheckError("no release net found")
    return every, set(terminals), release


# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------
def read_guides(path, dbu):
    guides = {}
    net = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0] == "(":
            continue
        if words[0] == ")":
            net = None
        elif net is None:
            net = words[0].replace("\\", "")
            guides.setdefault(net, [])
        elif len(words) == 5:
            box = tuple(int(value) / dbu for value in words[:4])
            guides[net].append((box, words[4]))
        else:
            raise CheckError(f"unreadable guide line: {line}")
    if not guides:
        raise CheckError(f"{path} holds no guides")
    return guides


# A net crosses an edge where one of its guides on a vertical layer runs
# across the gcell boundary nearest the edge with its centre in the spine.
# Guides overlap at layer changes, so nets are counted and not guides.
def crossings(guides, signal_nets, release, spine, edges, origin, step):
    counts = {}
    for name, height in edges.items():
        boundary = origin + round((height - origin) / step) * step
        nets = set()
        for net, boxes in guides.items():
            if net not in signal_nets:
                continue
            for (x0, y0, x1, y1), layer in boxes:
                if layer in VERTICAL_LAYERS and y0 < boundary < y1 and spine[0] <= (x0 + x1) / 2 <= spine[1]:
                    nets.add(net)
                    break
        counts[name] = {"boundary_um": boundary, "nets": len(nets), "release": len(nets & release)}
    return counts


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# The worst pair skew over the slices, the worst setup slack at the slices'
# release pins, and the worst of the rel stations' paths through the merge
def flat_figures(flat_dir):
    figures = {}
    for run in FLAT_RUNS:
        path = os.path.join(flat_dir, run, "figures.txt")
        values = {}
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2:
                values[words[0]] = words[1]
        skews, pins, stations = [], [], []
        for slice_name in SLICES:
            keys = [(f"skew.{slice_name}.pair_ps", skews), (f"bus.rel.{slice_name}.setup_slack_ps", pins),
                    (f"merge.rel.{slice_name}.forward_ps", stations), (f"merge.rel.{slice_name}.ready_ps", stations)]
            for key, found in keys:
                try:
                    found.append(float(values[key]))
                except (KeyError, ValueError):
                    raise CheckError(f"{path} gives no {key}")
        figures[f"pair skew {run}"] = max(skews)
        figures[f"rel pins setup {run}"] = min(pins)
        figures[f"rel stations setup {run}"] = min(stations)
    return figures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--log", required=True, help="log of the global route")
    parser.add_argument("--guide", required=True, help="guides written after the same route")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that the route started from")
    parser.add_argument("--lef-dir", required=True, help="folder of the slice's abstract")
    parser.add_argument("--config", default="flow/tpe_top/config.tcl")
    parser.add_argument("--flat", help="flat timing folder")
    options = parser.parse_args()

    try:
        try:
            route = read_figures(options.log)
        except (OSError, ValueError) as error:
            raise CheckError(str(error))
        text = read_text(options.def_file)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise CheckError(f"{options.def_file} has no UNITS")
        dbu = int(units.group(1))
        masters = read_lefs(options.lef_dir)
        if SLICE_MASTER not in masters or not masters[SLICE_MASTER]["size"]:
            raise CheckError(f"no abstract of {SLICE_MASTER} in {options.lef_dir}")
        plan = geometry(text, dbu, masters, read_settings(options.config))
        every, signal_nets, release = release_nets(text)
        guides = read_guides(options.guide, dbu)
        strangers = sorted(set(guides) - every)
        if strangers:
            raise CheckError(f"{len(strangers)} guided nets are not in {options.def_file}, "
                             f"such as {strangers[0]}: the DEF is not the route's start")
        origin, step = gcell_step(guides)
        edges = crossings(guides, signal_nets, release, plan["spine"], plan["edges"], origin, step)
        flat = flat_figures(options.flat) if options.flat else {}
    except CheckError as error:
        print(f"FAIL  {error}")
        return 1

    print(f"wire                  {route['wire_um']} um")
    print(f"tightest area         {route['tightest_pct']}% at {route['tightest_at']}")
    print(f"die over 100%         {route['die_over_100_pct']:.1f}%")
    print(f"usage                 {route['usage_pct']:.2f}%")
    print(f"overflow              {route['overflow_tracks']} tracks (first routes {route['first_overflow_tracks']})")
    print(f"release nets          {len(release)}")
    for name, count in edges.items():
        print(f"crossings {name:<11} {count['nets']} nets, {count['release']} of them release "
              f"(gcell edge at {count['boundary_um']:.3f} um)")
    for name, value in flat.items():
        print(f"{name:<29} {value:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
