#!/usr/bin/env python3
# ============================================================================
# slice_budgets.py : slice budgets table from the flat timing runs
# ============================================================================
"""Usage: slice_budgets.py --flat DIR --constraints DIR [--grade _1ghz] --run NAME --commit SHA
                        --doc FILE

Writes the slice budgets document from the four flat timing runs and the
slice's constraints, and exits 1 unless the one set of budgets holds in all
four placed contexts. The document names the run and the commit. A missing
run, an unparsed line, a run timed at another commit or with other budgets
fails with nothing written. A negative slack, a pin left untimed without a
reason, or an input group whose earliest arrival from the top comes before
the slice's least input delay for it is written into the verdict, which then
fails. The least margin of each input group is printed.
"""

import argparse
import os
import re
import sys
import textwrap

# ----------------------------------------------------------------------------
# Runs and groups
# ----------------------------------------------------------------------------
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
MODES = [("func", "Functional mode"), ("shift", "Scan shift")]
CORNERS = [("SS", "setup"), ("FF", "hold")]

# Key, name and the row's label
GROUPS = [
    ("arr", "arrivals", "arrivals (``arr_*``)"),
    ("post", "posts", "posts (``post_*``)"),
    ("cpl", "completions", "completions (``cpl_*``)"),
    ("rel", "releases", "releases (``rel_*``)"),
    ("cfg", "configuration", "configuration (``cfg_*``)"),
    ("test", "scan and test", "scan and test"),
    ("reset", "reset", "reset (``rst_n``)"),
    ("clock", "clock", "clock (``clk``)"),
]
GROUP_KEYS = [key for key, _, _ in GROUPS]
GROUP_NAMES = {key: name for key, name, _ in GROUPS}
DIRECTIONS = ["input", "output"]
STATES = ["timed", "tied", "case", "constant", "unused", "unloaded", "clock", "untimed"]

# Why a pin has no timed path, as the document says it
REASONS = {
    "tied": "tied off at the top",
    "case": "held by case analysis",
    "constant": "held constant by logic",
    "unused": "not loaded inside the slice",
    "unloaded": "not loaded at the top",
    "clock": "clock, no data path",
}

HEADER_KEYS = ["run", "commit", "check", "clk_period", "input_budget", "output_budget",
               "setup_uncertainty"]


class BudgetError(Exception):
    pass


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
def read_text(path):
    if not os.path.isfile(path):
        raise BudgetError(f"no {path}")
    with open(path) as handle:
        return handle.read()


def read_constraints(directory, grade):
    common = read_text(os.path.join(directory, "tpe_slice.sdc"))
    found = {}
    match = re.search(r"set_output_delay .*-min +([0-9.]+)", common)
    if not match:
        raise BudgetError("tpe_slice.sdc gives no output_min")
    found["output_min"] = float(match.group(1))
    found["input_minimums"] = read_minimums(common)

    budgets = {}
    for mode, _ in MODES:
        name_of_file = f"tpe_slice{grade}.{mode}.sdc"
        text = read_text(os.path.join(directory, name_of_file))
        values = dict(found)
        for name in ("clk_period", "input_budget", "output_budget", "setup_uncertainty"):
            match = re.search(rf"^set {name} +([0-9.]+)\s*$", text, re.M)
            if not match:
                raise BudgetError(f"{name_of_file} sets no {name}")
            values[name] = float(match.group(1))
        budgets[mode] = values
    return budgets


# Least input delay of each port group: a line of group, port list and ps
def read_minimums(text):
    block = re.search(r"^set input_minimums \{\n(.*?)^\}", text, re.M | re.S)
    if not block:
        raise BudgetError("tpe_slice.sdc sets no input_minimums")
    minimums = {}
    for line in block.group(1).splitlines():
        match = re.fullmatch(r"\s*(\w+)\s+\{[^}]*\}\s+([0-9.]+)\s*", line)
        if not match or match.group(1) not in GROUP_KEYS or match.group(1) in minimums:
            raise BudgetError(f"tpe_slice.sdc: unparsed input minimum: {line.strip()}")
        minimums[match.group(1)] = float(match.group(2))
    return minimums


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def read_run(directory, run):
    path = os.path.join(directory, run, "budgets.txt")
    text = read_text(path)
    header = {}
    groups = {}
    bits = []
    references = {}
    earliest = {}
    ended = False
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        where = f"{path} line {number}"
        if not fields or fields[0].startswith("#"):
            continue
        if ended:
            raise BudgetError(f"{where}: text after the end line")
        if fields == ["end"]:
            ended = True
        elif fields[0] in HEADER_KEYS and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] == "group" and len(fields) == 6 + len(STATES) + 1:
            slice_name, group, direction = fields[1:4]
            if slice_name not in SLICES or group not in GROUP_KEYS or direction not in DIRECTIONS:
                raise BudgetError(f"{where}: unknown slice, group or direction")
            try:
                total = int(fields[4])
                counts = dict(zip(STATES, (int(value) for value in fields[5:5 + len(STATES)])))
                endpoints = int(fields[5 + len(STATES)])
                worst = None if fields[-1] == "none" else float(fields[-1])
            except ValueError:
                raise BudgetError(f"{where}: unparsed figures") from None
            if sum(counts.values()) != total:
                raise BudgetError(f"{where}: pin states do not add up to {total}")
            if (counts["timed"] > 0) != (endpoints > 0) or (endpoints > 0) != (worst is not None):
                raise BudgetError(f"{where}: timed pins, endpoints and worst slack disagree")
            key = (slice_name, group, direction)
            if key in groups:
                raise BudgetError(f"{where}: {' '.join(key)} given twice")
            groups[key] = {"bits": total, "counts": counts, "endpoints": endpoints, "worst": worst}
        elif fields[0] == "bit" and len(fields) == 4 and fields[3] in STATES[1:]:
            bits.append(tuple(fields[1:]))
        elif fields[0] == "clock" and len(fields) == 4 and fields[1] in SLICES:
            try:
                references[fields[1]] = (int(fields[2]), float(fields[3]))
            except ValueError:
                raise BudgetError(f"{where}: unparsed figures") from None
        elif fields[0] == "early" and len(fields) == 6 and fields[1] in SLICES and fields[2] in GROUP_KEYS:
            key = (fields[1], fields[2])
            if key in earliest:
                raise BudgetError(f"{where}: {' '.join(key)} given twice")
            try:
                earliest[key] = {"pins": int(fields[3]), "arrival": float(fields[4]), "pin": fields[5]}
            except ValueError:
                raise BudgetError(f"{where}: unparsed figures") from None
        else:
            raise BudgetError(f"{where}: unparsed line: {line.strip()}")
    if not ended:
        raise BudgetError(f"{path} is cut short, with no end line")
    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise BudgetError(f"{path} gives no {', '.join(missing)}")
    if header["run"] != run:
        raise BudgetError(f"{path} is of run {header['run']}, not {run}")
    missing = [name for name in SLICES if name not in references]
    if missing:
        raise BudgetError(f"{path} gives no clock reference for {', '.join(missing)}")
    # Every input group with timed pins must have its earliest arrival
    for (slice_name, group, direction), entry in groups.items():
        if direction == "input" and group != "clock" and entry["counts"]["timed"]:
            found = earliest.get((slice_name, group))
            if not found or found["pins"] != entry["counts"]["timed"]:
                raise BudgetError(f"{path}: {slice_name} {group} has {entry['counts']['timed']} timed "
                                  f"inputs but no earliest arrival over all of them")
    return {"header": header, "groups": groups, "bits": bits, "references": references,
            "earliest": earliest, "figures": read_figures(os.path.join(directory, run, "figures.txt"))}


def read_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 2:
            figures[fields[0]] = fields[1]
    return figures


def check_run(run, data, budgets, expected_check, commit):
    header = data["header"]
    if header["check"] != expected_check:
        raise BudgetError(f"run {run} judged {header['check']}, not {expected_check}")
    # Either may be the shorter form of the same commit
    recorded = header["commit"].split("+")[0]
    if not commit or not (recorded.startswith(commit) or commit.startswith(recorded)):
        raise BudgetError(f"run {run} was timed at commit {header['commit']}, not {commit}")
    for name in ("clk_period", "input_budget", "output_budget", "setup_uncertainty"):
        if abs(float(header[name]) - budgets[name]) > 1e-6:
            raise BudgetError(f"run {run} was timed with {name} {header[name]}, but the "
                              f"constraints now give {budgets[name]:g}: rerun the flat timing")
    figures = data["figures"]
    for level in ("tpe_top", "tpe_slice"):
        if figures.get(f"parasitics.{level}") != "extracted":
            raise BudgetError(f"run {run} has {figures.get(f'parasitics.{level}', 'no')} "
                              f"parasitics for {level}, and is judged only on extracted ones")
    if figures.get("clocks") != "propagated":
        raise BudgetError(f"run {run} has {figures.get('clocks', 'unknown')} clocks, and is "
                          f"judged only with propagated ones")


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def number(value):
    return f"{value:,.0f}" if value == int(value) else f"{value:,.1f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def untimed_text(entry):
    counts = {state: count for state, count in entry["counts"].items() if count}
    if len(counts) == 1:
        return f"not timed: {REASONS[next(iter(counts))]}"
    return "not timed: " + ", ".join(f"{count} {REASONS[state]}" for state, count in counts.items())


def cell(entry):
    if entry["worst"] is None:
        return untimed_text(entry)
    return f"{entry['worst']:.1f} ({entry['endpoints']})"


def bus_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def slice_list(slices):
    indices = sorted(SLICES.index(name) for name in slices)
    if len(indices) == len(SLICES):
        return "every slice"
    return ", ".join(f"``{SLICES[index]}``" for index in indices)


def mode_section(number_text, title, mode, budgets, runs):
    values = budgets[mode]
    period = values["clk_period"]
    rows = []
    for group, _, label in GROUPS:
        for direction in DIRECTIONS:
            keys = [(name, group, direction) for name in SLICES]
            present = [key in runs[f"{mode}_{corner}"]["groups"] for key in keys for corner, _ in CORNERS]
            if not any(present):
                continue
            if not all(present):
                raise BudgetError(f"{mode}: {group} {direction} is missing from some runs")
            if group == "clock":
                delay, inside = "none", "none"
            else:
                maximum = values[f"{direction}_budget"]
                minimum = values["output_min"] if direction == "output" else values["input_minimums"][group]
                delay = f"{number(maximum)} / {number(minimum)}"
                inside = f"{number(period - maximum)} ({100.0 * (period - maximum) / period:.0f}%)"
            row = [label, direction, delay, inside]
            for corner, _ in CORNERS:
                groups = runs[f"{mode}_{corner}"]["groups"]
                row += [cell(groups[key]) for key in keys]
            rows.append(row)
    if not rows:
        raise BudgetError(f"the {mode} runs give no groups")

    header = ["Group", "Direction", "Delay max / min (ps)", "Left inside the slice (ps)"]
    for corner, check in CORNERS:
        header += [f"{check.capitalize()} {corner} ``{name}`` (ps)" for name in SLICES]

    # Pins without a timed path, by bus and reason over the four slices
    untimed = {}
    for corner, _ in CORNERS:
        for slice_name, port, state in runs[f"{mode}_{corner}"]["bits"]:
            if state == "clock":
                continue
            entry = untimed.setdefault((bus_name(port), state), {"ports": set(), "slices": set()})
            entry["ports"].add(port)
            entry["slices"].add(slice_name)

    lines = [f"{number_text} {title}", "=" * len(f"{number_text} {title}"), ""]
    lines += wrap(f"The {title.lower()} budgets are {number(values['input_budget'])} ps of input "
                  f"delay and {number(values['output_budget'])} ps of output delay in a "
                  f"{number(period)} ps period, with {minimum_text(values)}. "
                  f"Each group is listed below with its worst slack in each placement and, in "
                  f"parentheses, the number of endpoints judged.")
    lines += [""] + list_table(header, rows) + [""]
    if untimed:
        lines += wrap("The data and test pins below have no timed path and are left out of the "
                      "slacks above.")
        lines.append("")
        for (bus, state), entry in sorted(untimed.items()):
            ports = sorted(entry["ports"])
            name = f"``{bus}`` ({len(ports)} bits)" if len(ports) > 1 else f"``{ports[0]}``"
            lines += wrap(f"{name}: {REASONS[state]}, in {slice_list(entry['slices'])}", bullet=True)
        lines.append("")
    return lines, rows


def minimum_text(values):
    return (f"a minimum output delay of {number(values['output_min'])} ps and the minimum input "
            f"delays of section {len(MODES) + 2}")


def wrap(text, bullet=False):
    return textwrap.wrap(text, width=78, initial_indent="* " if bullet else "",
                         subsequent_indent="  " if bullet else "",
                         break_on_hyphens=False, break_long_words=False)


# ----------------------------------------------------------------------------
# Input minimums
# ----------------------------------------------------------------------------
def input_groups(runs):
    """Input groups with an earliest arrival, in the order of GROUPS."""
    present = {group for data in runs.values() for _, group in data["earliest"]}
    return [group for group in GROUP_KEYS if group in present]


def earliest_margins(runs, budgets):
    """Least margin of each input group over its slices, modes and corners, with its place."""
    margins = {}
    for group in input_groups(runs):
        for mode, _ in MODES:
            minimums = budgets[mode]["input_minimums"]
            if group not in minimums:
                raise BudgetError(f"tpe_slice.sdc sets no input minimum for the {GROUP_NAMES[group]} "
                                  f"group, whose inputs are timed")
            for corner, _ in CORNERS:
                run = f"{mode}_{corner}"
                for slice_name in SLICES:
                    found = runs[run]["earliest"].get((slice_name, group))
                    if not found:
                        raise BudgetError(f"run {run} gives no earliest {GROUP_NAMES[group]} "
                                          f"arrival for {slice_name}")
                    item = (found["arrival"] - minimums[group], found["arrival"], minimums[group],
                            run, slice_name, found["pin"])
                    if group not in margins or item < margins[group]:
                        margins[group] = item
    return margins


def minimums_section(number_text, budgets, runs):
    title = f"{number_text} Input minimums"
    lines = [title, "=" * len(title), ""]
    lines += wrap("Each input group is listed below with its least input delay in the slice's "
                  "constraints and the earliest arrival that the top gives at the group's pins "
                  "in each run, the least over the four placements, with the placement in "
                  "parentheses. The margin is the least arrival less the minimum.")
    lines.append("")
    header = ["Group", "Minimum (ps)"] + [f"Earliest {mode} {corner} (ps)" for mode, _ in MODES
                                          for corner, _ in CORNERS] + ["Least margin (ps)"]
    margins = earliest_margins(runs, budgets)
    rows = []
    for group in input_groups(runs):
        minimums = {budgets[mode]["input_minimums"][group] for mode, _ in MODES}
        row = [next(label for key, _, label in GROUPS if key == group),
               " / ".join(number(value) for value in sorted(minimums))]
        for mode, _ in MODES:
            for corner, _ in CORNERS:
                found = min((runs[f"{mode}_{corner}"]["earliest"][(name, group)]["arrival"], name)
                            for name in SLICES)
                row.append(f"{found[0]:.1f} (``{found[1]}``)")
        row.append(f"{margins[group][0]:.1f}")
        rows.append(row)
    lines += list_table(header, rows) + [""]
    return lines


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def arrivals(runs, budgets):
    """Latest boundary arrival at SS in each mode against the part it may use."""
    statements = []
    misses = []
    for mode, title in MODES:
        run = f"{mode}_SS"
        figures = runs[run]["figures"]
        values = budgets[mode]
        limits = {"in": values["input_budget"],
                  "out": values["clk_period"] - values["output_budget"] - values["setup_uncertainty"]}
        latest = {}
        for side, limit in limits.items():
            found = []
            for name in SLICES:
                try:
                    arrival = float(figures[f"{name}.{side}.arrival_ps"])
                    recorded = float(figures[f"{name}.{side}.budget_ps"])
                except (KeyError, ValueError):
                    raise BudgetError(f"run {run} gives no {side}put arrival or limit for {name}") from None
                if abs(recorded - limit) > 0.01:
                    raise BudgetError(f"run {run} judged {name}'s {side}put arrival against "
                                      f"{recorded:g} ps, but the constraints now give {limit:g} ps")
                found.append((arrival, name))
            latest[side] = max(found)
            if latest[side][0] > limit:
                misses.append(f"{run} ``{latest[side][1]}``: {side}put arrival "
                              f"{latest[side][0]:.1f} ps against {number(limit)} ps")
        statements.append(
            f"In {title.lower()} at SS, the latest arrival at a slice input is "
            f"{latest['in'][0]:.1f} ps (``{latest['in'][1]}``) against {number(limits['in'])} ps "
            f"of input delay, and the latest slice output leaves its driver at "
            f"{latest['out'][0]:.1f} ps (``{latest['out'][1]}``) against the "
            f"{number(limits['out'])} ps that the output delay and the setup uncertainty leave "
            f"inside the slice.")
    return statements, misses


def verdict(runs, budgets):
    slacks = []
    faults = []
    for run, data in runs.items():
        for (slice_name, group, direction), entry in data["groups"].items():
            if entry["counts"]["untimed"]:
                faults.append(f"{run} ``{slice_name}``: {entry['counts']['untimed']} "
                              f"{GROUP_NAMES[group]} {direction} pins have no timed path and "
                              f"no reason")
            if entry["worst"] is not None:
                slacks.append((entry["worst"], run, slice_name, GROUP_NAMES[group], direction))
    if not slacks:
        raise BudgetError("the runs give no timed group")
    negative = sorted(item for item in slacks if item[0] < 0)
    worst = min(slacks)
    where = f"``{worst[2]}``, {worst[3]}, {worst[4]}, run {worst[1]}"
    statements, misses = arrivals(runs, budgets)
    margins = earliest_margins(runs, budgets)
    early = [f"{item[3]} ``{item[4]}``, {GROUP_NAMES[group]}: earliest arrival {item[1]:.1f} ps "
             f"at ``{item[5]}`` against a minimum of {number(item[2])} ps"
             for group, item in margins.items() if item[0] < 0]

    holds = not (negative or faults or misses or early)
    if holds:
        text = "The one set of slice budgets holds in all four placed contexts. "
    else:
        text = "The one set of slice budgets does not hold in all four placed contexts. "
    if negative:
        verb = "is" if len(negative) == 1 else "are"
        text += (f"{len(negative)} of the {len(slacks)} group slacks of the two modes {verb} "
                 f"negative, the worst being {worst[0]:.1f} ps ({where}). ")
    else:
        text += (f"Each of the {len(slacks)} group slacks of the two modes is 0 ps or more, "
                 f"the least being {worst[0]:.1f} ps ({where}). ")
    if faults:
        text += f"{len(faults)} groups have pins without a timed path or a reason. "
    least = min((item[0], group) for group, item in margins.items())
    if early:
        verb = "sees" if len(early) == 1 else "see"
        text += (f"{len(early)} of the {len(margins)} input groups {verb} data from the top before "
                 f"its least input delay. ")
    else:
        text += (f"The top gives every input group its least input delay at every slice, in both "
                 f"modes at SS and FF, the least margin being {least[0]:.1f} ps "
                 f"({GROUP_NAMES[least[1]]}). ")
    text += " ".join(statements)
    details = [f"{item[1]} ``{item[2]}``, {item[3]}, {item[4]}: {item[0]:.1f} ps"
               for item in negative] + faults + early + misses
    return holds, text, details, margins


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def build_doc(args, budgets, runs):
    changes = any("+" in data["header"]["commit"] for data in runs.values())
    source = (f"from the flat timing of the {args.run} at commit {args.commit}"
              f"{' with uncommitted changes' if changes else ''}")
    banner = [".. " + "=" * 76,
              ".. slice_budgets.rst : slice port budgets in the four placements",
              ".. " + "=" * 76]
    banner += [".. " + line for line in textwrap.wrap(
        f"Generated by scripts/slice_budgets.py {source}. Edit the script, not this file.",
        width=75)]
    title = "Caxito-TPE slice budgets"
    lines = banner + ["", "=" * len(title), title, "=" * len(title), ""]

    func = budgets["func"]
    figures = runs["func_SS"]["figures"]
    stages = ", ".join(f"``{level}`` at stage {figures.get('stage.' + level, 'unknown')}"
                       for level in ("tpe_top", "tpe_slice"))
    lines += ["1 Design", "========", ""]
    lines += wrap(
        f"The slice ``tpe_slice`` is hardened once and placed four times, as ``u_slice0`` to "
        f"``u_slice3``, so one set of port budgets must hold at every placement. Every slice "
        f"port is registered on both sides of the boundary, and the functional budgets follow "
        f"Caxito-TPE specification, section 7 Budgets, where the slice keeps the same time "
        f"inside at both speed grades. The slice is therefore "
        f"constrained with {number(func['input_budget'])} ps of input delay and "
        f"{number(func['output_budget'])} ps of output delay against the mean ``clk`` arrival "
        f"in a {number(func['clk_period'])} ps period. The slice's "
        f"{number(func['setup_uncertainty'])} ps of setup uncertainty comes out of the part "
        f"left inside it.")
    lines.append("")
    lines += wrap(
        f"Each flat timing run reads the top's netlist with four copies of the slice's "
        f"netlist, each with its own extracted parasitics ({stages}), with propagated clocks. "
        f"For each slice and port group, inputs and outputs apart, it takes the worst slack "
        f"of every path through that group's pins of that slice, setup at SS and hold at FF. "
        f"It also takes the latest arrival at each slice's input pins and at its output "
        f"drivers, counted from the mean ``clk`` arrival at the slice's port registers, "
        f"against which the budgets are set. "
        f"For each input group it takes the earliest arrival at the slice's first pins, "
        f"counted from the mean ``clk`` arrival at the slice's registers less its SRAMs and "
        f"clock gates, from which the slice's least input delays count. "
        f"The groups are those of the slice's pin plan, with the reset and the clock apart. "
        f"Every figure below is {source}.")
    lines.append("")

    for index, (mode, title_text) in enumerate(MODES, 2):
        section, _ = mode_section(str(index), title_text, mode, budgets, runs)
        lines += section

    lines += minimums_section(str(len(MODES) + 2), budgets, runs)

    holds, text, details, margins = verdict(runs, budgets)
    heading = f"{len(MODES) + 3} Verdict"
    lines += [heading, "=" * len(heading), ""] + wrap(text) + [""]
    for detail in details:
        lines += wrap(detail, bullet=True)
    if details:
        lines.append("")
    return "\n".join(lines).rstrip() + "\n", holds, text, details, margins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--grade", default="", choices=["", "_1ghz"],
                        help="suffix of the speed grade's mode files")
    parser.add_argument("--run", required=True, help="name of the run, such as 'release 1.0 run'")
    parser.add_argument("--commit", required=True, help="commit at which the flat timing ran")
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()
    try:
        budgets = read_constraints(args.constraints, args.grade)
        runs = {}
        for mode, _ in MODES:
            for corner, check in CORNERS:
                run = f"{mode}_{corner}"
                runs[run] = read_run(args.flat, run)
                check_run(run, runs[run], budgets[mode], check, args.commit)
        text, holds, statement, details, margins = build_doc(args, budgets, runs)
    except BudgetError as error:
        print(f"slice budgets FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.doc, "w") as handle:
        handle.write(text)
    print(f"slice budgets {'PASS' if holds else 'FAIL'}: {statement}")
    for detail in details:
        print(f"  {detail}")
    print(f"  {'input group':<14} {'minimum':>8} {'earliest':>9} {'margin':>8}  where")
    for group, (margin, arrival, minimum, run, slice_name, pin) in margins.items():
        print(f"  {GROUP_NAMES[group]:<14} {minimum:>8.1f} {arrival:>9.1f} {margin:>8.1f}  "
              f"{run} {slice_name} {pin}")
    print(f"written to {args.doc}")
    return 0 if holds else 1


if __name__ == "__main__":
    sys.exit(main())
