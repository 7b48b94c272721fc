#!/usr/bin/env python3
"""Target netlist of a functional ECO on a routed level.

The routed netlist keeps its registers, clock network, scan connections and macros.
The data inputs of its registers, clock gates, macros and output ports are driven by the
logic of the newly synthesized netlist instead, whose leaves are mapped back onto the
routed registers by name, and old logic that nothing reads any more is left out. The
layout then keeps every routed cell that still serves and adds only what the change needs.
"""

import argparse
import re
import sys
from collections import defaultdict

from eco_diff import Netlist, read_directions

# pins that the layout owns: clocks (CLK of flops and clock gates, clk of the SRAMs), scan
# and the test enable of clock gates
LAYOUT_PINS = {"CLK", "clk", "SE", "SI"}


def original_name(cell):
    return re.sub(r"_copy\d+$", "", cell)


PORT_BASES = set()


def escape(name):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]", name)
    if match and match.group(1) in PORT_BASES:
        return name
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the routed level")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scan-ports", default="scan_")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    routed = Netlist(args.routed, directions)
    assigns = [(left.lstrip("\\"), right.lstrip("\\"))
               for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", open(args.routed).read(), re.M)]
    new = Netlist(args.new, directions)
    PORT_BASES.update(re.sub(r"\[\d+\]$", "", port) for port in routed.ports)
    if set(routed.ports) != set(new.ports):
        sys.exit("eco_netlist: the ports differ; a functional ECO keeps them")

    # leaves of the new logic: the routed registers, gates and macros of the same name
    def routed_leaf_net(cell, pin):
        if cell not in routed.cells:
            sys.exit(f"eco_netlist: register or macro {cell} is not in the routed level")
        net = routed.cells[cell][1].get(pin)
        if net is None:
            sys.exit(f"eco_netlist: {cell}/{pin} is not connected in the routed level")
        return net

    rename = {}
    logic_source = {}

    def new_net(net):
        if net in rename:
            return rename[net]
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"eco_netlist: {net} has no driver in the new netlist")
        cell, pin = source
        if cell == "" or net in new.ports:
            rename[net] = pin if cell == "" else net
        elif new.is_leaf(cell):
            rename[net] = routed_leaf_net(cell, pin)
        else:
            rename[net] = "eco_" + net.strip("_")
        if cell != "" and not new.is_leaf(cell):
            logic_source[rename[net]] = net
        return rename[net]

    # data pins of the routed leaves, and the new nets that drive them
    targets = {}
    layout_only = []
    for cell, (master, connections) in routed.cells.items():
        if not routed.is_leaf(cell):
            continue
        source = new.cells.get(original_name(cell))
        if source is None:
            layout_only.append(cell)
            continue
        for pin, net in routed.inputs(cell):
            if pin in LAYOUT_PINS or pin not in source[1]:
                continue
            targets[(cell, pin)] = new_net(source[1][pin])
    outputs = {}
    for port, kind in routed.ports.items():
        if kind == "output" and not port.startswith(args.scan_ports):
            source = new.driver.get(port)
            if source is None or source[0] == "":
                sys.exit(f"eco_netlist: output {port} is not driven by a cell in the new netlist")
            outputs[port] = new_net(port)

    # the new logic behind those nets
    cells = {}
    stack = list(targets.values()) + list(outputs.values())
    while stack:
        net = stack.pop()
        original = logic_source.get(net)
        if original is None:
            continue
        cell, pin = new.driver[original]
        name = "eco_" + cell.strip("_")
        if name in cells:
            continue
        master, connections = new.cells[cell]
        mapped = {p: new_net(n) for p, n in connections.items()}
        cells[name] = (master, mapped)
        stack.extend(mapped[p] for p in mapped if directions[master].get(p) != "OUTPUT")

    # the routed netlist with its data pins moved, less the logic that nothing reads
    result = {}
    for cell, (master, connections) in routed.cells.items():
        connections = dict(connections)
        for pin in list(connections):
            if (cell, pin) in targets:
                connections[pin] = targets[(cell, pin)]
            elif connections[pin] in outputs and directions[master].get(pin) == "OUTPUT":
                connections[pin] = "eco_old_" + connections[pin].replace("[", "_").replace("]", "")
        result[cell] = (master, connections)
    for name, (master, connections) in cells.items():
        for pin, net in list(connections.items()):
            if net in outputs and directions[master].get(pin) == "OUTPUT":
                connections[pin] = net
    result.update(cells)

    readers = defaultdict(int)
    for cell, (master, connections) in result.items():
        for pin, net in connections.items():
            if directions[master].get(pin) != "OUTPUT":
                readers[net] += 1
    for port, kind in routed.ports.items():
        if kind == "output":
            readers[port] += 1
    for left, right in assigns:
        readers[right] += 1
    removed = 0
    changed = True
    while changed:
        changed = False
        for cell in list(result):
            master, connections = result[cell]
            if routed.cells.get(cell) and routed.is_leaf(cell):
                continue
            outs = [net for pin, net in connections.items() if directions[master].get(pin) == "OUTPUT"]
            if outs and all(readers[net] == 0 for net in outs):
                for pin, net in connections.items():
                    if directions[master].get(pin) != "OUTPUT":
                        readers[net] -= 1
                del result[cell]
                removed += 1
                changed = True

    # write it
    nets = set()
    for master, connections in result.values():
        nets.update(connections.values())
    with open(args.out, "w") as out:
        port_list = sorted({re.sub(r"\[\d+\]$", "", p) for p in routed.ports})
        out.write(f"module {routed.top}({', '.join(escape(p) for p in port_list)});\n")
        widths = defaultdict(list)
        for port in routed.ports:
            match = re.fullmatch(r"(.*)\[(\d+)\]", port)
            if match:
                widths[match.group(1)].append(int(match.group(2)))
        for name in port_list:
            kind = routed.ports.get(name) or routed.ports[f"{name}[{min(widths[name])}]"]
            width = f"[{max(widths[name])}:{min(widths[name])}] " if name in widths else ""
            out.write(f"  {kind} {width}{escape(name)};\n")
        port_bits = set(routed.ports)
        for net in sorted(nets - port_bits):
            out.write(f"  wire {escape(net)};\n")
        for left, right in assigns:
            out.write(f"  assign {escape(left)} = {escape(right)};\n")
        for cell, (master, connections) in sorted(result.items()):
            grouped = {}
            buses = defaultdict(dict)
            for pin, net in connections.items():
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if match:
                    buses[match.group(1)][int(match.group(2))] = net
                else:
                    grouped[pin] = escape(net)
            for pin, bits in buses.items():
                grouped[pin] = "{" + ", ".join(escape(bits[i]) for i in range(max(bits), -1, -1)) + "}"
            pins = ",\n    ".join(f".{pin}({text})" for pin, text in sorted(grouped.items()))
            out.write(f"  {master} {escape(cell)} (\n    {pins}\n  );\n")
        out.write("endmodule\n")
    print(f"eco_netlist: {len(targets)} data pins and {len(outputs)} outputs driven by the new logic, "
          f"{len(cells)} new cells before the layout keeps what serves, {removed} old cells read by nothing, "
          f"{len(layout_only)} leaf cells of the layout alone ({', '.join(sorted(layout_only)[:4])} ...)")
    missing = sorted(cell for cell in new.cells if new.is_leaf(cell) and cell not in routed.cells)
    if missing:
        print(f"eco_netlist: registers or macros that the routed level lacks: {missing}")


if __name__ == "__main__":
    main()
