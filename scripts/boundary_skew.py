#!/usr/bin/env python3
# ============================================================================
# boundary_skew.py : slice boundary clock skew and the top's delay steps
# ============================================================================
"""Usage: boundary_skew.py --clocks DIR --flat DIR --step-cell CELL --run NAME
                        --commit HASH --out DIR

Reads the boundary clock sessions (clocks_tpe_slice_C.txt, clocks_tpe_top_C.txt
for C in SS and FF) and the flat timing figures, and writes the arrival and
step tables, the latency window that the top's steps can meet and a
list-table snippet. Any missing file, section or unreadable line fails.
"""

import argparse
import math
import os
import sys

CORNERS = ["SS", "FF"]
SKEW_MAX_PS = 30.0
FLAT_AGREEMENT_PS = 3.0
STEPS_MOST = 3
STAGE_WINDOW_PS = 10.0
WIRE_LAYER = "M5"
LATENCY_RANGE_PS = 80.0
LATENCY_GRID_PS = 0.5


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_session(path, level, corner):
    if not os.path.isfile(path):
        raise CheckError(f"no boundary clock session {path}")
    session = {"ports": {}, "pins": {}, "slews": {}, "spine": {}, "steps": {}, "header": {}}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            try:
                if words[0] in ("level", "corner", "layout", "parasitics"):
                    session["header"][words[0]] = words[1]
                elif words[:2] == ["clock", "slew"]:
                    if len(words) != 7:
                        raise ValueError
                    session["slews"][words[2]] = tuple(float(value) for value in words[3:7])
                elif words[0] == "port":
                    session["ports"].setdefault(words[1], {})[words[2]] = register_record(words[3:])
                elif words[0] == "pin":
                    session["pins"][words[1]] = tuple(float(value) for value in words[2:5])
                elif words[0] == "slew":
                    if len(words) != 6:
                        raise ValueError
                    session["slews"][words[1]] = tuple(float(value) for value in words[2:6])
                elif words[0] == "spine":
                    session["spine"].setdefault(words[1], {})[words[2]] = register_record(words[3:])
                elif words[0] == "step":
                    session["steps"][words[2]] = (float(words[3]), float(words[4]))
                elif words[0] == "end":
                    ended = True
                else:
                    raise ValueError
            except (IndexError, ValueError):
                raise CheckError(f"{path} line {number} cannot be read: {line.strip()}")
    if not ended:
        raise CheckError(f"{path} has no end line")
    if session["header"].get("level") != level or session["header"].get("corner") != corner:
        raise CheckError(f"{path} is not the {level} session at {corner}")
    return session


def register_record(words):
    direction, count = words[0], int(words[1])
    if direction not in ("input", "output"):
        raise ValueError
    if count == 0:
        return (direction, 0, None, None, None)
    return (direction, count, float(words[2]), float(words[3]), float(words[4]))


def read_flat(path):
    if not os.path.isfile(path):
        raise CheckError(f"no flat timing figures {path}")
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                figures[fields[0]] = fields[1]
    if figures.get("clocks") != "propagated":
        raise CheckError(f"{path}: clocks are {figures.get('clocks', 'unknown')}, not propagated")
    return figures


def read_wire_rc(path, layer):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:4] == ["set_layer_rc", "-layer", layer, "-resistance"] and words[5] == "-capacitance":
                return float(words[4]), float(words[6])
    raise CheckError(f"{path} sets no RC for {layer}")


def read_pin_cap(path):
    text = open(path).read()
    start = text.find('pin("clk")')
    if start < 0:
        raise CheckError(f"{path} has no clk pin")
    for line in text[start:start + 2000].splitlines():
        words = line.replace(";", "").split()
        if words[:2] == ["capacitance", ":"]:
            return float(words[2])
    raise CheckError(f"{path} gives no capacitance on clk")


# ----------------------------------------------------------------------------
# Pair skew
# ----------------------------------------------------------------------------
# As the flat timing takes it: for each port, the larger gap between the
# latest register on one side and the earliest on the other. The slice's
# registers are timed behind that slice's own early and late pin slews, which
# must be the ones that the top session gives.
def port_pairs(slice_session, top_session, slice_name):
    pin = top_session["pins"][slice_name]
    pin_arrival = (pin[0] + pin[1]) / 2.0
    if slice_name not in slice_session["ports"]:
        raise CheckError(f"the slice session has no port registers behind the pin of {slice_name}")
    if slice_session["slews"].get(slice_name) != top_session["slews"].get(slice_name):
        raise CheckError(f"the slice session's clock slews for {slice_name} are not the top session's")
    pairs = []
    for port, spine in top_session["spine"][slice_name].items():
        inside = slice_session["ports"][slice_name].get(port)
        if inside is None:
            raise CheckError(f"the slice session has no port {port}")
        if spine[1] == 0 or inside[1] == 0:
            continue
        pairs.append((port, pin_arrival + inside[2], pin_arrival + inside[3], spine[2], spine[3]))
    if not pairs:
        raise CheckError(f"{slice_name} has no port with registers on both sides")
    return pairs


def pair_skew(pairs, shift):
    return max(max(abs(slice_high + shift - spine_low), abs(spine_high - slice_low - shift))
               for port, slice_low, slice_high, spine_low, spine_high in pairs)


def intervals(values, grid):
    spans = []
    for value in values:
        if spans and abs(value - spans[-1][1] - grid) < grid / 10:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return spans


def shown_spans(spans):
    if not spans:
        return "none"
    return ", ".join(f"{low:+.1f} to {high:+.1f}" for low, high in spans)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--clocks", required=True, help="folder of the boundary clock sessions")
    parser.add_argument("--flat", required=True, help="folder of the flat timing runs")
    parser.add_argument("--slice-views", required=True)
    parser.add_argument("--wire-rc", required=True, help="the kit's layer RC settings")
    parser.add_argument("--step-cell", required=True, help="the top's delay cell at a slice pin")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        sessions = {}
        for corner in CORNERS:
            for level in ("tpe_slice", "tpe_top"):
                path = os.path.join(options.clocks, f"clocks_{level}_{corner}.txt")
                sessions[level, corner] = read_session(path, level, corner)
        flats = {corner: read_flat(os.path.join(options.flat, f"func_{corner}", "figures.txt"))
                 for corner in CORNERS}
        resistance, capacitance = read_wire_rc(options.wire_rc, WIRE_LAYER)
        pin_caps = {corner: read_pin_cap(os.path.join(options.slice_views, f"tpe_slice_{corner}.lib"))
                    for corner in CORNERS}
        slices = sorted(sessions["tpe_top", "SS"]["pins"])
        if not slices:
            raise CheckError("the top session names no slice")
        pairs = {}
        for corner in CORNERS:
            top = sessions["tpe_top", corner]
            if sorted(top["pins"]) != slices or sorted(top["spine"]) != slices:
                raise CheckError(f"the {corner} top session does not name the slices {slices}")
            for slice_name in slices:
                pairs[slice_name, corner] = port_pairs(sessions["tpe_slice", corner], top, slice_name)
        steps = {corner: sessions["tpe_top", corner]["steps"] for corner in CORNERS}
        if options.step_cell not in steps["SS"] or options.step_cell not in steps["FF"]:
            raise CheckError(f"the top sessions give no step for {options.step_cell}")
    except (CheckError, OSError) as error:
        print(f"boundary skew: {error}")
        return 1

    lines = [f"run {options.run}", f"commit {options.commit}"]
    for corner in CORNERS:
        for level in ("tpe_slice", "tpe_top"):
            header = sessions[level, corner]["header"]
            lines.append(f"{level} {corner}: {header['layout']}")
    lines.append("")

    # ------------------------------------------------------------------------
    # Arrivals
    # ------------------------------------------------------------------------
    lines += ["Clock arrival at the slice boundary (ps, midway between early and late)",
              f"{'corner':<7}{'slice':<10}{'pin':>8}{'slew':>7}{'ports in':>9}{'port regs':>10}"
              f"{'spine regs':>11}{'spine from':>11}{'to':>8}{'apart':>8}{'pair':>8}{'flat':>8}"]
    rows = []
    failed = False
    for corner in CORNERS:
        top = sessions["tpe_top", corner]
        for slice_name in slices:
            inside = [record for record in sessions["tpe_slice", corner]["ports"][slice_name].values() if record[1]]
            early, late, slew = top["pins"][slice_name]
            pin = (early + late) / 2.0
            slice_mean = sum(record[4] * record[1] for record in inside) / sum(record[1] for record in inside)
            spine = [record for record in top["spine"][slice_name].values() if record[1]]
            spine_mean = sum(record[4] * record[1] for record in spine) / sum(record[1] for record in spine)
            spine_low = min(record[2] for record in spine)
            spine_high = max(record[3] for record in spine)
            pair = pair_skew(pairs[slice_name, corner], 0.0)
            flat_value = flats[corner].get(f"skew.{slice_name}.pair_ps", "none")
            if flat_value == "none":
                print(f"boundary skew: the flat {corner} run gives no pair skew for {slice_name}")
                return 1
            flat = float(flat_value)
            if abs(pair - flat) > FLAT_AGREEMENT_PS:
                lines.append(f"miss: {corner} {slice_name} pair skew {pair:.1f} ps here, {flat:.1f} ps flat")
                failed = True
            apart = pin + slice_mean - spine_mean
            rows.append((corner, slice_name, pin, slew, slice_mean, pin + slice_mean, spine_mean,
                         spine_low, spine_high, apart, pair, flat))
            lines.append(f"{corner:<7}{slice_name:<10}{pin:>8.1f}{slew:>7.1f}{slice_mean:>9.1f}"
                         f"{pin + slice_mean:>10.1f}{spine_mean:>11.1f}{spine_low:>11.1f}{spine_high:>8.1f}"
                         f"{apart:>+8.1f}{pair:>8.1f}{flat:>8.1f}")

    # ------------------------------------------------------------------------
    # Delay steps
    # ------------------------------------------------------------------------
    # A wire of length L on the slice pin's net adds the driver's resistance
    # times its capacitance and its own resistance times the pin and half of
    # itself. The driver is the step cell.
    lines += ["", f"Delay at the slice pin of one cell ahead of it (ps), and its drive (ps/fF)",
              f"{'cell':<24}{'SS step':>9}{'FF step':>9}{'FF/SS':>7}{'SS drive':>10}{'FF drive':>10}"]
    cells = sorted(steps["SS"], key=lambda cell: steps["SS"][cell][0])
    for cell in cells:
        if cell not in steps["FF"]:
            print(f"boundary skew: no FF step for {cell}")
            return 1
        ss, ff = steps["SS"][cell], steps["FF"][cell]
        lines.append(f"{cell:<24}{ss[0]:>9.1f}{ff[0]:>9.1f}{ff[0] / ss[0]:>7.2f}{ss[1]:>10.3f}{ff[1]:>10.3f}")

    def wire_delay(corner, length):
        drive = steps[corner][options.step_cell][1]
        wire_r, wire_c = resistance * length, capacitance * length
        return drive * wire_c + wire_r * (pin_caps[corner] + wire_c / 2.0)

    wire_ratio = wire_delay("FF", 10.0) / wire_delay("SS", 10.0)
    lines += ["", f"Wire on {WIRE_LAYER} at the slice pin, behind {options.step_cell} (ps)",
              f"{'length um':<12}{'SS':>8}{'FF':>8}"]
    for length in (5, 10, 20, 40, 80):
        lines.append(f"{length:<12}{wire_delay('SS', length):>8.1f}{wire_delay('FF', length):>8.1f}")

    # ------------------------------------------------------------------------
    # Latency window
    # ------------------------------------------------------------------------
    # A change of the slice's port registers by D at SS moves them by D times
    # the slice's own FF/SS ratio at FF. The top answers with k of its steps,
    # or with a wire of any length. A change is met when both corners keep
    # every slice within the limit.
    slice_ratio = (sum(record[4] for slice_name in slices
                       for record in sessions["tpe_slice", "FF"]["ports"][slice_name].values() if record[1]) /
                   sum(record[4] for slice_name in slices
                       for record in sessions["tpe_slice", "SS"]["ports"][slice_name].values() if record[1]))
    step_ss, step_ff = steps["SS"][options.step_cell][0], steps["FF"][options.step_cell][0]

    def met(change, shift_ss, shift_ff):
        return all(pair_skew(pairs[slice_name, "SS"], change + shift_ss) <= SKEW_MAX_PS and
                   pair_skew(pairs[slice_name, "FF"], change * slice_ratio + shift_ff) <= SKEW_MAX_PS
                   for slice_name in slices)

    count = int(LATENCY_RANGE_PS / LATENCY_GRID_PS)
    changes = [index * LATENCY_GRID_PS for index in range(-count, count + 1)]
    unaided = [change for change in changes if met(change, 0.0, 0.0)]
    stepped = [change for change in changes
               if any(met(change, k * step_ss, k * step_ff) for k in range(STEPS_MOST + 1))]

    # The clock stage adds a step while a slice's port registers lead the
    # spine's mean by more than its window at either corner, and keeps it
    # only if they then lead at both corners and the worse corner gains
    aparts = {(row[1], row[0]): row[9] for row in rows}

    def stage_count(slice_name, change):
        offsets = [aparts[slice_name, "SS"] + change, aparts[slice_name, "FF"] + change * slice_ratio]
        count = 0
        while count < STEPS_MOST and min(offsets) <= -STAGE_WINDOW_PS:
            trial = [offsets[0] + step_ss, offsets[1] + step_ff]
            if max(trial) > 0.0 or max(map(abs, trial)) >= max(map(abs, offsets)):
                break
            offsets = trial
            count += 1
        return count

    staged = [change for change in changes
              if all(pair_skew(pairs[slice_name, "SS"], change + stage_count(slice_name, change) * step_ss)
                     <= SKEW_MAX_PS and
                     pair_skew(pairs[slice_name, "FF"], change * slice_ratio +
                               stage_count(slice_name, change) * step_ff) <= SKEW_MAX_PS
                     for slice_name in slices)]
    wire_most = STEPS_MOST * step_ss
    wire_grid = [index * LATENCY_GRID_PS for index in range(int(wire_most / LATENCY_GRID_PS) + 1)]
    wired = [change for change in changes
             if any(met(change, shift, shift * wire_ratio) for shift in wire_grid)]

    # Window of the slice side's shift alone, at each corner
    lines += ["", f"Shift of the slice side that keeps the pair skew within {SKEW_MAX_PS:g} ps (ps)",
              f"{'corner':<7}{'slice':<10}{'window':>24}{'best shift':>12}{'pair there':>12}"]
    for corner in CORNERS:
        for slice_name in slices:
            shifts = [change for change in changes if pair_skew(pairs[slice_name, corner], change) <= SKEW_MAX_PS]
            best = min(changes, key=lambda change: pair_skew(pairs[slice_name, corner], change))
            lines.append(f"{corner:<7}{slice_name:<10}{shown_spans(intervals(shifts, LATENCY_GRID_PS)):>24}"
                         f"{best:>+12.1f}{pair_skew(pairs[slice_name, corner], best):>12.1f}")

    # The pair skew once the slice pins are delayed: by one step, and by the
    # wire that suits both corners best
    lengths = [float(length) for length in range(0, 201)]
    lines += ["", "Pair skew with the slice pin delayed (ps)",
              f"{'slice':<10}{'now SS':>8}{'FF':>7}{'1 step SS':>11}{'FF':>7}{'wire um':>9}{'SS':>7}{'FF':>7}"]
    delayed = []
    for slice_name in slices:
        now = [pair_skew(pairs[slice_name, corner], 0.0) for corner in CORNERS]
        stepped_once = [pair_skew(pairs[slice_name, "SS"], step_ss), pair_skew(pairs[slice_name, "FF"], step_ff)]
        best = min(lengths, key=lambda length: max(pair_skew(pairs[slice_name, "SS"], wire_delay("SS", length)),
                                                   pair_skew(pairs[slice_name, "FF"], wire_delay("FF", length))))
        wired_best = [pair_skew(pairs[slice_name, corner], wire_delay(corner, best)) for corner in CORNERS]
        delayed.append((slice_name, now, stepped_once, best, wired_best))
        lines.append(f"{slice_name:<10}{now[0]:>8.1f}{now[1]:>7.1f}{stepped_once[0]:>11.1f}{stepped_once[1]:>7.1f}"
                     f"{best:>9.0f}{wired_best[0]:>7.1f}{wired_best[1]:>7.1f}")

    lines += ["", "Change of the slice's port register latency that the top can meet, at SS (ps)",
              f"slice FF/SS ratio {slice_ratio:.2f}, {options.step_cell} steps {step_ss:.1f} ps at SS and "
              f"{step_ff:.1f} ps at FF, wire FF/SS ratio {wire_ratio:.2f}",
              f"{'top':<38}changes met",
              f"{'no step':<38}{shown_spans(intervals(unaided, LATENCY_GRID_PS))}",
              f"{'steps as the clock stage keeps them':<38}{shown_spans(intervals(staged, LATENCY_GRID_PS))}",
              f"{'0 to ' + str(STEPS_MOST) + ' steps of ' + options.step_cell:<38}"
              f"{shown_spans(intervals(stepped, LATENCY_GRID_PS))}",
              f"{'wire of any length to ' + format(wire_most, '.0f') + ' ps':<38}"
              f"{shown_spans(intervals(wired, LATENCY_GRID_PS))}"]
    worst = max(row[10] for row in rows)
    lines += ["", f"worst pair skew {worst:.1f} ps (limit {SKEW_MAX_PS:g}, {'over' if worst > SKEW_MAX_PS else 'within'})"]
    lines.append(f"agreement with flat timing within {FLAT_AGREEMENT_PS:g} ps {'FAIL' if failed else 'PASS'}")

    # ------------------------------------------------------------------------
    # List-table snippet
    # ------------------------------------------------------------------------
    rst = [f"The clock arrivals at each slice boundary, from the final layouts of run {options.run} at commit "
           f"{options.commit}, are listed below (ps, midway between the early and late arrival).", "",
           ".. list-table::", "   :header-rows: 1", "",
           "   * - Corner", "     - Slice", "     - Clock pin", "     - Port registers",
           "     - Spine registers (range)", "     - Apart", "     - Pair skew (flat)"]
    for corner, slice_name, pin, slew, inside, ports, spine_mean, low, high, apart, pair, flat in rows:
        rst += [f"   * - {corner}", f"     - ``{slice_name}``", f"     - {pin:.1f}", f"     - {ports:.1f}",
                f"     - {spine_mean:.1f} ({low:.1f} to {high:.1f})", f"     - {apart:+.1f}",
                f"     - {pair:.1f} ({flat:.1f})"]
    rst += ["", f"One cell ahead of a slice's clock pin delays it by the amounts listed below (ps).", "",
            ".. list-table::", "   :header-rows: 1", "",
            "   * - Cell", "     - SS", "     - FF"]
    for cell in cells:
        rst += [f"   * - ``{cell}``", f"     - {steps['SS'][cell][0]:.1f}", f"     - {steps['FF'][cell][0]:.1f}"]
    rst += ["", f"A change of the slice's port register latency at SS is met by the top within "
            f"{SKEW_MAX_PS:g} ps of pair skew at both corners over the ranges listed below (ps).", "",
            ".. list-table::", "   :header-rows: 1", "",
            "   * - Top", "     - Changes met",
            "   * - no step", f"     - {shown_spans(intervals(unaided, LATENCY_GRID_PS))}",
            "   * - steps as the clock stage keeps them",
            f"     - {shown_spans(intervals(staged, LATENCY_GRID_PS))}",
            f"   * - 0 to {STEPS_MOST} steps of ``{options.step_cell}``",
            f"     - {shown_spans(intervals(stepped, LATENCY_GRID_PS))}",
            f"   * - a wire of any length up to {wire_most:.0f} ps",
            f"     - {shown_spans(intervals(wired, LATENCY_GRID_PS))}"]

    rst += ["", "The pair skew with each slice's clock pin delayed by one step, or by the wire that suits "
            "both corners best, is listed below (ps, SS and FF).", "",
            ".. list-table::", "   :header-rows: 1", "",
            "   * - Slice", "     - Now", f"     - One ``{options.step_cell}``", "     - Wire"]
    for slice_name, now, stepped_once, best, wired_best in delayed:
        rst += [f"   * - ``{slice_name}``", f"     - {now[0]:.1f} and {now[1]:.1f}",
                f"     - {stepped_once[0]:.1f} and {stepped_once[1]:.1f}",
                f"     - {wired_best[0]:.1f} and {wired_best[1]:.1f} ({best:.0f} um)"]

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "skew.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(options.out, "skew.rst"), "w") as handle:
        handle.write("\n".join(rst) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
