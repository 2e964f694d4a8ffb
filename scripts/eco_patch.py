#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch from a new netlist onto a routed one
# ============================================================================
"""Find the logic of a resynthesized netlist that the routed netlist lacks.

Both netlists are simulated on the same random values of their sources
(ports, register outputs and macro outputs, matched by name), one bit a
pattern. An endpoint (register input, macro input or output port) whose new
function differs is patched: its new cone is copied from the new netlist
until it reaches a net that the routed netlist already carries, exactly or
inverted. The plan and the layout tool's script that applies it are written
for the ECO stage, which proves nothing itself: equivalence is checked on
the result.
"""

import argparse
import fnmatch
import gzip
import json
import random
import re
import sys
from collections import defaultdict

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(paths):
    """Return {cell: {"inputs", "outputs": {pin: function}, "input_buses", "output_buses", "state"}}."""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            state = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            cell = {"inputs": [], "outputs": {}, "input_buses": set(), "output_buses": set(), "state": state}
            for group in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                group_body = block_at(body, group.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", group_body)
                direction = direction.group(1) if direction else None
                pin = group.group(2)
                if group.group(1) == "bus":
                    cell["state"] = True
                    if direction == "output":
                        cell["output_buses"].add(pin)
                    elif direction == "input":
                        cell["input_buses"].add(pin)
                    continue
                if "[" in pin:
                    continue
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group_body)
                if direction == "output":
                    cell["outputs"][pin] = function.group(1) if function else None
                elif direction == "input":
                    cell["inputs"].append(pin)
            cells[name] = cell
    return cells


def is_output(cell, pin):
    return pin in cell["outputs"] or pin.split("[")[0] in cell["output_buses"]


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty group")


def compile_function(expression):
    """Liberty expression to a Python function of a pin dictionary."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()]|[01]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() in ("*", "&") or (peek() is not None and (peek() == "!" or peek() == "(" or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"bad Liberty function {expression}")
            return node
        if token in ("1", "VDD"):
            return ("const", 1)
        if token in ("0", "VSS"):
            return ("const", 0)
        return ("pin", token)

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f"bad Liberty function {expression}")

    def evaluate(node, pins):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "const":
            return MASK if node[1] else 0
        if kind == "not":
            return MASK ^ evaluate(node[1], pins)
        left = evaluate(node[1], pins)
        right = evaluate(node[2], pins)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return lambda pins: evaluate(tree, pins)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Netlist:
    """A flat structural netlist: ports, and instances with their pin nets."""

    def __init__(self, path):
        self.path = path
        self.ports = {}          # bit name -> direction
        self.port_order = []
        self.instances = {}      # name -> (master, {pin bit: net})
        self.assigns = []        # (left net, right net)
        self.parse(strip_comments(open(path).read()))

    def parse(self, text):
        tokens = [name[1:] if name.startswith("\\") else name for name in TOKEN.findall(text)]
        index = tokens.index("module")
        index = tokens.index(";", index) + 1
        widths = {}
        while tokens[index] != "endmodule":
            word = tokens[index]
            if word in ("input", "output", "inout", "wire"):
                index, names, width = self.declaration(tokens, index + 1)
                for name in names:
                    widths[name] = width
                    if word != "wire":
                        bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[0], width[1] - 1, -1)] \
                            if width[0] >= width[1] else [f"{name}[{bit}]" for bit in range(width[0], width[1] + 1)]
                        for bit in bits:
                            self.ports[bit] = word
                            self.port_order.append(bit)
            elif word == "assign":
                end = tokens.index(";", index)
                equal = tokens.index("=", index)
                left = self.expression(tokens[index + 1:equal], widths)
                right = self.expression(tokens[equal + 1:end], widths)
                self.assigns.extend(zip(left, right))
                index = end + 1
            else:
                index = self.instance(tokens, index, widths)
        self.widths = widths

    @staticmethod
    def declaration(tokens, index):
        width = None
        if tokens[index] == "[":
            width = (int(tokens[index + 1]), int(tokens[index + 3]))
            index += 5
        names = []
        while tokens[index] != ";":
            if tokens[index] != ",":
                names.append(tokens[index])
            index += 1
        return index + 1, names, width

    def instance(self, tokens, index, widths):
        master, name = tokens[index], tokens[index + 1]
        if tokens[index + 2] != "(":
            raise ValueError(f"{self.path}: unexpected '{' '.join(tokens[index:index + 4])}'")
        index += 3
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise ValueError(f"{self.path}: bad connection in {name}")
            pin = tokens[index + 1]
            depth, start = 0, index + 2
            end = start
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            nets = self.expression(tokens[start + 1:end], widths)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            index = end + 1
        if tokens[index + 1] != ";":
            raise ValueError(f"{self.path}: missing ';' after {name}")
        self.instances[name] = (master, pins)
        return index + 2

    @staticmethod
    def expression(tokens, widths):
        """Net bits of a connection, most significant first; None for an open pin."""
        if not tokens:
            return [None]
        if tokens[0] == "{":
            nets, part = [], []
            for token in tokens[1:-1]:
                if token == ",":
                    nets.extend(Netlist.expression(part, widths))
                    part = []
                else:
                    part.append(token)
            nets.extend(Netlist.expression(part, widths))
            return nets
        if re.match(r"\d+'", tokens[0]):
            size, value = tokens[0].split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]
        name = tokens[0]
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 1 and widths.get(name):
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if len(tokens) == 1:
            return [name]
        raise ValueError(f"unsupported connection {' '.join(tokens)}")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def source_value(key):
    """Random values: a quarter of the patterns even, the rest biased to 0 or 1,
    so that wide compares and rare states also come out true."""
    generator = random.Random(key)
    quarter = PATTERNS // 4

    def bits(count, ones):
        value = generator.getrandbits(quarter)
        for _ in range(count):
            value = value | generator.getrandbits(quarter) if ones else value & generator.getrandbits(quarter)
        return value

    return (bits(0, True) | bits(2, True) << quarter | bits(2, False) << 2 * quarter
            | bits(4, (generator.random() < 0.5)) << 3 * quarter)


class Simulation:
    """Values of every net of one netlist, with its drivers and endpoints."""

    def __init__(self, netlist, cells, hold):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}       # net -> (instance, pin) or ("port", name)
        self.loads = defaultdict(list)
        self.endpoints = {}    # key -> net
        self.values = {}
        self.functions = {}
        unknown = set()
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                if any(net is not None for net in pins.values()):
                    unknown.add(master)
                continue
            for pin, net in pins.items():
                if net is None:
                    continue
                if is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if unknown:
            raise SystemExit(f"{netlist.path}: no Liberty view for {sorted(unknown)}")
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
        self.hold = hold
        self.evaluate()
        self.collect_endpoints()

    def combinational(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return False
        return not cell["state"] and all(function is not None for function in cell["outputs"].values())

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current is None:
                self.values[current] = 0
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            if driver[0] == "port":
                self.values[current] = self.hold.get(current, source_value("port:" + current))
                stack.pop()
                continue
            if driver[0] == "assign":
                if driver[1] in self.values:
                    self.values[current] = self.values[driver[1]]
                    stack.pop()
                else:
                    stack.append(driver[1])
                continue
            instance, pin = driver
            master, pins = self.netlist.instances[instance]
            if not self.combinational(master):
                state = source_value("state:" + instance + ":" + pin.replace("QN", "Q"))
                self.values[current] = MASK ^ state if pin.startswith("QN") else state
                stack.pop()
                continue
            cell = self.cells[master]
            missing = [pins.get(name) for name in cell["inputs"] if pins.get(name) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                function = compile_function(cell["outputs"][pin])
                self.functions[(master, pin)] = function
            self.values[current] = function({name: self.values[pins.get(name)] for name in cell["inputs"]})
            stack.pop()
        return self.values[net]

    def evaluate(self):
        for net in list(self.driver):
            self.value(net)
        for net in list(self.loads):
            self.value(net)

    def collect_endpoints(self):
        for name, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None or self.combinational(master):
                continue
            for pin, net in pins.items():
                if is_output(cell, pin) or pin in ("CLK", "clk", "SE", "SI"):
                    continue
                self.endpoints[(name, pin)] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                self.endpoints[("port", port)] = port


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def plan_patch(routed, new, cells, prefix, inverter, tie_high, tie_low, ignored):
    by_value = {}
    for net in sorted(routed.values, key=lambda net: (net is None, str(net))):
        if net is None or net.startswith("1'b"):
            continue
        driver = routed.driver.get(net)
        if driver is None or net.startswith("clknet") or driver[0].startswith("clkbuf"):
            continue
        by_value.setdefault(routed.values[net], net)

    changed = []
    for key, new_net in sorted(new.endpoints.items(), key=lambda item: str(item[0])):
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in ignored):
            continue
        if key not in routed.endpoints:
            raise SystemExit(f"endpoint {key} of the new netlist is not in the routed one")
        if new.value(new_net) != routed.value(routed.endpoints[key]):
            changed.append(key)
    for key in changed:
        print("endpoint differs:", " ".join(key))
    missing = sorted(str(key) for key in routed.endpoints if key not in new.endpoints)
    if missing:
        raise SystemExit(f"endpoints of the routed netlist not in the new one: {missing[:10]}")

    added, nets, mapping = [], [], {}
    counter = [0]

    def fresh_net():
        counter[0] += 1
        name = f"{prefix}_net{counter[0]}"
        nets.append(name)
        return name

    def fresh_instance(master, pins):
        name = f"{prefix}_cell{len(added) + 1}"
        added.append({"name": name, "master": master, "pins": pins})
        return name

    def resolve(net):
        if net in mapping:
            return mapping[net]
        value = new.value(net)
        if value in by_value:
            mapping[net] = by_value[value]
            return mapping[net]
        if value == 0 or value == MASK:
            output = fresh_net()
            fresh_instance(tie_high if value else tie_low, {"H" if value else "L": output})
            mapping[net] = output
            return output
        if (MASK ^ value) in by_value:
            output = fresh_net()
            fresh_instance(inverter, {"A": by_value[MASK ^ value], "Y": output})
            mapping[net] = output
            return output
        driver = new.driver.get(net)
        if driver is None or driver[0] in ("port", "assign") or not new.combinational(new.netlist.instances[driver[0]][0]):
            raise SystemExit(f"new net {net} has no match and no combinational driver ({driver})")
        instance, out_pin = driver
        master, pins = new.netlist.instances[instance]
        output = fresh_net()
        mapping[net] = output
        connections = {}
        for pin in cells[master]["inputs"]:
            connections[pin] = resolve(pins[pin])
        connections[out_pin] = output
        fresh_instance(master, connections)
        return output

    reconnect = []
    for key in changed:
        target = resolve(new.endpoints[key])
        reconnect.append({"instance": key[0], "pin": key[1], "old": routed.endpoints[key], "new": target})

    # Cells of the routed netlist left driving nothing
    loads = {net: list(sinks) for net, sinks in routed.loads.items()}
    for item in reconnect:
        if item["instance"] == "port":
            raise SystemExit("a changed output port is not supported by this ECO")
        loads[item["old"]] = [sink for sink in loads.get(item["old"], [])
                              if sink != (item["instance"], item["pin"])]
    for cell in added:
        for pin, net in cell["pins"].items():
            if pin in cells[cell["master"]]["inputs"]:
                loads.setdefault(net, []).append((cell["name"], pin))
    removed = []
    queue = [item["old"] for item in reconnect]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in routed.netlist.ports:
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] in ("port", "assign"):
            continue
        instance = driver[0]
        master, pins = routed.netlist.instances[instance]
        if not routed.combinational(master) or instance in removed:
            continue
        outputs = [pins[pin] for pin in cells[master]["outputs"] if pins.get(pin)]
        if any(loads.get(output) for output in outputs):
            continue
        removed.append(instance)
        for pin in cells[master]["inputs"]:
            source = pins.get(pin)
            if source is None:
                continue
            loads[source] = [sink for sink in loads.get(source, []) if sink[0] != instance]
            queue.append(source)

    touched = set(item["old"] for item in reconnect) | set(item["new"] for item in reconnect)
    for cell in added:
        touched.update(cell["pins"].values())
    for instance in removed:
        touched.update(net for net in routed.netlist.instances[instance][1].values() if net)
    touched = sorted(net for net in touched if net and not net.startswith("1'b"))
    return {"changed": [list(key) for key in changed], "reconnect": reconnect, "added": added,
            "new_nets": nets, "removed": sorted(removed), "touched_nets": touched}


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def tcl_name(name):
    return "{" + name + "}"


def write_tcl(plan, path):
    lines = ["# Generated by scripts/eco_patch.py from the patch plan beside this file", ""]
    lines.append("set block [ord::get_db_block]")
    lines.append("set db    [ord::get_db]")
    lines.append("")
    lines.append("# New nets")
    for net in plan["new_nets"]:
        lines.append(f"eco_net {tcl_name(net)}")
    lines.append("")
    lines.append("# New cells")
    for cell in plan["added"]:
        lines.append(f"eco_cell {tcl_name(cell['name'])} {cell['master']}")
        for pin, net in sorted(cell["pins"].items()):
            lines.append(f"eco_connect {tcl_name(cell['name'])} {pin} {tcl_name(net)}")
    lines.append("")
    lines.append("# Endpoints onto their new cones")
    for item in plan["reconnect"]:
        lines.append(f"eco_connect {tcl_name(item['instance'])} {item['pin']} {tcl_name(item['new'])}")
    lines.append("")
    lines.append("# Cells left driving nothing")
    for instance in plan["removed"]:
        lines.append(f"eco_remove {tcl_name(instance)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="prefix of the names of new cells and nets")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that scan rewired")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_R")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_R")
    parser.add_argument("--plan", required=True, help="plan, as JSON")
    parser.add_argument("--tcl", required=True, help="layout tool script that applies the plan")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    hold = {}
    for item in args.hold:
        port, value = item.split("=")
        hold[port] = MASK if value == "1" else 0
    routed = Simulation(Netlist(args.routed), cells, hold)
    new = Simulation(Netlist(args.new), cells, hold)
    plan = plan_patch(routed, new, cells, args.prefix, args.inverter, args.tie_high, args.tie_low, args.ignore)
    plan["routed"] = args.routed
    plan["new"] = args.new
    plan["patterns"] = PATTERNS
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    write_tcl(plan, args.tcl)
    print(f"endpoints changed {len(plan['changed'])}, cells added {len(plan['added'])}, "
          f"cells removed {len(plan['removed'])}, nets touched {len(plan['touched_nets'])}")
    for key in plan["changed"]:
        print("changed", " ".join(key))
    for cell in plan["added"]:
        print("add", cell["name"], cell["master"], " ".join(f"{pin}={net}" for pin, net in sorted(cell["pins"].items())))
    for instance in plan["removed"]:
        print("remove", instance)
    return 0


if __name__ == "__main__":
    sys.exit(main())
