#!/usr/bin/env python3
# ============================================================================
# handoff_readback.py : read-back check of one level's hand-off views
# ============================================================================
"""Usage: handoff_readback.py --level LEVEL --folder HANDOFF --out DIR
                           --lefs 'KIT LEFS' --libs 'KIT LIBERTY AT SS'
                           [--threads N] [--changes JSON --start-readback DIR]

Checks the level's views against its manifest, then reads them back in a
fresh OpenROAD session for each mode and writes DIR/report.txt with the
figures of every mode. Exits 0 only when every view is there, matches its
manifest and loads without an error or an unexpected warning, every cell
links, no loaded net lacks parasitics and each mode has timed paths.

After a metal-only ECO, --changes names the ECO stage's change list and
--start-readback the read-back folder of the start's level. Every unloaded
driver must then be one of the start's, or a cell that the change list
leaves unloaded (the open tie cell of a moved ID bit counts as one), and
their count must equal the start's count plus the cells named.
"""

import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_changes import ChangeError, read_changes
from handoff_manifest import LEVELS, MANIFEST, READBACK_MODES, ManifestError, expected_views, read_manifest, sha256_of

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_readback.tcl")

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Drivers whose net has no load carry no parasitics. The routed slice has 17
# (8 read bits of the state SRAM and 9 carry outputs of adder cells), and the
# top has 4 (bit 63 of each slice's cpl_data). Any more means a changed
# netlist or SPEF. The outputs of spare cells and of the unused tie cell of
# each ID bit drive nothing, and are counted apart; any other driver without
# a net is a miss.
UNANNOTATED_LIMIT = {"tpe_slice": 17, "tpe_top": 4}

# The kit's own Liberty has arcs from output pins, which the timer skips.
# Every other warning fails the read-back.
ALLOWED_WARNINGS = (re.compile(r"\[WARNING STA-1212\] .*asap7sc7p5t_.*timing group from output port"),)

PROBLEM = re.compile(r"\[ERROR|^Error|\berror\b|\[WARNING|^Warning", re.IGNORECASE)
NO_PATH = 1e20

SESSION_TIMEOUT_S = 900


def check_views(level, folder):
    """Problems with the folder's views against the manifest"""
    problems = []
    try:
        rows = read_manifest(os.path.join(folder, level, MANIFEST))
    except ManifestError as error:
        return [str(error)]
    for name, *_ in expected_views(level):
        path = os.path.join(folder, level, name)
        if name not in rows:
            problems.append(f"{name} is not in the manifest")
        if not os.path.isfile(path):
            problems.append(f"missing view {path}")
        elif os.path.getsize(path) == 0:
            problems.append(f"empty view {path}")
        elif name in rows and (str(os.path.getsize(path)) != rows[name]["bytes"]
                               or sha256_of(path) != rows[name]["sha256"]):
            problems.append(f"{path} differs from its manifest entry")
    return problems


def log_problems(log):
    found = []
    for line in log.splitlines():
        if PROBLEM.search(line) and not any(pattern.search(line) for pattern in ALLOWED_WARNINGS):
            found.append(line.strip())
    return found


def read_figures(path):
    figures = {}
    if not os.path.isfile(path):
        return figures
    for line in open(path):
        key, _, value = line.strip().partition(" ")
        if key in ("unlinked", "unreached", "unannotated", "unannotated_loaded", "unconnected"):
            figures.setdefault(key, []).append(value)
        elif key:
            figures[key] = value
    return figures


# The session's own rule for outputs that drive nothing by design, which
# handoff_readback.tcl applies to names as the timer writes them
def kept_by_name(name):
    return name.startswith("spare_") or "u_revision." in name


def plain(name):
    return name.replace("\\", "")


def unloaded_names(figures):
    """Unannotated drivers on no net or a net without a load, neither
    loaded nor kept, by plain name"""
    loaded = set(figures.get("unannotated_loaded", []))
    found = set()
    for name in figures.get("unannotated", []):
        if name not in loaded and not kept_by_name(name):
            found.add(plain(name))
    return found


def start_unloaded(folder, mode):
    figures = read_figures(os.path.join(folder, f"{mode}.figures"))
    if not figures.get("unannotated_drivers"):
        raise ChangeError(f"no figures of {mode} in the start's read-back {folder}")
    names = unloaded_names(figures)
    expected = (int(figures["unannotated_drivers"]) - int(figures["kept_drivers"])
                - int(figures["unannotated_loaded_drivers"]))
    if len(names) != expected:
        raise ChangeError(f"the start's {mode} figures list {len(names)} unloaded drivers, "
                          f"and their counts give {expected}")
    return names


def named_cells(changes):
    """Output pins that the change list leaves unloaded, with the open tie
    cell of a moved ID bit"""
    named = {f"{entry['name']}/{entry['pin']}" for entry in changes["unloaded"]}
    revision = changes.get("revision")
    if revision:
        pin = "L" if revision["value"] == 1 else "H"
        named.add(f"{revision['from']}/{pin}")
    return named


# With a change list, every unloaded driver is the start's or named, and
# used spares drive their loads
def judge_changes(figures, start, named, used):
    problems = []
    loaded = set(figures.get("unannotated_loaded", []))
    found_start, found_named, others, kept = set(), set(), set(), 0
    for raw in figures.get("unannotated", []):
        if raw in loaded:
            continue
        name = plain(raw)
        if name in named:
            found_named.add(name)
        elif kept_by_name(raw):
            kept += 1
            if name.split("/")[0] in used:
                problems.append(f"{name} of a spare that the change list uses carries no parasitics")
        elif name in start:
            found_start.add(name)
        else:
            others.add(name)
            problems.append(f"{name} drives no load, and it is neither an unloaded driver of the start "
                            "nor named in the change list")
    for name in sorted(named - found_named):
        problems.append(f"{name} is named in the change list, and it is no unloaded driver")
    for name in sorted(start - found_start):
        problems.append(f"{name}, an unloaded driver of the start, is no longer one")
    count = len(found_start) + len(found_named) + len(others)
    limit = len(start) + len(named)
    if count != limit:
        problems.append(f"{count} unloaded drivers, and the start's {len(start)} with the "
                        f"{len(named)} that the change list names give {limit}")
    figures["unloaded_drivers"] = str(count)
    figures["kept_drivers"] = str(kept)
    unconnected = [name for name in figures.get("unconnected", []) if plain(name) not in named]
    return problems, unconnected


def run_mode(args, mode):
    """Figures and problems of one mode's session"""
    figures_path = os.path.join(args.out, f"{mode}.figures")
    if os.path.exists(figures_path):
        os.remove(figures_path)
    environment = dict(os.environ, READBACK_LEVEL=args.level, READBACK_MODE=mode,
                       READBACK_DIR=args.folder, READBACK_OUT=args.out,
                       READBACK_LEFS=args.lefs, READBACK_LIBS=args.libs)
    command = ["openroad", "-no_splash", "-threads", str(args.threads), "-exit", SCRIPT]
    log_path = os.path.join(args.out, f"{mode}.log")
    problems = []
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True,
                                timeout=SESSION_TIMEOUT_S)
        log = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or b""
        log = output.decode(errors="replace") if isinstance(output, bytes) else output
        code = None
        problems.append(f"session timed out after {SESSION_TIMEOUT_S} s")
    with open(log_path, "w") as handle:
        handle.write(log)
    if code not in (0, None):
        problems.append(f"session exited with {code}")
    problems += log_problems(log)

    figures = read_figures(figures_path)
    if not figures:
        problems.append("session wrote no figures")
        return figures, problems

    for key in ("unlinked_cells", "unannotated_drivers", "partially_unannotated_drivers",
                "unannotated_loaded_drivers", "kept_drivers", "unconnected_drivers",
                "reference_pins", "unreached_reference_pins", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps"):
        if key not in figures:
            problems.append(f"no figure {key}")
    if any(problem.startswith("no figure") for problem in problems):
        return figures, problems

    if int(figures["unlinked_cells"]) > 0:
        problems.append(f"{figures['unlinked_cells']} cells without a Liberty cell, such as "
                        + ", ".join(figures.get("unlinked", [])[:3]))
    if not figures.get("clocks"):
        problems.append("the SDC creates no clock")
    if int(figures["unreached_reference_pins"]) > 0:
        problems.append(f"{figures['unreached_reference_pins']} of {figures['reference_pins']} reference pins "
                        "of the port delays get no rising clock, such as " + ", ".join(figures.get("unreached", [])[:3]))
    if args.changes:
        found, unconnected = judge_changes(figures, args.start_unloaded[mode], args.named, args.used)
        problems += found
        if unconnected:
            problems.append(f"{len(unconnected)} drivers without a net outside the spare and ID tie cells "
                            "and the change list, such as " + ", ".join(unconnected[:3]))
    else:
        limit = UNANNOTATED_LIMIT[args.level]
        unloaded = (int(figures["unannotated_drivers"]) - int(figures["kept_drivers"])
                    - int(figures["unconnected_drivers"]) - int(figures["unannotated_loaded_drivers"]))
        figures["unloaded_drivers"] = str(unloaded)
        if unloaded > limit:
            problems.append(f"{unloaded} unannotated drivers on nets without a load, against at most {limit}")
        if int(figures["unconnected_drivers"]) > 0:
            problems.append(f"{figures['unconnected_drivers']} drivers without a net outside the spare and "
                            "ID tie cells, such as " + ", ".join(figures.get("unconnected", [])[:3]))
    if int(figures["partially_unannotated_drivers"]) > 0:
        problems.append(f"{figures['partially_unannotated_drivers']} partially unannotated drivers")
    if int(figures["unannotated_loaded_drivers"]) > 0:
        problems.append(f"{figures['unannotated_loaded_drivers']} unannotated drivers with loads, such as "
                        + ", ".join(figures.get("unannotated_loaded", [])[:3]))
    for key in ("setup_wns_ps", "hold_wns_ps"):
        if abs(float(figures[key])) >= NO_PATH:
            problems.append(f"no timed path for {key}")
    return figures, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--folder", required=True, help="hand-off folder that holds one folder a level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lefs", required=True, help="kit LEFs, technology first")
    parser.add_argument("--libs", required=True, help="kit and SRAM Liberty at SS")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--changes", help="change list of a metal-only ECO")
    parser.add_argument("--start-readback", help="read-back folder of the ECO's start at this level")
    args = parser.parse_args()
    if bool(args.changes) != bool(args.start_readback):
        parser.error("--changes and --start-readback go together")
    args.folder = os.path.abspath(args.folder)
    os.makedirs(args.out, exist_ok=True)

    if args.changes:
        try:
            changes = read_changes(args.changes, args.level)
            args.start_unloaded = {mode: start_unloaded(args.start_readback, mode) for mode in READBACK_MODES}
        except ChangeError as error:
            print(f"read-back FAIL: {args.level}: {error}", file=sys.stderr)
            return 1
        args.named = named_cells(changes)
        args.used = {entry["name"] for entry in changes["spares_used"]}
        args.eco = changes["eco"]

    problems = [f"views: {problem}" for problem in check_views(args.level, args.folder)]
    results = {}
    if not any(problem.startswith("views: missing") or problem.startswith("views: no manifest")
               for problem in problems):
        for mode in READBACK_MODES:
            figures, found = run_mode(args, mode)
            results[mode] = figures
            problems += [f"{mode}: {problem}" for problem in found]

    verdict = "FAIL" if problems else "PASS"
    lines = [f"Read-back of {args.level} from {args.folder}", ""]
    lines.append(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} "
                 f"{'cells':>8} {'unlinked':>8} {'unannotated':>11} {'spare':>6}")
    for mode in READBACK_MODES:
        figures = results.get(mode, {})
        lines.append(f"{mode:<6} {'SS':<6} {figures.get('setup_wns_ps', '-'):>10} "
                     f"{figures.get('setup_tns_ps', '-'):>10} {figures.get('hold_wns_ps', '-'):>10} "
                     f"{figures.get('cells', '-'):>8} {figures.get('unlinked_cells', '-'):>8} "
                     f"{figures.get('unloaded_drivers', '-'):>11} {figures.get('kept_drivers', '-'):>6}")
    lines.append("")
    if args.changes:
        starts = {len(args.start_unloaded[mode]) for mode in READBACK_MODES}
        start = " and ".join(str(value) for value in sorted(starts))
        lines.append(f"Slacks in ps. Unannotated drivers drive nets without a load, exactly "
                     f"{start} + {len(args.named)} allowed, the start's and those that the change list "
                     f"of {args.eco} leaves unloaded. Spare counts the unannotated outputs of free spare "
                     "cells and unused ID tie cells, which drive nothing.")
    else:
        lines.append("Slacks in ps. Unannotated drivers drive nets without a load, at most "
                     f"{UNANNOTATED_LIMIT[args.level]} allowed. Spare counts the unannotated outputs "
                     "of spare cells and unused ID tie cells, which drive nothing.")
    lines += [f"miss: {problem}" for problem in problems]
    lines.append(f"result {verdict}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
