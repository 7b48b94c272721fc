#!/usr/bin/env python3
"""Functional ECO plan from two synthesized netlists of one flat module.

Every net of both netlists gets a structural key: the cell that drives it, its output
pin and the keys of its inputs, down to registers, latches, clock gates, macros, ports
and ties, which are matched by instance or port name. A net of the new netlist whose key
the old netlist also has is taken from the layout as it stands. The rest is new logic,
which is copied in, and every register, macro or port pin whose net changed is moved to
it. Old gates that no pin reads any more are listed as dead.
"""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

LEAF_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram)")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = unescape(name.strip())
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    cells = {}
    body = text[header.end():]
    for master, name, pins in re.findall(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("wire", "input", "output", "inout", "endmodule", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [unescape(bit.strip()) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = unescape(net)
        cells[unescape(name)] = (master, connections)
    return header.group(1), ports, cells


class Netlist:
    def __init__(self, path, directions):
        self.top, self.ports, self.cells = read_netlist(path)
        self.driver = {}
        self.readers = defaultdict(list)
        unknown = set()
        for name, (master, connections) in self.cells.items():
            pins = directions.get(master)
            if pins is None:
                unknown.add(master)
                continue
            for pin, net in connections.items():
                if pins.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))
        if unknown:
            sys.exit(f"eco_diff: no LEF for {sorted(unknown)}")
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("", port)
        self.directions = directions

    def is_leaf(self, cell):
        return bool(LEAF_MASTER.match(self.cells[cell][0]))

    def inputs(self, cell):
        master, connections = self.cells[cell]
        pins = self.directions[master]
        return sorted((pin, net) for pin, net in connections.items() if pins.get(pin) != "OUTPUT")


def read_functions(lib_files):
    """Output pin functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = pin = None
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, cell + "/" + pin, "eval")
    return functions


def signatures(netlist, functions, leaf_values):
    """Values of every driven net over the shared random patterns of the leaves."""
    values = {}
    mask = leaf_values["mask"]

    def leaf(key):
        if key not in leaf_values:
            leaf_values[key] = leaf_values["draw"]()
        return leaf_values[key]

    order = []
    state = {}
    for start in list(netlist.driver):
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                state[net] = 2
                continue
            if state.get(net):
                continue
            state[net] = 1
            stack.append((net, True))
            source = netlist.driver.get(net)
            if source and source[0] and not netlist.is_leaf(source[0]):
                for _, input_net in netlist.inputs(source[0]):
                    if not state.get(input_net) and input_net in netlist.driver:
                        stack.append((input_net, False))
    for net in order:
        cell, pin = netlist.driver[net]
        if cell == "":
            values[net] = leaf(("port", pin))
        elif netlist.is_leaf(cell):
            values[net] = leaf(("leaf", cell, pin))
        else:
            master, connections = netlist.cells[cell]
            function = functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"eco_diff: no function for {master}/{pin}")
            inputs = {p: values.get(n, 0) for p, n in netlist.inputs(cell)}
            values[net] = eval(function, {}, inputs) & mask
    return values


def sinks(netlist):
    """Pins whose nets decide the function: inputs of leaf cells and output ports."""
    result = {}
    for name, (master, connections) in netlist.cells.items():
        if netlist.is_leaf(name):
            for pin, net in netlist.inputs(name):
                result[(name, pin)] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            result[("", port)] = port
    return result


def pattern_source(seed):
    """Leaf values: blocks of uniform and of biased bits, so that wide compares also match."""
    generator = random.Random(seed)
    block = 1024
    plans = [("or", 1), ("and", 2), ("or", 2), ("and", 4), ("or", 4), ("and", 6), ("or", 6), ("and", 8), ("or", 8)]
    width = block * len(plans)

    def draw():
        value = 0
        for index, (kind, count) in enumerate(plans):
            word = generator.getrandbits(block)
            for _ in range(count - 1):
                other = generator.getrandbits(block)
                word = word & other if kind == "and" else word | other
            value |= word << (index * block)
        return value

    return {"mask": (1 << width) - 1, "draw": draw}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--old", required=True, help="synthesized netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--plan", required=True, help="JSON plan for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.lib)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    leaves = pattern_source(args.seed)
    old_values = signatures(old, functions, leaves)
    new_values = signatures(new, functions, leaves)
    mask = leaves["mask"]

    # old nets by value; a constant value matches nothing, since rare events look constant
    old_by_value = defaultdict(list)
    for net, value in sorted(old_values.items()):
        if value not in (0, mask):
            old_by_value[value].append(net)

    def matched(net):
        value = new_values.get(net)
        return value is not None and value in old_by_value

    # a net whose complement the layout has costs one inverter, not its cone
    def inverted(net):
        value = new_values.get(net)
        return value is not None and value not in (0, mask) and (~value & mask) in old_by_value

    old_sinks = sinks(old)
    new_sinks = sinks(new)
    added_leaves = sorted({cell for cell, _ in new_sinks if cell and cell not in old.cells})
    removed_leaves = sorted({cell for cell, _ in old_sinks if cell and cell not in new.cells})

    changed = []
    for (cell, pin), net in sorted(new_sinks.items()):
        if cell and cell not in old.cells:
            continue
        old_net = old_sinks.get((cell, pin))
        if old_net is None or old_values.get(old_net, 0) != new_values.get(net, 0):
            changed.append((cell, pin, net))

    # new gates: the unmatched fan-in of the changed pins
    new_gates = []
    seen = set()
    stack = [net for _, _, net in changed]
    while stack:
        net = stack.pop()
        if matched(net) or inverted(net) or net not in new.driver:
            continue
        cell, pin = new.driver[net]
        if cell == "" or new.is_leaf(cell):
            if (cell == "" and ("", pin) not in [("", p) for p in old.ports]) or (cell and cell not in old.cells):
                sys.exit(f"eco_diff: {net} comes from a port or register that the layout lacks")
            continue
        if cell in seen:
            continue
        seen.add(cell)
        new_gates.append(cell)
        for _, input_net in new.inputs(cell):
            stack.append(input_net)

    inverters = {}

    def layout_net(net):
        if matched(net):
            candidates = old_by_value[new_values[net]][:8]
            return {"net": candidates, "driver": [list(old.driver[n]) for n in candidates]}
        if inverted(net):
            name = "eco_net_" + re.sub(r"\W", "", net)
            if net not in inverters:
                candidates = old_by_value[~new_values[net] & mask][:8]
                inverters[net] = {
                    "name": "eco_inv_" + re.sub(r"\W", "", net),
                    "master": "INVx1_ASAP7_75t_R",
                    "pins": {"A": {"net": candidates, "driver": [list(old.driver[n]) for n in candidates]},
                             "Y": {"new": name}},
                }
            return {"new": name}
        cell, pin = new.driver[net]
        if cell == "":
            return {"net": [pin], "driver": [["", pin]]}
        if new.is_leaf(cell):
            old_net = old.cells[cell][1][pin]
            return {"net": [old_net], "driver": [[cell, pin]]}
        return {"new": "eco_net_" + re.sub(r"\W", "", net)}

    masters = defaultdict(int)
    gates = []
    for cell in sorted(new_gates):
        master, connections = new.cells[cell]
        gates.append({
            "name": "eco_" + re.sub(r"\W", "", cell),
            "master": master,
            "pins": {pin: layout_net(net) for pin, net in sorted(connections.items())},
        })
    moves = [{"cell": cell, "pin": pin, "to": layout_net(net)} for cell, pin, net in changed]
    gates += [inverters[net] for net in sorted(inverters)]
    for net in inverters:
        masters[inverters[net]["master"]] += 1

    # old gates that nothing reads once the changed pins are moved
    changed_pins = {(cell, pin) for cell, pin, _ in changed}
    live = set()
    stack = [net for key, net in old_sinks.items() if key not in changed_pins]
    for entry in [move["to"] for move in moves] + [e for gate in gates for e in gate["pins"].values()]:
        if "net" in entry:
            stack.append(entry["net"][0])
    while stack:
        net = stack.pop()
        source = old.driver.get(net)
        if not source or source[0] == "" or source[0] in live:
            continue
        cell = source[0]
        live.add(cell)
        if not old.is_leaf(cell):
            stack.extend(n for _, n in old.inputs(cell))
    dead = sorted(cell for cell in old.cells if not old.is_leaf(cell) and cell not in live
                  and any(directions[old.cells[cell][0]].get(p) == "OUTPUT" for p in old.cells[cell][1]))

    plan = {"gates": gates, "moves": moves, "dead": dead,
            "added_registers": added_leaves, "removed_registers": removed_leaves}
    with open(args.plan, "w") as out:
        json.dump(plan, out, indent=1)

    registers = sorted({cell for cell, _, _ in changed if cell})
    for cell in new_gates:
        masters[new.cells[cell][0]] += 1
    with open(args.report, "w") as out:
        out.write(f"old netlist {args.old}: {len(old.cells)} cells\n")
        out.write(f"new netlist {args.new}: {len(new.cells)} cells\n")
        out.write(f"patterns: {mask.bit_length()}, seed {args.seed}\n")
        out.write(f"pins with a changed function: {len(changed)}\n")
        out.write(f"registers and macros with a changed input: {len(registers)}\n")
        out.write(f"registers added: {len(added_leaves)}\n")
        out.write(f"registers removed: {len(removed_leaves)}\n")
        out.write(f"gates added: {len(gates)} ({len(inverters)} of them inverters of existing nets)\n")
        out.write(f"gates removed (synthesized netlist, before the layout's buffers): {len(dead)}\n")
        for cell in registers:
            pins = " ".join(p for c, p, _ in changed if c == cell)
            out.write(f"changed: {cell} {pins}\n")
        for port in sorted(p for c, p, _ in changed if not c):
            out.write(f"changed: port {port}\n")
        for master, count in sorted(masters.items()):
            out.write(f"added master: {master} {count}\n")
        for cell in dead:
            out.write(f"removed: {cell} {old.cells[cell][0]}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
