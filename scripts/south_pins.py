#!/usr/bin/env python3
# ============================================================================
# south_pins.py : south pin table of the routed top
# ============================================================================
"""Usage: south_pins.py --def DEF --commit COMMIT --out FILE

Writes the south pin field of tpe_top as a table of byte groups. Exits 1,
and writes nothing, when a south port is missing, a pin stands on the south
edge that the field does not hold, or the pins are not in order from west
to east.
"""

import argparse
import os
import re
import sys
import textwrap

# DEF readers of the floorplan check, with no bytecode left beside them
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import CheckError, read_text, statements

# ----------------------------------------------------------------------------
# Field
# ----------------------------------------------------------------------------
# Interfaces in the field's order with their data widths (Caxito-TPE
# interface, section 2). Each byte group takes one byte of every interface
# that is that wide, with valid and ready ahead of byte 0.
INTERFACES = [("arr", 128), ("cpl", 64), ("post", 256), ("rel", 256)]
BYTE_BITS = 8
CENTRE_PORTS = ["clk", "rst_n"]


class FieldError(Exception):
    pass


def field_order():
    groups = []
    for group in range(max(width for _, width in INTERFACES) // BYTE_BITS):
        entries = []
        for interface, width in INTERFACES:
            low = group * BYTE_BITS
            if low >= width:
                continue
            bits = [f"{interface}_data[{bit}]" for bit in range(low, low + BYTE_BITS)]
            handshake = [f"{interface}_valid", f"{interface}_ready"] if group == 0 else []
            entries.append((interface, low, handshake, bits))
        groups.append(entries)
    return groups


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_pins(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise FieldError(f"{path} has no UNITS")
    dbu = int(units.group(1))

    pins = {}
    for statement in statements(text, "PINS"):
        name = re.match(r"- (\S+)", statement)
        if not name:
            raise FieldError(f"unreadable pin: {statement[:80]}")
        name = name.group(1)
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                            statement)
        if not place or len(shapes) != 1:
            raise FieldError(f"pin {name} has {len(shapes)} shapes and "
                             f"{'a' if place else 'no'} placement, where one of each is read")
        if place.group(3) != "N":
            raise FieldError(f"pin {name} is turned {place.group(3)}; only N is read")
        layer, x1, y1, x2, y2 = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        pins[name] = {
            "layer": layer,
            "x": (x + (int(x1) + int(x2)) / 2) / dbu,
            "bottom": (y + int(y1)) / dbu,
        }
    return pins


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def bit_range(interface, low, count):
    return f"``{interface}_data[{low + count - 1}:{low}]``"


def check_field(pins, groups):
    south = {name for name, pin in pins.items() if pin["bottom"] == 0}
    order = [name for entries in groups for entry in entries for name in entry[2] + entry[3]]
    half = len(order) // 2
    sequence = order[:half] + CENTRE_PORTS + order[half:]

    missing = [name for name in sequence if name not in south]
    if missing:
        where = "on another edge" if missing[0] in pins else "not in the DEF"
        raise FieldError(f"{len(missing)} of {len(sequence)} south ports not on the south edge, "
                         f"first {missing[0]} ({where})")
    stray = sorted(south - set(sequence))
    if stray:
        raise FieldError(f"{len(stray)} pins on the south edge outside the field, first {stray[0]}")
    for west, east in zip(sequence, sequence[1:]):
        if pins[east]["x"] <= pins[west]["x"]:
            raise FieldError(f"{east} at {pins[east]['x']:.3f} um is not east of "
                             f"{west} at {pins[west]['x']:.3f} um")
    return sequence, order[half - 1], order[half]


def table(pins, groups, before_centre, after_centre):
    rows = []
    for index, entries in enumerate(groups):
        names = [name for entry in entries for name in entry[2] + entry[3]]
        spots = [pins[name]["x"] for name in names]
        ports = []
        for interface, low, handshake, bits in entries:
            ports += [f"``{name}``" for name in handshake]
            ports.append(bit_range(interface, low, len(bits)))
        layers = sorted({pins[name]["layer"] for name in names})
        rows.append((str(index), f"{min(spots):.3f}", f"{max(spots):.3f}", ", ".join(ports), ", ".join(layers)))
        if before_centre in names:
            spots = [pins[name]["x"] for name in CENTRE_PORTS]
            layers = sorted({pins[name]["layer"] for name in CENTRE_PORTS})
            ports = ", ".join(f"``{name}``" for name in CENTRE_PORTS)
            rows.append(("centre", f"{min(spots):.3f}", f"{max(spots):.3f}",
                         f"{ports}, between ``{before_centre}`` and ``{after_centre}``", ", ".join(layers)))
    return rows


def render(def_path, commit, pins, sequence, rows):
    spots = [pins[name]["x"] for name in sequence]
    counts = {}
    for name in sequence:
        counts[pins[name]["layer"]] = counts.get(pins[name]["layer"], 0) + 1
    layers = " and ".join(f"{count} on {layer}" for layer, count in sorted(counts.items()))
    summary = (f"The south edge of the routed top (commit {commit}, {def_path}) holds "
               f"{len(sequence)} pins from {min(spots):.3f} to {max(spots):.3f} um, {layers}. "
               "The byte groups are listed below from west to east, with the x range of "
               "their pin centres.")
    lines = [
        ".. " + "=" * 76,
        ".. south_pins.rst : south pin field of tpe_top by byte group",
        ".. " + "=" * 76,
        f".. Generated by scripts/south_pins.py from the routed top of commit {commit},",
        f".. {def_path}.",
        ".. Change the script or the layout, not this file.",
        "",
        *textwrap.wrap(summary, 76, break_on_hyphens=False),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Group",
        "     - From x (um)",
        "     - To x (um)",
        "     - Ports and bits",
        "     - Layers",
    ]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="south pin table of the routed top")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pins = read_pins(args.def_path)
        groups = field_order()
        sequence, before_centre, after_centre = check_field(pins, groups)
        rows = table(pins, groups, before_centre, after_centre)
    except (CheckError, FieldError) as error:
        print(f"SOUTH PINS FAIL: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write(render(args.def_path, args.commit, pins, sequence, rows))
    print(f"south pins: {len(sequence)} pins in {len(groups)} byte groups written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
