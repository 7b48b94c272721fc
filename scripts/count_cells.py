#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

SPEC_CELLS = 224000
SPEC_MACROS = 40
SLICES = 8

PIECE = re.compile(r"\\\S+|/\*.*?\*/|//[^\n]*", re.S)
SKIPPED = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class CountError(Exception):
    pass


# escaped names become one placeholder each, so that a semicolon inside one
# cannot split a statement
def statements(text):
    plain = PIECE.sub(lambda piece: "escaped_name " if piece.group(0).startswith("\\") else " ", text)
    parts = plain.split(";")
    if parts[-1].strip() not in ("", "endmodule"):
        raise CountError(f"text after the last statement: {parts[-1].strip()[:60]}")
    return parts[:-1]


def count(path, module):
    if not os.path.isfile(path):
        raise CountError(f"{path} does not exist")
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if modules != [module]:
        raise CountError(f"{path} defines {modules or 'no module'}, not {module} alone")
    masters = collections.Counter()
    for statement in statements(text):
        words = statement.split()
        if not words or words[0] in SKIPPED:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+([A-Za-z_][\w$]*)\s*\(", " ".join(words))
        if not match:
            raise CountError(f"{path}: cannot parse '{' '.join(words)[:80]}'")
        masters[match.group(1)] += 1
    return masters


def classify(masters, path):
    kinds = collections.Counter()
    for master, number in masters.items():
        vt = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if vt:
            kinds["cells"] += number
            kinds[{"L": "LVT", "R": "RVT", "SL": "SLVT"}[vt.group(1)]] += number
        elif master.startswith("fakeram"):
            kinds["macros"] += number
        elif master == "dcoh_slice":
            kinds["slices"] += number
        else:
            raise CountError(f"{path}: unknown master {master}")
    return kinds


def main():
    parser = argparse.ArgumentParser(description="Counts the engine's cells and SRAM macros from the synthesized netlists.")
    parser.add_argument("--slice", required=True, help="synthesized dcoh_slice netlist")
    parser.add_argument("--top", required=True, help="synthesized dcoh netlist, with the slice as a black box")
    args = parser.parse_args()

    try:
        slice_kinds = classify(count(args.slice, "dcoh_slice"), args.slice)
        top_kinds = classify(count(args.top, "dcoh"), args.top)
    except CountError as error:
        print(f"COUNT ERROR: {error}")
        return 2

    faults = []
    if slice_kinds["slices"]:
        faults.append("the slice netlist instantiates a slice")
    if top_kinds["slices"] != SLICES:
        faults.append(f"the top netlist has {top_kinds['slices']} slices, not {SLICES}")
    slices = top_kinds["slices"]
    cells = slices * slice_kinds["cells"] + top_kinds["cells"]
    macros = slices * slice_kinds["macros"] + top_kinds["macros"]
    if macros != SPEC_MACROS:
        faults.append(f"{macros} macros, not {SPEC_MACROS}")
    if cells == 0:
        faults.append("no cells")

    print(f"COUNT {'level':6s} {'copies':>6s} {'cells':>8s} {'LVT':>7s} {'RVT':>8s} {'SLVT':>7s} {'macros':>6s}")
    for name, copies, kinds in (("slice", slices, slice_kinds), ("spine", 1, top_kinds)):
        print(f"COUNT {name:6s} {copies:6d} {kinds['cells']:8d} {kinds['LVT']:7d} {kinds['RVT']:8d} {kinds['SLVT']:7d} {kinds['macros']:6d}")
    slvt = slices * slice_kinds["SLVT"] + top_kinds["SLVT"]
    print(f"COUNT engine        {cells:8d} cells ({100.0 * (cells - SPEC_CELLS) / SPEC_CELLS:+.1f}% against about {SPEC_CELLS}), "
          f"{macros} macros (of {SPEC_MACROS}), SLVT {100.0 * slvt / max(cells, 1):.1f}%")
    for fault in faults:
        print(f"COUNT FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
