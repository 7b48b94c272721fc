#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict

from check_targets import KIT_LEFS, PLATFORM, ReadError, kind, read_def, read_lefs

# master and cells per island of each kind
SPARES = {
    "inv": ("INVx2_ASAP7_75t_L", 2),
    "buf": ("BUFx2_ASAP7_75t_L", 1),
    "nand2": ("NAND2x1_ASAP7_75t_L", 2),
    "nor2": ("NOR2x1_ASAP7_75t_L", 2),
    "and2": ("AND2x2_ASAP7_75t_L", 1),
    "or2": ("OR2x2_ASAP7_75t_L", 1),
    "aoi21": ("AOI21x1_ASAP7_75t_L", 1),
    "oai21": ("OAI21x1_ASAP7_75t_L", 1),
    "aoi22": ("AOI22x1_ASAP7_75t_L", 1),
    "xor2": ("XOR2x1_ASAP7_75t_L", 1),
    "dff": ("SDFHx1_ASAP7_75t_R", 1),
}
KIND_OF_MASTER = {master: name for name, (master, _) in SPARES.items()}
TIE_MASTER = "TIELOx1_ASAP7_75t_L"
TIE_CLASSES = ("CORE TIELOW", "CORE TIEHIGH")

SPARE_NAME = re.compile(r"spare_i(\d{2,})_([a-z0-9]+)_(\d+)$")
TIE_NAME = re.compile(r"spare_i(\d{2,})_tielo$")


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def centre(master, place):
    width, height = master["size"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return place[0] + width / 2, place[1] + height / 2


def signal_pins(masters, master, direction):
    pins = {name: pin for name, pin in masters[master]["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if not all(pin["direction"] for pin in pins.values()):
        raise ReadError(f"a signal pin of {master} has no direction")
    return [name for name, pin in pins.items() if pin["direction"] == direction]


def nearest(point, candidates):
    return min(((math.hypot(x - point[0], y - point[1]), name) for x, y, name in candidates), default=(math.inf, None))


def reach(cells, spares, distance):
    # spares are bucketed by the reach, so a spare within it is always in the 3 x 3 buckets around a cell
    buckets = defaultdict(list)
    for x, y, name in spares:
        buckets[(int(x // distance), int(y // distance))].append((x, y, name))
    beyond = 0
    worst = (0.0, None)
    for x, y, name in cells:
        column, row = int(x // distance), int(y // distance)
        around = [spare for step_x in (-1, 0, 1) for step_y in (-1, 0, 1)
                  for spare in buckets.get((column + step_x, row + step_y), ())]
        gap, _ = nearest((x, y), around)
        if gap > distance:
            beyond += 1
            gap, _ = nearest((x, y), spares)
        if gap > worst[0]:
            worst = (gap, name)
    return beyond, worst


def sort_components(design, masters):
    spares = {}
    ties = {}
    cells = []
    faults = []
    for name, master, place in design["components"]:
        sort = kind(masters[master])
        if sort == "other":
            raise ReadError(f"component {name} is of class {masters[master]['class']}")
        if sort != "cell" and not name.startswith("spare_"):
            continue
        if place is None:
            raise ReadError(f"component {name} is not placed")
        point = centre(masters[master], place)
        if not name.startswith("spare_"):
            cells.append((point[0], point[1], name))
            continue
        spare = SPARE_NAME.match(name)
        tie = TIE_NAME.match(name)
        if tie and master == TIE_MASTER:
            ties[name] = tie.group(1)
        elif spare and spare.group(2) == KIND_OF_MASTER.get(master):
            spares[name] = (spare.group(1), spare.group(2), master, point)
        else:
            faults.append(("names", f"{name} ({master}) is no spare or tie cell of the convention"))
    return spares, ties, cells, faults


def island_faults(spares, ties):
    islands = defaultdict(lambda: defaultdict(int))
    for island, spare_kind, _, _ in spares.values():
        islands[island][spare_kind] += 1
    for island in ties.values():
        islands[island]["tie"] += 1
    wanted = {name: count for name, (_, count) in SPARES.items()}
    wanted["tie"] = 1
    faults = []
    for island in sorted(islands, key=int):
        wrong = [f"{name} {islands[island][name]} of {count}" for name, count in wanted.items()
                 if islands[island][name] != count]
        if wrong:
            faults.append(("islands", f"island {island} holds {', '.join(wrong)}"))
    return len(islands), faults


def drivers(design, masters, net):
    found = []
    for instance, pin in design["nets"][net]:
        if instance == "PIN":
            if design["ports"].get(pin) in ("INPUT", "INOUT"):
                found.append(("PIN", pin, "port"))
            continue
        if instance not in design["masters"]:
            raise ReadError(f"net {net} names the unknown component {instance}")
        master = masters[design["masters"][instance]]
        if master["pins"].get(pin, {}).get("direction") in ("OUTPUT", "INOUT"):
            found.append((instance, pin, master["class"]))
    return found


def connection_faults(design, masters, spares):
    nets = design["nets"]
    net_of = {(instance, pin): net for net, connections in nets.items()
              for instance, pin in connections if instance in spares}
    faults = []
    inputs = 0
    outputs = 0
    for name in sorted(spares):
        master = spares[name][2]
        for pin in signal_pins(masters, master, "INPUT"):
            inputs += 1
            net = net_of.get((name, pin))
            if net is None:
                faults.append(("inputs", f"{name} {pin} is on no net"))
                continue
            found = drivers(design, masters, net)
            if len(found) != 1 or found[0][2] not in TIE_CLASSES:
                source = ", ".join(f"{instance} {pin}" for instance, pin, _ in found) or "nothing"
                faults.append(("inputs", f"{name} {pin} on net {net} driven by {source}, not by a tie cell"))
        for pin in signal_pins(masters, master, "OUTPUT") + signal_pins(masters, master, "INOUT"):
            outputs += 1
            net = net_of.get((name, pin))
            if net is not None and len(nets[net]) > 1:
                faults.append(("outputs", f"{name} {pin} drives net {net} with {len(nets[net]) - 1} other pins"))
    return inputs, outputs, faults


def reach_table(cells, spares, distance):
    table = []
    faults = []
    for spare_kind, (master, _) in SPARES.items():
        placed = [(point[0], point[1], name) for name, (_, each, _, point) in spares.items() if each == spare_kind]
        holding = len({island for island, each, _, _ in spares.values() if each == spare_kind})
        if placed:
            beyond, worst = reach(cells, placed, distance)
        else:
            beyond, worst = len(cells), (math.inf, None)
        table.append((spare_kind, master, len(placed), holding, beyond, worst))
        if beyond:
            text = f"worst {worst[1]} at {worst[0]:.2f} um" if placed else f"no {spare_kind} spare placed"
            faults.append(("reach", f"{spare_kind} {beyond} of {counted(len(cells), 'cell')} beyond {distance:g} um, {text}"))
    return table, faults


def check(args):
    masters, sites = read_lefs([os.path.join(PLATFORM, name) for name in KIT_LEFS] + args.lef)
    design = read_def(args.def_file, masters, sites, connections=True)
    design["masters"] = {name: master for name, master, _ in design["components"]}
    label = f"spare-cells {args.level}"

    spares, ties, cells, faults = sort_components(design, masters)
    if not spares:
        print(f"{label} FAIL no spares in {args.def_file} ({counted(len(cells), 'standard cell')}, "
              f"{counted(len(ties), 'spare tie cell')})")
        print(f"spare-cells: FAIL ({args.level}: no spares)")
        return 1
    islands, found = island_faults(spares, ties)
    faults += found
    inputs, outputs, found = connection_faults(design, masters, spares)
    faults += found
    # Cells that no logic ECO would touch, such as a clock trunk's buffers in a channel, may
    # be named; they are printed and left out of the reach alone.
    exempt = [cell for cell in cells if args.exempt and re.match(args.exempt, cell[2])]
    for cell in exempt:
        print(f"{label} outside the reach check: {cell[2]} at ({cell[0]:.1f}, {cell[1]:.1f})")
    table, found = reach_table([cell for cell in cells if cell not in exempt], spares, args.distance)
    faults += found
    share = 100.0 * len(spares) / len(cells) if cells else 0.0
    if share < args.min_share:
        faults.append(("share", f"{share:.2f}% spare cells, at least {args.min_share:g}%"))

    # islands within reach of each named unit's cells, for the record
    for unit in args.unit:
        members = [cell for cell in cells if cell[2].startswith(unit + ".")]
        centres = defaultdict(list)
        for island, _, _, point in spares.values():
            centres[island].append(point)
        near = 0
        for points in centres.values():
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            near += reach(members, [(x, y, "")], args.distance)[0] < len(members)
        print(f"{label} unit {unit}: {counted(len(members), 'cell')}, {counted(near, 'island')} within {args.distance:g} um")

    # table by kind
    print(f"{label}: {args.def_file}, {counted(islands, 'island')}, {counted(len(ties), 'tie cell')}, "
          f"reach {args.distance:g} um")
    print(f"{label} {'kind':<6} {'master':<20} {'spares':>6} {'islands':>7} {'beyond':>6} {'farthest um':>11}  cell")
    for spare_kind, master, count, holding, beyond, worst in table:
        print(f"{label} {spare_kind:<6} {master:<20} {count:>6} {holding:>7} {beyond:>6} {worst[0]:>11.2f}  {worst[1] or '-'}")
    print(f"{label} share {share:.2f}% ({counted(len(spares), 'spare cell')} over "
          f"{counted(len(cells), 'placed standard cell')}), at least {args.min_share:g}%")

    # verdicts
    figures = {
        "names": f"{counted(len(spares), 'spare cell')} and {counted(len(ties), 'tie cell')}",
        "islands": counted(islands, "island"),
        "inputs": counted(inputs, "spare input"),
        "outputs": counted(outputs, "spare output"),
        "reach": f"{counted(len(cells), 'cell')}, {len(SPARES)} kinds",
        "share": f"{share:.2f}%",
    }
    failed = []
    for name, figure in figures.items():
        found = [text for check_name, text in faults if check_name == name]
        for text in found:
            print(f"{label} FAIL {name}: {text}")
        print(f"{label} {name}: {'FAIL' if found else 'PASS'} ({figure}{', ' + counted(len(found), 'fault') if found else ''})")
        if found:
            failed.append(name)
    if failed:
        print(f"spare-cells: FAIL ({args.level}: {', '.join(failed)})")
        return 1
    print(f"spare-cells: PASS ({args.level}: {counted(islands, 'island')}, {counted(len(spares), 'spare cell')}, "
          f"{share:.2f}%)")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Checks the spare-cell islands of a placed level.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True, help="level name for the report (slice, top)")
    parser.add_argument("--distance", type=float, required=True, help="reach of every kind from every cell, um")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as the slice's for the top")
    parser.add_argument("--unit", action="append", default=[], help="unit prefix whose islands in reach are counted")
    parser.add_argument("--exempt", help="regular expression of cells left out of the reach check")
    parser.add_argument("--min-share", type=float, default=1.0, help="spare cells over standard cells, percent")
    args = parser.parse_args()
    try:
        return check(args)
    except (ReadError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"spare-cells: FAIL ({args.level}: cannot read: {error})")
        return 2


if __name__ == "__main__":
    sys.exit(main())
