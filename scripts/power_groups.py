#!/usr/bin/env python3
# ============================================================================
# power_groups.py : sign-off power of one level by cell group
# ============================================================================
"""Usage: power_groups.py --level LEVEL --signoff DIR --limits FILE
                       [--slice-signoff DIR] [--instances FILE]
                       --run NAME --commit SHA --text FILE --rst FILE

Sorts every row of the sign-off power run's instance table into one group,
from the clock and register groups that the run itself wrote and the final
netlist that it read. SRAMs and slices stand apart. Exits 1, after writing
the table with its verdict, unless the groups and the parts apart add up to
the total of the sign-off report. A missing file, section or figure, or an
unparsed line, fails with nothing written.
"""

import argparse
import collections
import fnmatch
import json
import os
import re
import sys
import tomllib

# The spare rule is shared, and no bytecode is left beside it
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spares

# Within rounding of the report's 0.01 mW
TOLERANCE_MW = 0.005

GROUPS = [
    ("clock_tree",   "Clock tree"),
    ("registers",    "Registers"),
    ("clock_gates",  "Clock gates"),
    ("hold_cells",   "Hold cells"),
    ("spare_cells",  "Spare cells"),
    ("port_buffers", "Port buffers"),
    ("repeaters",    "Other buffers and inverters"),
    ("logic",        "Other logic"),
    ("physical",     "Fill, decaps and taps"),
]
APART = [
    ("sram_liberty", "SRAMs, Liberty power"),
    ("sram_fixed",   "SRAMs, fixed macro_mw"),
    ("slices",       "Slices, own sign-off runs"),
]

HOLD_CELLS = {"tpe_slice": (["hold*"], []), "tpe_top": (["hold[0-9]*"], ["HB*"])}
PHYSICAL = ["FILLER*", "DECAP*", "TAPCELL*"]
SLICE_MASTER = "tpe_slice"


def fail(message):
    print(f"power groups: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------
def read_report(folder):
    report = json.loads(read_text(os.path.join(folder, "report.json")))
    check = report.get("checks", {}).get("power")
    if not check:
        fail(f"no power check in {folder}/report.json")
    figures = {}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "macro_power_mw"):
        if name not in check.get("figures", {}):
            fail(f"no figure {name} in the power check of {folder}")
        figures[name] = float(check["figures"][name]["value"])
    total = [item["text"] for item in check.get("items", []) if item.get("name") == "total"]
    if not total:
        fail(f"no total item in the power check of {folder}")
    match = re.fullmatch(r"([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total[0])
    if not match:
        fail(f"unparsed total item: {total[0]}")
    annotated = [item["text"] for item in check.get("items", []) if item.get("name") == "annotated"]
    return {"status": check.get("status"), "figures": figures, "run": match.group(2),
            "mode": match.group(3), "corner": match.group(4), "total_text": total[0],
            "annotated": annotated[0] if annotated else "not given", "notes": check.get("notes", [])}


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {path}: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            try:
                power = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power")
            rows.append((fields[0], fields[1], power))
    if not rows:
        fail(f"no instances in {path}")
    return rows


# The run lists the instances with a clock on an output and every register
def read_clock_groups(path):
    groups = collections.defaultdict(set)
    finished = False
    for line in read_text(path).splitlines():
        if line.startswith("GROUP "):
            fields = line.split(None, 2)
            if len(fields) != 3:
                fail(f"unparsed line in {path}: {line}")
            groups[fields[1]].add(fields[2].strip())
        elif line.startswith("SCRIPT FINISHED"):
            finished = True
    if not finished or not groups["sequential"]:
        fail(f"{path} did not finish or lists no registers")
    return groups


def activity_source(folder):
    script = read_text(os.path.join(folder, "power", "power.tcl"))
    match = re.search(r'set ::so::annotate "([^"]*)"', script)
    if not match:
        fail("the power script names no activity")
    command = read_text(os.path.join(folder, "activity", "run.log.cmd"))
    plusargs = " ".join(re.findall(r"\+(?:test|period_ns)=\S+", command))
    libraries = sorted(set(re.findall(r"_(SS|TT|FF)_nldm", script)))
    return os.path.basename(match.group(1)), plusargs, libraries


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Instances of the final netlist with the nets on their pins, and its ports
def read_netlist(path):
    text = read_text(path)
    ports = set()
    for kind, body in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in body.split(","):
            ports.add(name.strip())
    instances = {}
    for master, name, pins in re.findall(r"^\s*(\S+)\s+(\\\S+ |[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);",
                                         text, re.M | re.S):
        nets = set()
        for net in re.findall(r"\.\w+\(\s*(\\\S+ |[^()\s]+)\s*\)", pins):
            nets.add(re.sub(r"\[[0-9]+\]$", "", net.strip().lstrip("\\")))
        instances[name.strip().lstrip("\\")] = (master, nets)
    if not ports or not instances:
        fail(f"no ports or instances read from {path}")
    return ports, instances


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def group_of(name, cell, clocks, netlist, ports, srams, level, spare_table):
    if cell in srams:
        return "sram_liberty"
    if cell == SLICE_MASTER:
        return "slices"
    if matches(cell, PHYSICAL):
        return "physical"
    if spares.spare_of(name, spare_table):
        return "spare_cells"
    if cell.startswith("ICG"):
        return "clock_gates"
    if name in clocks["sequential"]:
        return "registers"
    if name in clocks["clock"]:
        return "clock_tree"
    names, masters = HOLD_CELLS[level]
    if matches(name, names) or matches(cell, masters):
        return "hold_cells"
    if name not in netlist:
        fail(f"instance {name} of the power table is not in the final netlist")
    if re.match(r"(BUF|INV)", cell):
        return "port_buffers" if netlist[name][1] & ports else "repeaters"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=sorted(HOLD_CELLS))
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--slice-signoff")
    parser.add_argument("--instances")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    report = read_report(args.signoff)
    instances_path = args.instances or os.path.join(args.signoff, "power", "instances.tsv")
    rows = read_instances(instances_path)
    clocks = read_clock_groups(os.path.join(args.signoff, "power", "clocks.log"))
    activity, plusargs, libraries = activity_source(args.signoff)
    if libraries != [report["corner"]]:
        fail(f"the power run read {libraries} libraries, its report names corner {report['corner']}")
    ports, netlist = read_netlist(os.path.join(args.signoff, "layout", "final.v"))

    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    fixed = limits.get("power", {}).get("macro_mw", {})
    if not fixed:
        fail(f"no power.macro_mw in {args.limits}")

    # Sums by group, in mW
    try:
        spare_table = spares.read_table()
    except spares.SpareError as error:
        fail(str(error))
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell, power in rows:
        group = group_of(name, cell, clocks, netlist, ports, set(fixed), args.level, spare_table)
        entry = sums[group]
        entry[0] += 1
        for index in range(3):
            entry[index + 1] += power[index]

    # Parts apart: each SRAM's fixed share, and each slice at its own total
    srams = sums["sram_liberty"][0]
    if srams:
        counts = collections.Counter(cell for name, cell, power in rows if cell in fixed)
        sums["sram_fixed"] = [srams, sum(fixed[cell] * count for cell, count in counts.items()), 0.0, 0.0]
    slice_total = None
    if sums["slices"][0]:
        if not args.slice_signoff:
            fail("the level holds slices, and no --slice-signoff names their run")
        slice_total = read_report(args.slice_signoff)["figures"]["power_mw"]
        sums["slices"][1] = sums["slices"][0] * slice_total

    # Totals
    total = sum(sum(entry[1:]) for entry in sums.values())
    figures = report["figures"]
    table_sums = [sum(power[index] for name, cell, power in rows) for index in range(3)]
    problems = []
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        problems.append(f"groups and parts apart add up to {total:.4f} mW, the report gives "
                        f"{figures['power_mw']:.4f} mW")
    for index, name in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if abs(table_sums[index] - figures[name]) > TOLERANCE_MW:
            problems.append(f"the table's {name[:-9]} power is {table_sums[index]:.4f} mW, "
                            f"the report gives {figures[name]:.4f} mW")
    apart = sum(sum(sums[key][1:]) for key, label in APART if key in sums)
    if abs(apart - figures["macro_power_mw"]) > TOLERANCE_MW:
        problems.append(f"the parts apart are {apart:.4f} mW, the report's macro power "
                        f"{figures['macro_power_mw']:.4f} mW")
    if report["status"] != "pass":
        problems.append(f"the sign-off power check is {report['status']}")
    result = "FAIL" if problems else "PASS"

    # ------------------------------------------------------------------------
    # Text table
    # ------------------------------------------------------------------------
    lines = [f"level       {args.level}",
             f"signoff     {args.signoff}",
             f"table       {instances_path}",
             f"corner      {report['corner']}, mode {report['mode']}",
             f"activity    {activity} of the sign-off run, from the bench run {plusargs}",
             f"annotated   {report['annotated']}",
             f"report      {report['total_text']}",
             "",
             f"{'group':<28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}"]

    def row(label, entry):
        value = sum(entry[1:])
        return (f"{label:<28} {entry[0]:>7d} {entry[1]:>9.4f} {entry[2]:>9.4f} {entry[3]:>9.4f} "
                f"{value:>9.4f} {100.0 * value / total:>5.1f}%")

    logic = [0, 0.0, 0.0, 0.0]
    for key, label in GROUPS:
        entry = sums.get(key, [0, 0.0, 0.0, 0.0])
        lines.append(row(label, entry))
        for index in range(4):
            logic[index] += entry[index]
    lines.append(row("Cells of the level", logic))
    for key, label in APART:
        if key in sums and sums[key][0]:
            lines.append(row(label, sums[key]))
    lines.append(f"{'Total':<28} {sum(entry[0] for key, entry in sums.items() if key != 'sram_fixed'):>7d} "
                 f"{'':>9} {'':>9} {'':>9} {total:>9.4f}")
    lines += ["", "power in mW"]
    if slice_total is not None:
        lines.append(f"each slice at {slice_total:.4f} mW, the total of {args.slice_signoff}")
    if srams:
        lines.append("each SRAM at its Liberty power in the table and at its fixed macro_mw on top, "
                     "as the report's macro power counts it")
    lines.append("")
    lines += [f"problem {problem}" for problem in problems]
    lines.append(f"result {result}")
    os.makedirs(os.path.dirname(os.path.abspath(args.text)), exist_ok=True)
    with open(args.text, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # ------------------------------------------------------------------------
    # List table
    # ------------------------------------------------------------------------
    rst = [f".. Generated by scripts/power_groups.py from {args.signoff} at {args.commit}.", "",
           f".. list-table:: Power of {args.level} by group, {args.run}, corner {report['corner']}, "
           f"activity of the bench run {report['run']} (mW)",
           "   :header-rows: 1", "",
           "   * - Group", "     - Cells", "     - Internal", "     - Switching", "     - Leakage",
           "     - Total", "     - Share"]
    for key, label in GROUPS + [("level", "Cells of the level")] + APART:
        entry = logic if key == "level" else sums.get(key, [0, 0.0, 0.0, 0.0])
        if key in dict(APART) and (not entry or not entry[0]):
            continue
        value = sum(entry[1:])
        rst += [f"   * - {label}", f"     - {entry[0]}", f"     - {entry[1]:.4f}", f"     - {entry[2]:.4f}",
                f"     - {entry[3]:.4f}", f"     - {value:.4f}", f"     - {100.0 * value / total:.1f} %"]
    rst += ["   * - Total", "     -", "     -", "     -", "     -", f"     - {total:.4f}", "     - 100 %"]
    with open(args.rst, "w") as handle:
        handle.write("\n".join(rst) + "\n")

    if problems:
        fail("; ".join(problems))


if __name__ == "__main__":
    main()
