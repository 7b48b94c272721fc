#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

SPEC_CELLS = 224000
SPEC_MACROS = 40
SPEC_SLVT_PCT = 35.0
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
        if vt and re.match(r"(TAPCELL|FILLER|DECAP)", master):
            kinds["physical"] += number
        elif vt:
            kinds["cells"] += number
            kinds[{"L": "LVT", "R": "RVT", "SL": "SLVT"}[vt.group(1)]] += number
        elif master.startswith("fakeram"):
            kinds["macros"] += number
        elif master == "dcoh_slice":
            kinds["slices"] += number
        else:
            raise CountError(f"{path}: unknown master {master}")
    return kinds


# the final netlist, or the synthesized one while the level is not routed
def pick(final, synthesized, prefix):
    if os.path.isfile(final) or not synthesized:
        return final
    print(f"{prefix} note: {final} is not built, so {synthesized} is counted")
    return synthesized


def main():
    parser = argparse.ArgumentParser(description="Counts the engine's cells and SRAM macros, or its share of SLVT cells, from the netlists of both levels.")
    parser.add_argument("--slice", required=True, help="final dcoh_slice netlist")
    parser.add_argument("--top", required=True, help="final dcoh netlist, with the slice as a black box")
    parser.add_argument("--slice-synth", help="synthesized dcoh_slice netlist, counted while the final one is missing")
    parser.add_argument("--top-synth", help="synthesized dcoh netlist, counted while the final one is missing")
    parser.add_argument("--check", choices=["cells", "slvt"], default="cells")
    args = parser.parse_args()
    prefix = "count-cells" if args.check == "cells" else "slvt-share"

    try:
        slice_path = pick(args.slice, args.slice_synth, prefix)
        top_path = pick(args.top, args.top_synth, prefix)
        slice_kinds = classify(count(slice_path, "dcoh_slice"), slice_path)
        top_kinds = classify(count(top_path, "dcoh"), top_path)
    except CountError as error:
        print(f"{prefix}: FAIL, cannot read: {error}")
        return 2

    faults = []
    if slice_kinds["slices"]:
        faults.append("the slice netlist instantiates a slice")
    if top_kinds["slices"] != SLICES:
        faults.append(f"the top netlist has {top_kinds['slices']} slices, not {SLICES}")
    if slice_kinds["cells"] == 0 or top_kinds["cells"] == 0:
        faults.append("a level has no cells")
    slices = top_kinds["slices"]
    cells = slices * slice_kinds["cells"] + top_kinds["cells"]
    macros = slices * slice_kinds["macros"] + top_kinds["macros"]
    slvt = slices * slice_kinds["SLVT"] + top_kinds["SLVT"]

    print(f"{prefix} {'level':6s} {'copies':>6s} {'cells':>8s} {'LVT':>7s} {'RVT':>8s} {'SLVT':>7s} {'macros':>6s}")
    for name, copies, kinds in (("slice", slices, slice_kinds), ("spine", 1, top_kinds)):
        print(f"{prefix} {name:6s} {copies:6d} {kinds['cells']:8d} {kinds['LVT']:7d} {kinds['RVT']:8d} {kinds['SLVT']:7d} {kinds['macros']:6d}")

    if args.check == "cells":
        if macros != SPEC_MACROS:
            faults.append(f"{macros} macros, not {SPEC_MACROS}")
        print(f"count-cells engine {cells} cells ({100.0 * (cells - SPEC_CELLS) / SPEC_CELLS:+.1f}% against about {SPEC_CELLS}), "
              f"{macros} macros (exactly {SPEC_MACROS})")
    else:
        for name, share in (("slice", 100.0 * slice_kinds["SLVT"] / max(slice_kinds["cells"], 1)),
                            ("spine", 100.0 * top_kinds["SLVT"] / max(top_kinds["cells"], 1)),
                            ("engine", 100.0 * slvt / max(cells, 1))):
            print(f"slvt-share {name} {share:.1f}% of cells, at most {SPEC_SLVT_PCT:g}%")
            if share > SPEC_SLVT_PCT:
                faults.append(f"SLVT is {share:.1f}% of the cells of the {name}")
    for fault in faults:
        print(f"{prefix} FAIL {fault}")
    print(f"{prefix}: {'FAIL' if faults else 'PASS'} ({slice_path}, {top_path})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
