#!/usr/bin/env python3
# ============================================================================
# plant_difference.py : a copy of a netlist with one gate's function changed
# ============================================================================
"""Writes a copy of a flat gate netlist in which one two-input AND gate
becomes an OR gate with the same pins. The gate is the first, by instance
name, whose output drives a flip-flop's D pin directly, so that the change
reaches a register's next state. The equivalence check's own test runs on
the copy, where it must find a difference.

Exits with 1, writing nothing, when no such gate is found."""

import argparse
import re
import sys

FROM_CELL = "AND2x2_ASAP7_75t_R"
TO_CELL = "OR2x2_ASAP7_75t_R"
FLOP = re.compile(r"^(DFF|SDF)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return text.split(";")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    outputs = {}
    flop_inputs = {}
    for statement in statements(text):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        if cell == FROM_CELL and "Y" in pins:
            outputs[name] = pins["Y"]
        if FLOP.match(cell) and "D" in pins:
            flop_inputs.setdefault(pins["D"], name)

    chosen = None
    for name in sorted(outputs):
        if outputs[name] in flop_inputs:
            chosen = name
            break
    if chosen is None:
        print("plant: no %s drives a flip-flop's D pin in %s" % (FROM_CELL, arguments.netlist))
        return 1

    pattern = re.compile(r"(^\s*)%s(\s+%s\s*\()" % (FROM_CELL, re.escape(chosen)), re.M)
    changed, count = pattern.subn(r"\g<1>%s\g<2>" % TO_CELL, text)
    if count != 1:
        print("plant: instance %s found %d times" % (chosen, count))
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(changed)
    print("plant: %s %s -> %s, output %s drives D of %s"
          % (chosen, FROM_CELL, TO_CELL, outputs[chosen], flop_inputs[outputs[chosen]]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
