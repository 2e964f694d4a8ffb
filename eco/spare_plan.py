#!/usr/bin/env python3
# ============================================================================
# spare_plan.py : patch of a metal-only ECO mapped onto spare cells
# ============================================================================
"""Usage: spare_plan.py cones --routed V --new V --liberty LIB... --def DEF --out JSON
       spare_plan.py map --cones JSON --slacks TXT --def DEF --liberty LIB... --spares TCL
                         --work DIR --prefix NAME --level LEVEL --plan JSON --tcl TCL

cones: the endpoints whose function differs between the routed netlist of
the start and the netlist of the patched RTL, each endpoint's new cone down
to nets that the routed netlist already carries, and for each such leaf
every routed net of the same or the opposite value.

map: picks one net for each leaf by its slack and its distance, maps each
change's cones onto the free spare cell types, picks the spares by cluster
and distance, and writes the plan and the layout script that applies it.
"""

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

from eco_patch import MASK, Netlist, Simulation, block_at, compile_function, liberty_cells, read_text  # noqa: E402

SPARE_NAME = re.compile(r"^spare_(\d\d)_(\w+)$")
SPARE_TYPES = ("NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "INVx2_ASAP7_75t_R", "AOI22x1_ASAP7_75t_R",
               "OAI22x1_ASAP7_75t_R", "XOR2x1_ASAP7_75t_R", "AO222x2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R")
# Costs that the mapper minimizes in place of area: every gate of a cluster
# counts alike, so that a change takes as few cells and clusters as it can
SPARE_COST = {"NAND2x1_ASAP7_75t_R": 1.0, "NOR2x1_ASAP7_75t_R": 1.0, "INVx2_ASAP7_75t_R": 0.6,
              "AOI22x1_ASAP7_75t_R": 1.0, "OAI22x1_ASAP7_75t_R": 1.0, "XOR2x1_ASAP7_75t_R": 1.2,
              "AO222x2_ASAP7_75t_R": 1.2, "BUFx4_ASAP7_75t_R": 5.0}
REVISION_CELL = re.compile(r"^(.*u_revision\.g_bit\[(\d+)\])\.u_(high|low)$")
CANDIDATES = 12
GATES_MOST = 60


class PlanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layout of the start
# ----------------------------------------------------------------------------
def read_components(path):
    """Instance -> (master, x, y, orientation) in DEF units, names unescaped."""
    text = read_text(path)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise PlanError(f"{path} has no COMPONENTS section")
    places = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        master = words[2]
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if match:
            places[name] = (master, int(match.group(1)), int(match.group(2)), match.group(3))
        else:
            places[name] = (master, None, None, None)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    return places, int(units.group(1)) if units else 1000


# ----------------------------------------------------------------------------
# Proofs of matched nets
# ----------------------------------------------------------------------------
# Random patterns only propose a match: a net of a rare event (a compare of
# wide fields) can agree with a wrong net on every pattern. Each proposed
# match is proved by SAT over the two netlists' common sources (ports,
# register and SRAM outputs, paired by name) before the plan takes it.
class Prover:
    def __init__(self, work, hold, number):
        self.work = work
        self.hold = hold
        self.variables = {}
        self.lines = []
        self.memo = {}
        self.count = number

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = f"v{len(self.variables)}"
        return self.variables[key]

    def wire(self, sim, tag, net):
        """Verilog name of a net's function in one netlist"""
        key = (tag, net)
        if key in self.memo:
            return self.memo[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.memo:
                stack.pop()
                continue
            expression, waiting = self.expression(sim, tag, current)
            if waiting:
                stack.extend(waiting)
                continue
            name = f"{tag}{len(self.memo)}"
            self.lines.append(f"  wire {name} = {expression};")
            self.memo[(tag, current)] = name
            stack.pop()
        return self.memo[key]

    def expression(self, sim, tag, net):
        if net is None:
            return "1'b0", []
        if net.startswith("1'b"):
            return net, []
        driver = sim.driver.get(net)
        if driver is None:
            return "1'b0", []
        if driver[0] == "port":
            if net in self.hold:
                return ("1'b1" if self.hold[net] else "1'b0"), []
            return self.variable("port:" + net), []
        if driver[0] == "assign":
            source = driver[1]
            if (tag, source) not in self.memo and not (source is None or source.startswith("1'b")):
                return None, [source]
            return (self.memo.get((tag, source)) or (source if source else "1'b0")), []
        instance, pin = driver
        master, pins = sim.netlist.instances[instance]
        if not sim.combinational(master):
            name = self.variable("state:" + instance + ":" + pin.replace("QN", "Q"))
            return ("~" + name if pin.startswith("QN") else name), []
        cell = sim.cells[master]
        sources = {name: pins.get(name) for name in cell["inputs"]}
        waiting = [source for source in sources.values()
                   if source is not None and not source.startswith("1'b") and (tag, source) not in self.memo]
        if waiting:
            return None, waiting
        values = {name: (self.memo[(tag, source)] if source is not None and not source.startswith("1'b")
                         else (source or "1'b0")) for name, source in sources.items()}
        return "(" + verilog_function(cell["outputs"][pin], values) + ")", []

    def prove(self, claims):
        """claims: (first wire, second expression); True where they are equal"""
        if not claims:
            return []
        path = os.path.join(self.work, f"proof{self.count}.v")
        inputs = sorted(self.variables.values(), key=lambda name: int(name[1:]))
        with open(path, "w") as handle:
            handle.write("module proof (\n")
            handle.write(",\n".join([f"  input {name}" for name in inputs]
                                    + [f"  output y{index}" for index in range(len(claims))]) + "\n);\n")
            handle.write("\n".join(self.lines) + "\n")
            for index, (first, second) in enumerate(claims):
                handle.write(f"  assign y{index} = {first} ^ ({second});\n")
            handle.write("endmodule\n")
        script = f"read_verilog {path}; prep -top proof; " + " ".join(
            f"sat -prove y{index} 0;" for index in range(len(claims)))
        result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True,
                                env=dict(os.environ, TMPDIR="/tmp"))
        verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", result.stdout)
        if result.returncode != 0 or len(verdicts) != len(claims):
            raise PlanError(f"the proof in {path} gave no verdict for each claim")
        return [verdict.startswith("no model") for verdict in verdicts]


# ----------------------------------------------------------------------------
# Structure keys
# ----------------------------------------------------------------------------
# A net's key is its function written over the common sources, with
# buffers passed through and cell sizes ignored, so that a net of a rare
# event, which random patterns leave constant, still finds its routed twin.
def structure_keys(sim, hold):
    keys = {}

    def key_of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in keys:
                stack.pop()
                continue
            if current is None or current.startswith("1'b"):
                keys[current] = current or "1'b0"
                stack.pop()
                continue
            driver = sim.driver.get(current)
            if driver is None:
                keys[current] = "1'b0"
            elif driver[0] == "port":
                keys[current] = (("1'b1" if hold[current] else "1'b0") if current in hold else "p:" + current)
            elif driver[0] == "assign":
                if driver[1] not in keys:
                    stack.append(driver[1])
                    continue
                keys[current] = keys[driver[1]]
            else:
                instance, pin = driver
                master, pins = sim.netlist.instances[instance]
                if not sim.combinational(master):
                    keys[current] = ("~" if pin.startswith("QN") else "") + "s:" + instance + ":" + pin.replace("QN", "Q")
                else:
                    cell = sim.cells[master]
                    sources = [pins.get(name) for name in cell["inputs"]]
                    waiting = [source for source in sources if source not in keys]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    function = cell["outputs"][pin]
                    if len(cell["inputs"]) == 1 and function.replace(" ", "").strip("()") == cell["inputs"][0]:
                        keys[current] = keys[sources[0]]
                    else:
                        text = function + "|" + "|".join(f"{name}={keys[source]}" for name, source
                                                         in zip(cell["inputs"], sources))
                        keys[current] = "h:" + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return keys[net]

    for net in list(sim.driver):
        key_of(net)
    return keys


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
def is_excluded(routed, net):
    if net is None or net.startswith("1'b") or net.startswith("clknet"):
        return True
    driver = routed.driver.get(net)
    if driver is None:
        return True
    if driver[0] in ("assign",):
        return True
    if driver[0] != "port" and (driver[0].startswith("spare_") or driver[0].startswith("clkbuf")):
        return True
    if driver[0] != "port" and routed.netlist.instances[driver[0]][0].startswith("TIE"):
        return True
    return False


def find_cones(routed, new, ignored, prover_for, hold):
    by_value = defaultdict(list)
    for net in sorted(routed.values, key=str):
        if is_excluded(routed, net):
            continue
        by_value[routed.values[net]].append(net)
    routed_keys = structure_keys(routed, hold)
    new_keys = structure_keys(new, hold)
    by_key = defaultdict(list)
    for net in sorted(routed_keys, key=str):
        if net is not None and not is_excluded(routed, net):
            by_key[routed_keys[net]].append(net)

    changed = []
    for key, new_net in sorted(new.endpoints.items(), key=lambda item: str(item[0])):
        if key[0] == "port" and any(re.fullmatch(pattern.replace("*", ".*"), key[1]) for pattern in ignored):
            continue
        if key not in routed.endpoints:
            raise PlanError(f"endpoint {key} of the new netlist is not in the routed one")
        if new.value(new_net) != routed.value(routed.endpoints[key]):
            changed.append(key)
    extra = sorted(str(key) for key in routed.endpoints
                   if key not in new.endpoints and not key[0].startswith("spare_"))
    if extra:
        raise PlanError(f"endpoints of the routed netlist not in the new one: {extra[:10]}")

    leaves, gates, order = {}, {}, []

    def visit(net):
        if net in leaves or net in gates:
            return
        value = new.value(net)
        driver = new.driver.get(net)
        tied = net.startswith("1'b") or (driver is not None and driver[0] not in ("port", "assign")
                                         and new.netlist.instances[driver[0]][0].startswith("TIE"))
        if tied:
            leaves[net] = {"constant": 1 if value else 0, "candidates": []}
            return
        # A net that the patterns leave constant is followed through its gate,
        # since a rare event would otherwise pass for a constant
        same = by_value.get(value, []) if value not in (0, MASK) else []
        opposite = by_value.get(MASK ^ value, []) if value not in (0, MASK) else []
        twins = [name for name in by_key.get(new_keys.get(net), []) if name not in same]
        if same or opposite or twins:
            candidates = [[name, 0] for name in (twins + same)[:CANDIDATES]] \
                + [[name, 1] for name in opposite[:CANDIDATES]]
            prover = prover_for()
            first = prover.wire(new, "a", net)
            claims = [(first, ("~" if inverted else "") + prover.wire(routed, "b", name))
                      for name, inverted in candidates]
            proved = [candidate for candidate, equal in zip(candidates, prover.prove(claims)) if equal]
            if proved:
                leaves[net] = {"constant": None, "candidates": proved,
                               "refuted": len(candidates) - len(proved)}
                return
            print(f"net {net}: none of {len(candidates)} routed nets of its patterns is equal, so its gate is followed", flush=True)
        if len(gates) > GATES_MOST:
            raise PlanError(f"the cones of the change pass {GATES_MOST} gates, more than the spares can hold")
        if driver is None or driver[0] in ("port", "assign") or not new.combinational(new.netlist.instances[driver[0]][0]):
            raise PlanError(f"new net {net} matches no routed net and has no gate to follow ({driver})")
        instance, out_pin = driver
        master, pins = new.netlist.instances[instance]
        inputs = {pin: pins[pin] for pin in new.cells[master]["inputs"]}
        for source in inputs.values():
            visit(source)
        gates[net] = {"instance": instance, "master": master, "output": out_pin, "inputs": inputs}
        order.append(net)

    # An endpoint whose new function is its old net ANDed or ORed with one
    # routed net takes one gate on the old net, in place of its whole cone
    def resubstitute(key):
        old_net = routed.endpoints[key]
        old_value = routed.value(old_net)
        new_value = new.value(new.endpoints[key])
        if is_excluded(routed, old_net) or new_value in (0, MASK):
            return None
        attempts = 0
        for form, master in (("and", "AND2x2_ASAP7_75t_R"), ("or", "OR2x2_ASAP7_75t_R")):
            for value in sorted(by_value, key=lambda item: -len(by_value[item]) - len(by_value.get(MASK ^ item, []))):
                if value in (0, MASK):
                    continue
                joined = old_value & value if form == "and" else old_value | value
                if joined != new_value:
                    continue
                attempts += 1
                if attempts > 4:
                    return None
                candidates = [[net, 0] for net in by_value[value][:CANDIDATES]] \
                    + [[net, 1] for net in by_value.get(MASK ^ value, [])[:CANDIDATES]]
                prover = prover_for()
                first = prover.wire(new, "a", new.endpoints[key])
                old_wire = prover.wire(routed, "b", old_net)
                operator = "&" if form == "and" else "|"
                claims = [(first, f"{old_wire} {operator} {'~' if inverted else ''}{prover.wire(routed, 'b', net)}")
                          for net, inverted in candidates]
                candidates = [candidate for candidate, equal in zip(candidates, prover.prove(claims)) if equal]
                if not candidates:
                    continue
                name = f"resub:{key[0]}/{key[1]}"
                leaves[name + ":old"] = {"constant": None, "candidates": [[old_net, 0]]}
                leaves[name + ":with"] = {"constant": None, "candidates": candidates}
                gates[name] = {"instance": name, "master": master, "output": "Y",
                               "inputs": {"A": name + ":old", "B": name + ":with"}}
                order.append(name)
                return name
        return None

    endpoints = []
    for key in changed:
        net = resubstitute(key)
        if net is None:
            net = new.endpoints[key]
            visit(net)
        endpoints.append({"instance": key[0], "pin": key[1], "old": routed.endpoints[key], "new": net})
    return endpoints, leaves, [dict(gates[net], net=net) for net in order]


def move_revision(netlist, old_text, new_text, prefix):
    """Moves the loads of each revision bit that changes from its old tie
    cell to the other one, in the routed netlist before it is compared."""
    old_value, new_value = int(old_text.split("h")[-1], 16), int(new_text.split("h")[-1], 16)
    cells = defaultdict(dict)
    for name, (master, pins) in netlist.instances.items():
        match = REVISION_CELL.match(name)
        if match:
            cells[int(match.group(2))][match.group(3)] = (name, pins)
    if sorted(cells) != list(range(8)) or any(len(pair) != 2 for pair in cells.values()):
        raise PlanError("the routed netlist has no complete revision byte")
    moves = []
    for bit in range(8):
        if (old_value ^ new_value) >> bit & 1 == 0:
            continue
        source, target = ("low", "high") if new_value >> bit & 1 else ("high", "low")
        source_name, source_pins = cells[bit][source]
        target_name, target_pins = cells[bit][target]
        source_pin, target_pin = ("L", "H") if source == "low" else ("H", "L")
        from_net = source_pins.get(source_pin)
        if from_net is None:
            raise PlanError(f"revision bit {bit} is not on its {source} cell in the routed netlist")
        # The free tie cell's output may stand on a net of its own with no load
        to_net = target_pins.get(target_pin)
        new_net = to_net is None
        if not new_net and any(net == to_net for name, (master, instance_pins) in netlist.instances.items()
                               if name != target_name for net in instance_pins.values()):
            raise PlanError(f"revision bit {bit}: the {target} cell's net {to_net} has a load already")
        to_net = to_net or f"{prefix}_revision_{bit}"
        pins = []
        for name, (master, instance_pins) in netlist.instances.items():
            for pin, net in instance_pins.items():
                if net == from_net and name != source_name:
                    instance_pins[pin] = to_net
                    pins.append(f"{name}/{pin}")
        target_pins[target_pin] = to_net
        moves.append({"bit": bit, "value": new_value >> bit & 1, "from": source_name, "from_pin": source_pin,
                      "from_net": from_net, "to": target_name, "to_pin": target_pin, "to_net": to_net,
                      "to_net_new": new_net,
                      "pins": sorted(pins)})
    return moves


def command_cones(args):
    cells = liberty_cells(args.liberty)
    hold = {}
    for item in args.hold:
        port, value = item.split("=")
        hold[port] = MASK if value == "1" else 0
    routed_netlist = Netlist(args.routed)
    revision = move_revision(routed_netlist, args.revision_from, args.revision_to, args.prefix) \
        if args.revision_from else []
    routed = Simulation(routed_netlist, cells, hold)
    new = Simulation(Netlist(args.new), cells, hold)
    new.cells = cells
    os.makedirs(args.work, exist_ok=True)
    provers = []

    def prover_for():
        provers.append(Prover(args.work, hold, len(provers) + 1))
        return provers[-1]

    endpoints, leaves, gates = find_cones(routed, new, args.ignore, prover_for, hold)
    print(f"{len(provers)} proofs of matched nets")
    groups = [list(range(len(endpoints)))] if endpoints else []
    result = {"routed": args.routed, "new": args.new, "endpoints": endpoints, "leaves": leaves,
              "gates": gates, "changes": groups, "revision": revision}
    for item in revision:
        print(f"revision bit {item['bit']}: {', '.join(item['pins'])} from {item['from']} ({item['from_net']}) "
              f"to {item['to']} ({item['to_net']})")
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"endpoints changed {len(endpoints)}, new gates in their cones {len(gates)}, leaves {len(leaves)}, "
          f"changes {len(groups)}")
    for endpoint in endpoints:
        print(f"endpoint {endpoint['instance']}/{endpoint['pin']}: routed net {endpoint['old']}")
    for net, leaf in sorted(leaves.items()):
        if leaf["constant"] is not None:
            print(f"leaf {net}: constant {leaf['constant']}")
        else:
            print(f"leaf {net}: {len(leaf['candidates'])} routed nets proved equal"
                  + (f" ({leaf['refuted']} of equal patterns refuted)" if leaf.get("refuted") else "") + ", first "
                  + ", ".join(("!" if inverted else "") + name for name, inverted in leaf["candidates"][:4]))
    return 0


# ----------------------------------------------------------------------------
# Truth tables and mapping onto the spare types
# ----------------------------------------------------------------------------
def spare_liberty(paths, out):
    """A run-time Liberty of the spare types alone, for the mapper."""
    header, cells = None, []
    for path in paths:
        text = read_text(path)
        first = re.search(r"^\s*cell\s*\(", text, re.M)
        if first is None:
            continue
        if header is None:
            header = text[:first.start()]
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            if match.group(1) in SPARE_TYPES and match.group(1) not in [name for name, _ in cells]:
                body = block_at(text, match.end() - 1)
                body = re.sub(r"\barea\s*:\s*[0-9.]+\s*;", f"area : {SPARE_COST[match.group(1)]};", body, count=1)
                cells.append((match.group(1), f"  cell ({match.group(1)}) {{{body}}}\n"))
    missing = sorted(set(SPARE_TYPES) - {name for name, _ in cells})
    if header is None or missing:
        raise PlanError(f"no Liberty view of the spare types {missing}")
    with open(out, "w") as handle:
        handle.write(header)
        for _, text in cells:
            handle.write(text)
        handle.write("}\n")


def verilog_function(expression, pins):
    """A Liberty function as a Verilog expression of the given nets."""
    words = []
    for token in re.findall(r"[A-Za-z_]\w*|[!*&+|^()]|[01]", expression):
        if token in ("*", "&"):
            words.append("&")
        elif token in ("+", "|"):
            words.append("|")
        elif token == "!":
            words.append("~")
        elif token in ("^", "(", ")"):
            words.append(token)
        elif token in ("0", "1"):
            words.append("1'b" + token)
        else:
            words.append(pins[token])
    return " ".join(words)


def map_change(cones, change, choice, cells, work, name, liberty):
    """Maps one change's cones onto the spare types; returns the inputs (the
    chosen routed nets), the gates as (master, {pin: net}) with inputs x0..
    and outputs y0.., and the mapper's plain assignments."""
    os.makedirs(work, exist_ok=True)
    source = os.path.join(work, f"{name}.v")
    mapped = os.path.join(work, f"{name}_mapped.v")
    gate_of = {gate["net"]: gate for gate in cones["gates"]}
    endpoints = [cones["endpoints"][index] for index in change]

    inputs, wires, order, seen = [], {}, [], set()

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        leaf = cones["leaves"].get(net)
        if leaf is not None:
            if leaf["constant"] is not None:
                wires[net] = "1'b1" if leaf["constant"] else "1'b0"
                return
            routed_net, inverted = choice[net]
            if routed_net not in inputs:
                inputs.append(routed_net)
            variable = f"x{inputs.index(routed_net)}"
            wires[net] = f"~{variable}" if inverted else variable
            return
        gate = gate_of[net]
        for source_net in gate["inputs"].values():
            visit(source_net)
        wires[net] = f"w{len(order)}"
        order.append(net)

    for endpoint in endpoints:
        visit(endpoint["new"])

    lines = [f"module {name} ("]
    ports = [f"  input  x{index}" for index in range(len(inputs))]
    ports += [f"  output y{index}" for index in range(len(endpoints))]
    lines.append(",\n".join(ports))
    lines.append(");")
    for net in order:
        lines.append(f"  wire {wires[net]};")
    for net in order:
        gate = gate_of[net]
        pins = {pin: wires[source_net] for pin, source_net in gate["inputs"].items()}
        expression = verilog_function(cells[gate["master"]]["outputs"][gate["output"]], pins)
        lines.append(f"  assign {wires[net]} = {expression};")
    for index, endpoint in enumerate(endpoints):
        lines.append(f"  assign y{index} = {wires[endpoint['new']]};")
    lines.append("endmodule")
    with open(source, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    script = (f"read_verilog {source}; synth -top {name} -flatten; abc -liberty {liberty} -script +strash;dch,-f;map,-a; ; "
              f"opt_clean -purge; write_verilog -noattr -noexpr {mapped}; stat -liberty {liberty}")
    log = os.path.join(work, f"{name}_map.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if status.returncode != 0:
        raise PlanError(f"the mapping of {name} failed, see {log}")
    netlist = Netlist(mapped)
    gates = []
    for instance, (master, pins) in sorted(netlist.instances.items()):
        if master not in SPARE_TYPES:
            raise PlanError(f"the mapping of {name} used {master}")
        gates.append({"instance": instance, "master": master, "pins": pins})
    return inputs, gates, dict(netlist.assigns)


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
def free_spares(places, routed_netlist):
    """Free spare cells by cluster: every input on the cluster's tie-low net
    and no output net."""
    clusters = defaultdict(list)
    for name, (master, x, y, orient) in places.items():
        match = SPARE_NAME.match(name)
        if not match or master not in SPARE_TYPES or name not in routed_netlist.instances:
            continue
        cluster = int(match.group(1))
        pins = routed_netlist.instances[name][1]
        tie = f"spare_{cluster:02d}_low"
        inputs_tied = all(net == tie for pin, net in pins.items() if pin != "Y")
        output_free = pins.get("Y") is None
        if inputs_tied and output_free:
            clusters[cluster].append({"name": name, "master": master, "x": x, "y": y})
    return clusters


def high_layer_nets(path, top_layer):
    """Nets of the start whose wires reach above the ECO's top layer"""
    text = read_text(path)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise PlanError(f"{path} has no NETS section")
    limit = int(top_layer[1:])
    high = set()
    for entry in re.finditer(r"^ *- (\S+) (.*?);\n", section.group(1), re.S | re.M):
        layers = {int(layer) for layer in re.findall(r"(?:ROUTED|NEW) M(\d+)", entry.group(2))}
        if layers and max(layers) > limit:
            high.add(entry.group(1).replace("\\", ""))
    return high


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def command_map(args):
    with open(args.cones) as handle:
        cones = json.load(handle)
    cells = liberty_cells(args.liberty)
    places, dbu = read_components(args.def_file)
    routed_netlist = Netlist(cones["routed"])

    # Slack of each candidate net at its driver: setup at SS, hold at FF, ps
    slacks = {}
    with open(args.slacks) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6:
                raise PlanError(f"{args.slacks}: unreadable line '{line.strip()}'")
            slacks[words[0]] = {"setup": float(words[1]), "hold": float(words[2]), "loads": int(words[3]),
                                "x": float(words[4]), "y": float(words[5])}

    def place_of(instance):
        if instance == "port" or instance not in places or places[instance][1] is None:
            return None
        return (places[instance][1], places[instance][2])

    clusters = free_spares(places, routed_netlist)
    high = high_layer_nets(args.def_file, args.top_layer)
    liberty = os.path.join(args.work, "spares.lib")
    os.makedirs(args.work, exist_ok=True)
    spare_liberty(args.liberty, liberty)

    plan = {"level": args.level, "eco": args.prefix, "start_def": args.def_file, "changes": [],
            "spares_used": [], "cut": [], "joined": [], "moved": [], "new_nets": [], "unloaded": [],
            "tapped": []}
    log = []
    used = set()
    net_count = [0]

    def fresh_net():
        net_count[0] += 1
        name = f"{args.prefix}_{'top' if args.level == 'tpe_top' else 'slice'}_n{net_count[0]}"
        plan["new_nets"].append(name)
        return name

    for change_index, change in enumerate(cones["changes"], start=1):
        endpoints = [cones["endpoints"][index] for index in change]
        anchors = [place_of(endpoint["instance"]) for endpoint in endpoints]
        anchors = [anchor for anchor in anchors if anchor]
        centre = (sum(a[0] for a in anchors) / len(anchors), sum(a[1] for a in anchors) / len(anchors))

        # One net for each leaf: the most setup slack once the wire from its
        # driver to the endpoints is paid for at 1 ps a um, with a floor of
        # 150 ps of its own slack so that a tap cannot load a critical path.
        # A net with wires above the ECO's layers is routed again whole on
        # them, which would change a held layer, so it is the last choice.
        choice = {}
        leaf_nets = set()
        for endpoint in endpoints:
            stack = [endpoint["new"]]
            gate_of = {gate["net"]: gate for gate in cones["gates"]}
            while stack:
                net = stack.pop()
                if net in cones["leaves"]:
                    leaf_nets.add(net)
                else:
                    stack.extend(gate_of[net]["inputs"].values())
        for net in sorted(leaf_nets):
            leaf = cones["leaves"][net]
            if leaf["constant"] is not None:
                continue
            best, best_score = None, -math.inf
            for routed_net, inverted in leaf["candidates"]:
                figures = slacks.get(routed_net)
                if figures is None:
                    raise PlanError(f"no slack for candidate net {routed_net}")
                wire = distance((figures["x"] * dbu, figures["y"] * dbu), centre) / dbu
                score = min(figures["setup"], 400.0) - wire - (1000.0 if figures["setup"] < 150.0 else 0.0) \
                    - (2000.0 if routed_net in high else 0.0)
                if score > best_score:
                    best, best_score = (routed_net, inverted), score
            choice[net] = best
            figures = slacks[best[0]]
            log.append(f"change {change_index}: leaf {net} taps {'!' if best[1] else ''}{best[0]} "
                       f"(setup {figures['setup']:.1f} ps, hold {figures['hold']:.1f} ps, {figures['loads']} loads, "
                       f"driver at {figures['x']:.2f} {figures['y']:.2f}"
                       + (f", wired above {args.top_layer}" if best[0] in high else "")
                       + f"; {len(leaf['candidates'])} candidates)")

        routed_nets, gates, assigns = map_change(cones, change, choice, cells, args.work,
                                                 f"change{change_index}", liberty)
        counts = defaultdict(int)
        for gate in gates:
            counts[gate["master"]] += 1
        log.append(f"change {change_index}: {len(gates)} spare gates "
                   + ", ".join(f"{count} {master.split('_')[0]}" for master, count in sorted(counts.items())))

        # Spares in signal order: each gate takes the free spare of its type
        # nearest to the drivers of its inputs, and the last gates lean
        # towards the endpoints
        driver_place = {f"x{index}": (slacks[net]["x"] * dbu, slacks[net]["y"] * dbu)
                        for index, net in enumerate(routed_nets)}
        output_nets = {f"y{index}" for index in range(len(endpoints))}
        pending = list(gates)
        assignment = {}
        while pending:
            ready = [gate for gate in pending
                     if all(net in driver_place or net.startswith("1'b")
                            for pin, net in gate["pins"].items() if pin != "Y")]
            if not ready:
                raise PlanError(f"change {change_index}: the mapped gates form a loop")
            for gate in ready:
                points = [driver_place[net] for pin, net in gate["pins"].items()
                          if pin != "Y" and net in driver_place]
                if gate["pins"].get("Y") in output_nets:
                    points.append(centre)
                anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                free = [(distance((spare["x"], spare["y"]), anchor), cluster, spare)
                        for cluster in clusters for spare in clusters[cluster]
                        if spare["master"] == gate["master"] and spare["name"] not in used]
                if not free:
                    raise PlanError(f"change {change_index}: no free {gate['master']} left")
                _, cluster, spare = min(free, key=lambda item: (item[0], item[2]["name"]))
                assignment[gate["instance"]] = (cluster, spare)
                used.add(spare["name"])
                driver_place[gate["pins"]["Y"]] = (spare["x"], spare["y"])
                pending.remove(gate)

        # Nets of the mapped gates: inputs x_i are the chosen routed nets,
        # outputs y_j drive the endpoints, inner nets are new
        mapped_net = {f"x{index}": net for index, net in enumerate(routed_nets)}
        for output in range(len(endpoints)):
            mapped_net[f"y{output}"] = None
        for gate in gates:
            for pin, net in gate["pins"].items():
                if net in mapped_net or net.startswith("1'b"):
                    continue
                mapped_net[net] = None
        for net in list(mapped_net):
            if mapped_net[net] is None:
                mapped_net[net] = fresh_net()
        for left, right in assigns.items():
            if left.startswith("y") and right in mapped_net:
                raise PlanError(f"change {change_index}: output {left} is a plain copy of {right}")

        spare_pins = []
        for gate in gates:
            cluster, spare = assignment[gate["instance"]]
            tie = f"spare_{cluster:02d}_low"
            inputs, output = {}, None
            for pin, net in sorted(gate["pins"].items()):
                target = mapped_net.get(net)
                if pin == "Y":
                    output = {"pin": "Y", "net": target}
                    continue
                if net.startswith("1'b"):
                    if net.endswith("0"):
                        inputs[pin] = tie
                        continue
                    raise PlanError(f"change {change_index}: a spare input is tied high")
                inputs[pin] = target
                plan["cut"].append({"pin": f"{spare['name']}/{pin}", "net": tie})
                plan["joined"].append({"pin": f"{spare['name']}/{pin}", "net": target})
                spare_pins.append((spare["name"], pin, target))
            plan["spares_used"].append({"name": spare["name"], "cell": spare["master"], "cluster": cluster,
                                        "x_um": spare["x"] / dbu, "y_um": spare["y"] / dbu,
                                        "change": str(change_index), "inputs": inputs, "output": output})
            log.append(f"change {change_index}: {spare['name']} ({spare['master']}) at "
                       f"{spare['x'] / dbu:.3f} {spare['y'] / dbu:.3f}, "
                       + " ".join(f"{pin}={net}" for pin, net in sorted(inputs.items()))
                       + f" -> {output['net']}")

        for output, endpoint in enumerate(endpoints):
            new_net = mapped_net[f"y{output}"]
            plan["moved"].append({"pin": f"{endpoint['instance']}/{endpoint['pin']}", "from": endpoint["old"],
                                  "to": new_net, "change": str(change_index)})
        for net in routed_nets:
            plan["tapped"].append({"net": net, "change": str(change_index), "setup_ps": slacks[net]["setup"],
                                   "hold_ps": slacks[net]["hold"]})
        plan["changes"].append({"index": change_index,
                                "endpoints": [f"{e['instance']}/{e['pin']}" for e in endpoints],
                                "inputs": routed_nets, "gates": dict(counts)})

    # Drivers that lose their last load stay in place with the output open
    moved_pins = {item["pin"] for item in plan["moved"]}
    loads = defaultdict(list)
    driver = {}
    for instance, (master, pins) in routed_netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            if net is None:
                continue
            if pin in cell["outputs"]:
                driver[net] = (instance, pin, master)
            else:
                loads[net].append(f"{instance}/{pin}")
    tapped = {item["net"] for item in plan["tapped"]}
    for item in plan["moved"]:
        remaining = [pin for pin in loads[item["from"]] if pin not in moved_pins]
        if remaining or item["from"] in tapped or item["from"] in routed_netlist.ports:
            continue
        instance, pin, master = driver[item["from"]]
        plan["unloaded"].append({"name": instance, "cell": master, "pin": pin, "net": item["from"],
                                 "reason": f"its only load, {item['pin']}, moved to {item['to']}"})
    plan["high_layer_nets"] = sorted({item["net"] for item in plan["tapped"]} & high
                                     | {item["from"] for item in plan["moved"]} & high)

    # Revision bits that the patched netlist takes from the other tie cell,
    # whose old tie cell is left with its output open
    if cones["revision"]:
        plan["revision"] = cones["revision"]
        for item in cones["revision"]:
            master = places[item["from"]][0]
            plan["unloaded"].append({"name": item["from"], "cell": master, "pin": item["from_pin"],
                                     "net": item["from_net"],
                                     "reason": f"revision bit {item['bit']} moved to {item['to']}"})

    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    write_tcl(plan, args.tcl)
    with open(os.path.join(args.work, "plan.log"), "w") as handle:
        handle.write("\n".join(log) + "\n")
    print("\n".join(log))
    for item in plan["moved"]:
        print(f"change {item['change']}: {item['pin']} moves from {item['from']} to {item['to']}")
    for item in plan["unloaded"]:
        print(f"unloaded: {item['name']} ({item['cell']}), {item['reason']}")
    return 0


def tcl_name(name):
    return "{" + name + "}"


def write_tcl(plan, path):
    lines = ["# Generated by eco/spare_plan.py from the plan beside this file", ""]
    lines.append("# New nets")
    for net in plan["new_nets"]:
        lines.append(f"spare_eco_net {tcl_name(net)}")
    lines.append("")
    lines.append("# Spare inputs off their tie nets, onto the patch")
    for item in plan["joined"]:
        instance, pin = item["pin"].rsplit("/", 1)
        lines.append(f"spare_eco_connect {tcl_name(instance)} {pin} {tcl_name(item['net'])}")
    lines.append("")
    lines.append("# Spare outputs")
    for spare in plan["spares_used"]:
        lines.append(f"spare_eco_connect {tcl_name(spare['name'])} {spare['output']['pin']} {tcl_name(spare['output']['net'])}")
    lines.append("")
    lines.append("# Endpoints onto the spares")
    for item in plan["moved"]:
        instance, pin = item["pin"].rsplit("/", 1)
        lines.append(f"spare_eco_connect {tcl_name(instance)} {pin} {tcl_name(item['to'])}")
    if "revision" in plan:
        lines.append("")
        lines.append("# Revision bits onto their other tie cell")
        for item in plan["revision"]:
            if item["to_net_new"]:
                lines.append(f"spare_eco_net {tcl_name(item['to_net'])}")
                lines.append(f"spare_eco_connect {tcl_name(item['to'])} {item['to_pin']} {tcl_name(item['to_net'])}")
            for pin in item["pins"]:
                instance, name = pin.rsplit("/", 1)
                lines.append(f"spare_eco_connect {tcl_name(instance)} {name} {tcl_name(item['to_net'])}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    lists = ["# Generated by eco/spare_plan.py: the plan's nets and pins for the timing sessions", ""]
    lists.append("set spare_eco_tapped {" + " ".join(tcl_name(item["net"]) for item in plan["tapped"]) + "}")
    lists.append("set spare_eco_endpoints {" + " ".join(tcl_name(item["pin"]) for item in plan["moved"]) + "}")
    lists.append("set spare_eco_outputs {" + " ".join(
        tcl_name(spare["name"] + "/" + spare["output"]["pin"]) for spare in plan["spares_used"]) + "}")
    with open(re.sub(r"\.tcl$", "", path) + "_lists.tcl", "w") as handle:
        handle.write("\n".join(lists) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    cones = commands.add_parser("cones")
    cones.add_argument("--routed", required=True)
    cones.add_argument("--new", required=True)
    cones.add_argument("--liberty", nargs="+", required=True)
    cones.add_argument("--hold", nargs="*", default=[])
    cones.add_argument("--ignore", nargs="*", default=[])
    cones.add_argument("--revision-from", default="")
    cones.add_argument("--revision-to", default="")
    cones.add_argument("--prefix", default="eco")
    cones.add_argument("--work", required=True)
    cones.add_argument("--out", required=True)
    mapping = commands.add_parser("map")
    mapping.add_argument("--cones", required=True)
    mapping.add_argument("--slacks", required=True)
    mapping.add_argument("--def", dest="def_file", required=True)
    mapping.add_argument("--liberty", nargs="+", required=True)
    mapping.add_argument("--work", required=True)
    mapping.add_argument("--prefix", required=True)
    mapping.add_argument("--level", required=True)
    mapping.add_argument("--top-layer", default="M4")
    mapping.add_argument("--plan", required=True)
    mapping.add_argument("--tcl", required=True)
    args = parser.parse_args()
    try:
        return command_cones(args) if args.command == "cones" else command_map(args)
    except PlanError as error:
        print(f"spare_plan.py: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
