#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : chain trace and shift simulation judge
# ============================================================================
"""Usage:
  scan_shift.py prepare --level LEVEL --netlist FILE [--slice-netlist FILE]
                        [--flow-log FILE ...] --out DIR
  scan_shift.py judge --out DIR --log FILE

prepare traces every chain of the stitched netlist, compares its length with
the stitching step's log, writes its definition to DIR/chains.txt and a
testbench with its file list for the simulator. judge
reads the simulator's log and compares each chain's shifted length and
inversion with the definition. Either exits 1 on any fault or missing input.
"""

import argparse
import os
import re
import sys

# The netlist reader is shared, and no bytecode is left beside it
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import BUFFER, INVERTER, Graph, NetlistError, read_netlist

# ----------------------------------------------------------------------------
# Design facts
# ----------------------------------------------------------------------------
SLICE_MODULE = "tpe_slice"
SLICE_CHAINS = 5
TOP_CHAINS = 26
CHAIN_LIMIT = 1200
SHIFT_HALF_PERIOD_NS = 5.0
MARGIN_CYCLES = 64
MIN_WINDOW = 32

SCAN_FLOP = re.compile(r"^SDFH")
FLAVORS = ["R", "L", "SL"]

MACRO_MODELS = ["rtl/macros/fakeram_256x64.sv", "rtl/macros/fakeram7_64x256.sv"]
CELL_MODEL_DIR = "platforms/asap7/verilog/stdcell"
CELL_MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                    "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]

# Constant inputs in shift, by port name; clocks toggle and scan_in shifts
SHIFT_VALUES = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "hresetn": 1}
CLOCKS = ["clk", "hclk"]


class ScanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
def port_bit(module, name, index):
    if name not in module.ports:
        raise ScanError(f"{module.name} has no port {name}")
    return f"{name}[{index}]" if module.ports[name][1] is not None else name


def scan_targets(graph, net, out_ports):
    """Scan inputs reached from a net through buffers and inverters only."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in out_ports:
            found.append(("port", out_ports[current], parity))
        for instance, pin in graph.loads.get(current, []):
            cell = graph.pins[instance][0]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, parity))
            elif cell == SLICE_MODULE and pin.startswith("scan_in["):
                found.append(("slice", (instance, int(pin[8:-1])), parity))
            elif BUFFER.match(cell) and pin == "A":
                step = 1 if INVERTER.match(cell) else 0
                pending.append((graph.net(instance, "Y"), parity ^ step))
    return found


def trace_module(module, graph, chain_count, slice_chains):
    """Follows each scan_in bit to a scan_out bit. Returns {chain: (flops, parity)}."""
    out_ports = {graph.find(port_bit(module, "scan_out", chain)): chain for chain in range(chain_count)}
    chains = {}
    on_chain = {}
    for chain in range(chain_count):
        flops = []
        parity = 0
        net = graph.find(port_bit(module, "scan_in", chain))
        while True:
            targets = scan_targets(graph, net, out_ports)
            where = flops[-1] if flops else f"scan_in[{chain}]"
            if not targets:
                raise ScanError(f"{module.name} chain {chain}: ends after {len(flops)} flops, "
                                f"since {where} reaches no scan input")
            if len(targets) > 1:
                names = ", ".join(str(target[1]) for target in targets[:4])
                raise ScanError(f"{module.name} chain {chain}: forks after {where} into {names}")
            kind, target, step = targets[0]
            parity ^= step
            if kind == "port":
                if target != chain:
                    raise ScanError(f"{module.name} chain {chain}: leaves on scan_out[{target}]")
                break
            if kind == "flop":
                if target in on_chain:
                    raise ScanError(f"{module.name} chain {chain}: reaches {target} again, "
                                    f"already on chain {on_chain[target]}")
                on_chain[target] = chain
                flops.append(target)
                parity ^= 1
                net = graph.net(target, "QN")
            else:
                instance, index = target
                length, inner_parity = slice_chains[index]
                flops.extend(f"{instance}/chain{index}/{position}" for position in range(length))
                parity ^= inner_parity
                net = graph.net(instance, f"scan_out[{index}]")
        chains[chain] = (flops, parity)

    # A spare flop has its scan input and enable tied, and stays off the chains
    scan_flops = [name for name, (cell, _) in graph.pins.items() if SCAN_FLOP.match(cell)]
    missing = [name for name in scan_flops if name not in on_chain
               and not all(graph.is_constant(graph.net(name, pin)) for pin in ("SI", "SE"))]
    if missing:
        raise ScanError(f"{module.name}: {len(missing)} scan flops are on no chain, such as "
                        f"{', '.join(sorted(missing)[:4])}")
    return chains


def trace(level, netlist, slice_netlist):
    modules = read_netlist(netlist)
    if level == SLICE_MODULE:
        slice_module = modules.get(SLICE_MODULE)
        if slice_module is None:
            raise ScanError(f"{netlist} has no module {SLICE_MODULE}")
        graph = Graph(slice_module, modules)
        return modules, trace_module(slice_module, graph, SLICE_CHAINS, {})

    if slice_netlist is None:
        raise ScanError("the top needs the slice netlist")
    slice_modules = read_netlist(slice_netlist)
    if SLICE_MODULE not in slice_modules:
        raise ScanError(f"{slice_netlist} has no module {SLICE_MODULE}")
    if SLICE_MODULE in modules:
        raise ScanError(f"{netlist} defines {SLICE_MODULE} itself")
    modules.update(slice_modules)
    slice_graph = Graph(modules[SLICE_MODULE], modules)
    inner = trace_module(modules[SLICE_MODULE], slice_graph, SLICE_CHAINS, {})
    slice_chains = {chain: (len(flops), parity) for chain, (flops, parity) in inner.items()}

    top = modules.get(level)
    if top is None:
        raise ScanError(f"{netlist} has no module {level}")
    graph = Graph(top, modules)
    chains = trace_module(top, graph, TOP_CHAINS, slice_chains)
    # Chains 5s to 5s+4 run through slice s alone, in order, and the rest
    # through no slice
    for chain in range(TOP_CHAINS):
        passes = sorted({"/".join(flop.split("/")[:2]) for flop in chains[chain][0] if "/chain" in flop})
        expected = [f"u_slice{chain // SLICE_CHAINS}/chain{chain % SLICE_CHAINS}"] \
            if chain < 4 * SLICE_CHAINS else []
        if passes != expected:
            raise ScanError(f"chain {chain} passes {', '.join(passes) or 'no slice chain'}, "
                            f"not {', '.join(expected) or 'no slice chain'}")
    return modules, chains


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit ships RVT models only. LVT and SLVT copies differ in the name
# suffix alone, and the kit's primitives are defined once for all three.
BLOCK = re.compile(r"\b(primitive|module)\s+(\w+)(.*?)\bend\1\b", re.S)


def write_cell_models(path):
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), CELL_MODEL_DIR)
    primitives = {}
    modules = {}
    for name in CELL_MODEL_FILES:
        source = os.path.join(kit, name)
        if not os.path.isfile(source):
            raise ScanError(f"no cell model {source}")
        with open(source) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, block_name, _ = match.groups()
            if kind == "primitive":
                primitives.setdefault(block_name, match.group(0))
            elif block_name not in modules:
                modules[block_name] = match.group(0)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            handle.write(text + "\n")
        for flavor in FLAVORS:
            for name, text in modules.items():
                if not name.endswith("_ASAP7_75t_R"):
                    raise ScanError(f"cell model {name} has no RVT suffix")
                renamed = name[:-1] + flavor
                handle.write(text.replace(name, renamed, 1) + "\n")


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def write_testbench(path, top, chain_count, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("")
    lines.append("  logic clk = 1'b0;")
    lines.append(f"  logic [{chain_count - 1}:0] scan_in = '0;")
    lines.append(f"  wire  [{chain_count - 1}:0] scan_out;")
    lines.append("")
    lines.append(f"  always #{SHIFT_HALF_PERIOD_NS} clk = ~clk;")
    lines.append("")
    connections = []
    for name, (direction, msb, lsb) in top.ports.items():
        width = 1 if msb is None else abs(msb - lsb) + 1
        if name in CLOCKS:
            connections.append(f".{name} (clk)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name} ({name})")
        elif direction == "input":
            value = SHIFT_VALUES.get(name, 0)
            connections.append(f".{name} ({width}'d{value})")
        else:
            connections.append(f".{name} ()")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join("    " + text for text in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // Shift: new bits at the falling edge, sampled after the rising one")
    lines.append("  initial begin")
    lines.append("    for (int cycle = 1; cycle <= CYCLES; cycle++) begin")
    lines.append(f"      scan_in = {chain_count}'($urandom);")
    lines.append("      @(posedge clk);")
    lines.append("      @(negedge clk);")
    lines.append("      $display(\"SHIFT %0d %b %b\", cycle, scan_in, scan_out);")
    lines.append("    end")
    lines.append("    $display(\"SHIFT END\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# The stitching step logs each chain as "scan chain N ... M flops"
def compare_flow_log(path, chains):
    if not os.path.isfile(path):
        raise ScanError(f"no stitching log {path}")
    logged = {}
    with open(path) as handle:
        for line in handle:
            match = re.search(r"scan chain (\d+)\D.*?(\d+) flops", line)
            if match:
                logged[int(match.group(1))] = int(match.group(2))
    if not logged:
        raise ScanError(f"{path} lists no chain")
    for chain, count in sorted(logged.items()):
        if chain not in chains:
            raise ScanError(f"{path} lists chain {chain}, which the netlist does not have")
        if len(chains[chain][0]) != count:
            raise ScanError(f"chain {chain}: {len(chains[chain][0])} flops in the netlist, {count} in {path}")
    print(f"stitching log: {len(logged)} chains agree with the netlist")


def prepare(args):
    modules, chains = trace(args.level, args.netlist, args.slice_netlist)
    for path in args.flow_log or []:
        compare_flow_log(path, chains)
    chain_count = SLICE_CHAINS if args.level == SLICE_MODULE else TOP_CHAINS
    longest = max(len(flops) for flops, _ in chains.values())
    os.makedirs(args.out, exist_ok=True)

    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        handle.write(f"# {args.level} chains traced in {args.netlist}\n")
        handle.write(f"{'chain':<6} {'flops':>6} {'parity':>9}  first  last\n")
        for chain, (flops, parity) in sorted(chains.items()):
            first = flops[0] if flops else "-"
            last = flops[-1] if flops else "-"
            handle.write(f"{chain:<6} {len(flops):>6} {('inverting' if parity else 'direct'):>9}  "
                         f"{first}  {last}\n")

    long_chains = [chain for chain, (flops, _) in chains.items() if len(flops) > CHAIN_LIMIT]
    for chain, (flops, parity) in sorted(chains.items()):
        print(f"chain {chain:2d}: {len(flops):5d} flops, {'inverting' if parity else 'direct'}")

    cells = os.path.join(args.out, "cells.v")
    write_cell_models(cells)
    write_testbench(os.path.join(args.out, "scan_shift_tb.sv"), modules[args.level], chain_count,
                    longest + MARGIN_CYCLES)
    files = [cells] + MACRO_MODELS + [args.netlist]
    if args.slice_netlist:
        files.append(args.slice_netlist)
    files.append(os.path.join(args.out, "scan_shift_tb.sv"))
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")

    if long_chains:
        raise ScanError(f"chains {', '.join(map(str, long_chains))} hold more than {CHAIN_LIMIT} flops")


# ----------------------------------------------------------------------------
# Judge
# ----------------------------------------------------------------------------
def read_definition(path):
    if not os.path.isfile(path):
        raise ScanError(f"no chain definition {path}")
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0].isdigit():
                chains[int(fields[0])] = (int(fields[1]), 1 if fields[2] == "inverting" else 0)
    if not chains:
        raise ScanError(f"{path} defines no chain")
    return chains


def read_shift_log(path, chain_count):
    if not os.path.isfile(path):
        raise ScanError(f"no simulation log {path}")
    applied = []
    observed = []
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["SHIFT", "END"]:
                ended = True
            elif fields[:1] == ["SHIFT"] and len(fields) == 4:
                if int(fields[1]) != len(applied) + 1:
                    raise ScanError(f"{path}: cycle {fields[1]} out of order")
                if len(fields[2]) != chain_count or len(fields[3]) != chain_count:
                    raise ScanError(f"{path}: cycle {fields[1]} has {len(fields[2])} bits, not {chain_count}")
                applied.append(fields[2][::-1].lower())
                observed.append(fields[3][::-1].lower())
    if not ended:
        raise ScanError(f"{path}: the shift did not run to its end")
    return applied, observed


def measure(applied, observed, chain):
    """Smallest delay and parity that explain the chain's output, or None."""
    cycles = len(applied)
    for delay in range(cycles - MIN_WINDOW + 1):
        window = range(delay, cycles)
        first = observed[delay][chain]
        if first not in "01":
            continue
        parity = int(first) ^ int(applied[0][chain])
        if all(observed[cycle][chain] in "01" and
               int(observed[cycle][chain]) == int(applied[cycle - delay][chain]) ^ parity
               for cycle in window):
            return delay + 1, parity
    return None


def judge(args):
    definition = read_definition(os.path.join(args.out, "chains.txt"))
    chain_count = max(definition) + 1
    applied, observed = read_shift_log(args.log, chain_count)
    failures = 0
    print(f"{'chain':<6} {'defined':>8} {'shifted':>8} {'parity':>10} {'shifted':>10}  result")
    for chain, (length, parity) in sorted(definition.items()):
        result = measure(applied, observed, chain)
        if result is None:
            shifted_length, shifted_parity = "none", "none"
            good = False
        else:
            shifted_length, shifted_parity = result
            good = result == (length, parity)
            shifted_parity = "inverting" if shifted_parity else "direct"
        failures += not good
        print(f"{chain:<6} {length:>8} {shifted_length:>8} {('inverting' if parity else 'direct'):>10} "
              f"{shifted_parity:>10}  {'ok' if good else 'FAIL'}")
    if failures:
        raise ScanError(f"{failures} of {len(definition)} chains do not shift as defined")
    print(f"scan shift: all {len(definition)} chains shift as defined")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("prepare")
    first.add_argument("--level", required=True, choices=[SLICE_MODULE, "tpe_top"])
    first.add_argument("--netlist", required=True)
    first.add_argument("--slice-netlist")
    first.add_argument("--out", required=True)
    first.add_argument("--flow-log", action="append", help="stitching log to compare (repeatable)")
    second = steps.add_parser("judge")
    second.add_argument("--out", required=True)
    second.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        prepare(args) if args.step == "prepare" else judge(args)
    except (ScanError, NetlistError) as error:
        print(f"scan shift FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
