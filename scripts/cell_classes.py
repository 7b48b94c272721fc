#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

from check_targets import HOLD_NAME, KIT_LEFS, PLATFORM, ReadError, area, kind, read_def, read_lefs

# synthesis writes flops as name$_DFF_ and the like, so $ is part of an identifier
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
THRESHOLD = re.compile(r"_ASAP7_75t_\w+$")

# cells added by the flow, first match wins
ADDED = [
    ("hold buffers", lambda name, master: HOLD_NAME.match(name.split("/")[-1])),
    ("repair buffers", lambda name, master: re.match(r"(rebuffer|load_slew|max_length|max_cap|wire|split|remap|fanout)\d", name)),
    ("clock tree", lambda name, master: re.match(r"(clkbuf|clkload|clk_|ring_clk_|clknet)", name) or re.search(r"\.u_icg_copy\d+$", name)),
    ("port buffers", lambda name, master: re.match(r"(input|output)\d+$|port_buffer_", name)),
    ("scan lockup latches", lambda name, master: name.startswith("scan_lockup")),
    ("tie cells", lambda name, master: master.startswith("TIE")),
]
ORDER = ["logic", "registers", "clock tree", "hold buffers", "repair buffers", "port buffers", "tie cells",
         "scan lockup latches", "spares", "taps", "other new cells"]
FAMILIES = ["BUF", "INV", "HB"]


def instances(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for master, name in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if PHYSICAL.match(master):
            continue
        found[name.lstrip("\\")] = master
    if not found:
        raise ReadError(f"{path}: no cell instances found")
    return found


def classify(name, master, sort, synthesized):
    if sort == "tap":
        return "taps"
    if name.startswith("spare_"):
        return "spares"

    # a synthesized name still counts as synthesized after resizing or the swap to its scan twin
    if name in synthesized:
        return "registers" if SEQUENTIAL.match(master) else "logic"
    for label, test in ADDED:
        if test(name, master):
            return label
    return "other new cells"


def family(master):
    return next((prefix for prefix in FAMILIES if master.startswith(prefix)), "gates")


def table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for value in row[1:]:
            print(f"     - {value}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area and count of a routed level by the step that added each cell.")
    parser.add_argument("--synth", required=True, help="the level's synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--lef", action="append", default=[], help="the slice's LEF, for the top level")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    masters, sites = read_lefs([os.path.join(PLATFORM, name) for name in KIT_LEFS] + args.lef)
    design = read_def(args.def_file, masters, sites)
    synthesized = instances(args.synth)

    counts = collections.Counter()
    areas = collections.Counter()
    totals = collections.Counter()
    hold_cells = collections.Counter()
    hold_area = collections.Counter()
    repair_cells = collections.Counter()
    repair_area = collections.Counter()
    repair_masters = collections.defaultdict(collections.Counter)
    other = collections.Counter()
    for name, master, _ in design["components"]:
        sort = kind(masters[master])
        size = area(masters[master])
        if sort == "other":
            raise ReadError(f"{name} is a {master}, which is neither a cell, a tap, fill nor a macro")
        totals[sort] += size
        if sort in ("fill", "macro"):
            continue
        label = classify(name, master, sort, synthesized)
        counts[label] += 1
        areas[label] += size
        cell = THRESHOLD.sub("", master)
        if label == "hold buffers":
            hold_cells[cell] += 1
            hold_area[cell] += size
        elif label == "repair buffers":
            repair_cells[family(cell)] += 1
            repair_area[family(cell)] += size
            repair_masters[family(cell)][cell] += 1
        elif label == "other new cells":
            other[re.sub(r"\d+$", "", name)[:40]] += 1

    # core as the utilization check takes it, the box around every row
    rows = design["rows"]
    if not rows:
        raise ReadError(f"{args.def_file} has no rows")
    width = max(row[2] for row in rows) - min(row[0] for row in rows)
    height = max(row[3] for row in rows) - min(row[1] for row in rows)
    used = totals["cell"] + totals["tap"] + totals["macro"]
    standard = sum(areas.values())

    table(args.title, ["class", "cells", "area (um2)", "share of area"],
          [[label, f"{counts[label]:,}", f"{areas[label]:,.1f}", f"{100.0 * areas[label] / standard:.1f}%"] for label in ORDER]
          + [["total", f"{sum(counts.values()):,}", f"{standard:,.1f}", "100%"]])

    routed = {component[0] for component in design["components"]}
    removed = sum(1 for name in synthesized if name not in routed)
    print(f"Utilization is {100.0 * used / (width * height):.2f}% of the core ({used:,.1f} of {width * height:,.1f} um2: "
          f"standard cells {totals['cell']:,.1f}, taps {totals['tap']:,.1f}, macros {totals['macro']:,.1f}). "
          f"Fill and decap cells ({totals['fill']:,.1f} um2) are left out. Hold buffers take "
          f"{100.0 * areas['hold buffers'] / totals['cell']:.2f}% of the standard-cell area without taps. "
          f"Synthesis gave {len(synthesized):,} cells, of which {removed:,} are not in the routed design.")
    if other:
        print("Other new cells: " + ", ".join(f"{name} ({number})" for name, number in other.most_common(8)) + ".")
    print()

    table(f"{args.title}, hold buffers by master", ["master", "cells", "area (um2)"],
          [[cell, f"{hold_cells[cell]:,}", f"{hold_area[cell]:,.1f}"] for cell in sorted(hold_cells)])

    table(f"{args.title}, repair buffers by master family", ["family", "cells", "area (um2)", "most used masters"],
          [[name + "*" if name in FAMILIES else "other gates", f"{repair_cells[name]:,}", f"{repair_area[name]:,.1f}",
            ", ".join(f"{cell} ({number:,})" for cell, number in repair_masters[name].most_common(3))]
           for name in FAMILIES + ["gates"] if name in repair_cells])
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReadError, OSError, ValueError, IndexError) as error:
        sys.exit(f"cell-classes: cannot read: {error}")
