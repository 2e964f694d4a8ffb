#!/usr/bin/env python3
# ============================================================================
# xprop_netlist.py : file list and cut copies for netlist reset runs
# ============================================================================
"""Usage:
  xprop_netlist.py prepare --netlist FILE --slice-netlist FILE --out DIR
                           [--cut LEVEL.PORT]
  xprop_netlist.py judge --log FILE --port PORT

prepare checks that the top's netlist holds the four slice instances and the
slice netlist the slice, and writes the cell models and the file list of the
reset testbench to DIR. With --cut, the flop that drives PORT of LEVEL keeps
its power-up unknown in a copy of that level's netlist in DIR, which the
file list takes instead.

judge passes when the simulator failed the run (status 1 in FILE.status) and
the reset testbench found an unknown PORT, as a cut run must. Either exits 1
on any fault or missing input.
"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import BUFFER, Graph, NetlistError, read_netlist
from scan_shift import MACRO_MODELS, ScanError, write_cell_models

# ----------------------------------------------------------------------------
# Design facts
# ----------------------------------------------------------------------------
TOP_MODULE = "tpe_top"
SLICE_MODULE = "tpe_slice"
SLICES = 4
PACKAGE = "rtl/tpe_pkg.sv"
TESTBENCH = "tb/xprop_tb.sv"

FLOP = re.compile(r"^(SDFH|DFF)")


class XpropError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def read_levels(netlist, slice_netlist):
    top_modules = read_netlist(netlist)
    slice_modules = read_netlist(slice_netlist)
    if TOP_MODULE not in top_modules:
        raise XpropError(f"{netlist} has no module {TOP_MODULE}")
    if SLICE_MODULE in top_modules:
        raise XpropError(f"{netlist} defines {SLICE_MODULE} itself")
    if SLICE_MODULE not in slice_modules:
        raise XpropError(f"{slice_netlist} has no module {SLICE_MODULE}")
    instances = [name for name, (cell, _) in top_modules[TOP_MODULE].instances.items()
                 if cell == SLICE_MODULE]
    if len(instances) != SLICES:
        raise XpropError(f"{netlist} holds {len(instances)} slice instances, not {SLICES}")
    return {TOP_MODULE: top_modules, SLICE_MODULE: slice_modules}


# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
def driving_flop(module, modules, port):
    """The flop whose output reaches the port through buffers and inverters."""
    if port not in module.ports or module.ports[port][0] != "output":
        raise XpropError(f"{module.name} has no output {port}")
    if module.ports[port][1] is not None:
        raise XpropError(f"{module.name}.{port} is a vector")
    graph = Graph(module, modules)
    net = graph.find(port)
    while True:
        driver = graph.drivers.get(net)
        if driver is None or driver[0] == "":
            raise XpropError(f"{module.name}.{port} has no driving cell")
        instance, pin = driver
        cell = graph.cell(instance)
        if FLOP.match(cell):
            return instance, graph.pins[instance][1], pin
        if not BUFFER.match(cell):
            raise XpropError(f"{module.name}.{port} is driven by {cell} {instance}, not by a flop")
        net = graph.net(instance, "A")


def instance_pattern(name):
    written = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name
    return re.compile(r"(?m)^\s*\w+\s+" + re.escape(written) + r"\s*\((.*?)\);", re.S)


def cut_flop(source, target, module, modules, port):
    """Feeds the flop's own output back to its D pin, so that no reset or
    next state reaches it and it keeps its power-up unknown."""
    instance, pins, out_pin = driving_flop(module, modules, port)
    with open(source) as handle:
        text = handle.read()
    matches = list(instance_pattern(instance).finditer(text))
    if len(matches) != 1:
        raise XpropError(f"{source}: {len(matches)} instances named {instance}")
    match = matches[0]
    block = match.group(0)
    output = re.search(r"\." + out_pin + r"\(([^()]*)\)", block)
    if output is None or "D" not in pins:
        raise XpropError(f"{instance} has no {out_pin} and D connection to cut")
    cut, count = re.subn(r"\.D\([^()]*\)", f".D({output.group(1)})", block)
    if count != 1:
        raise XpropError(f"{instance} has {count} D connections")
    with open(target, "w") as handle:
        handle.write(text[:match.start()] + cut + text[match.end():])
    print(f"cut: {module.name}.{port} is driven by {instance}, whose D now takes its own {out_pin}")


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
def prepare(args):
    levels = read_levels(args.netlist, args.slice_netlist)
    os.makedirs(args.out, exist_ok=True)
    netlists = {TOP_MODULE: args.netlist, SLICE_MODULE: args.slice_netlist}

    if args.cut:
        level, _, port = args.cut.partition(".")
        if level not in netlists or not port:
            raise XpropError(f"--cut takes {TOP_MODULE}.PORT or {SLICE_MODULE}.PORT, not {args.cut}")
        target = os.path.join(args.out, f"{level}.v")
        modules = levels[level]
        cut_flop(netlists[level], target, modules[level], modules, port)
        netlists[level] = target

    cells = os.path.join(args.out, "cells.v")
    write_cell_models(cells)
    defines = os.path.join(args.out, "defines.sv")
    with open(defines, "w") as handle:
        handle.write("// Written by xprop_netlist.py: the netlist variant of the reset testbench\n")
        handle.write("`define XPROP_NETLIST\n")
    files = [cells] + MACRO_MODELS + [PACKAGE, netlists[TOP_MODULE], netlists[SLICE_MODULE], defines, TESTBENCH]
    for name in files:
        if not os.path.isfile(name):
            raise XpropError(f"no file {name}")
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")


def judge(args):
    if not os.path.isfile(args.log):
        raise XpropError(f"no simulation log {args.log}")
    status_file = args.log + ".status"
    if not os.path.isfile(status_file):
        raise XpropError(f"no exit status {status_file}")
    with open(status_file) as handle:
        status = handle.read().strip()
    if status != "1":
        raise XpropError(f"the simulator exited with {status or 'nothing'}, not 1")
    unknown = re.compile(r"XPROP \w+ cycle \d+:.*\b" + re.escape(args.port) + r" [xXzZ]\b")
    samples = 0
    summary = None
    with open(args.log) as handle:
        for line in handle:
            if unknown.search(line):
                samples += 1
            if "XPROP outputs" in line:
                summary = line.strip()
    if summary is None:
        raise XpropError(f"{args.log}: the reset run did not reach its end")
    if "outputs unknown" not in summary or samples == 0:
        raise XpropError(f"{args.log}: {args.port} was never seen unknown ({summary})")
    print(f"cut run: {args.port} unknown in {samples} samples, as expected ({summary})")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--slice-netlist", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--cut", help="LEVEL.PORT whose driving flop keeps its unknown")
    second = steps.add_parser("judge")
    second.add_argument("--log", required=True)
    second.add_argument("--port", required=True)
    args = parser.parse_args()
    try:
        prepare(args) if args.step == "prepare" else judge(args)
    except (XpropError, ScanError, NetlistError) as error:
        print(f"xprop netlist FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
