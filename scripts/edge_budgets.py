#!/usr/bin/env python3
"""Check the slice's outside budgets against the spine's measured part of each path.

Inputs: the slice's constraints, then two lists of worst setup slacks through each slice
data pin at one period (owner, direction, pin, slack in ps or 'none'): the slice's own run
and the flat run. The spine's part of a pin's worst path is the slice's budget plus the
slice run's slack less the flat run's. A budget holds when no part exceeds it and both
runs have positive slack. A pin that the flat run does not time (a reserved bit that the spine does not
read) is counted apart.
"""
import argparse
import re
import sys
from collections import defaultdict


def budgets(sdc, period):
    text = open(sdc).read()
    found = re.search(r"set spine_part \{([^}]*)\}", text)
    if not found:
        sys.exit(f"FAIL no spine_part table in {sdc}")
    words = found.group(1).split()
    return {name: max(0.4 * period, float(part)) for name, part in zip(words[0::2], words[1::2])}


def read(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"FAIL {path}:{number}: unparsed line")
            owner, direction, pin, slack = fields
            rows.append((owner, direction, pin, None if slack == "none" else float(slack)))
    if not rows:
        sys.exit(f"FAIL {path} is empty")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("slice")
    parser.add_argument("flat")
    parser.add_argument("--period", type=float, default=1000.0)
    parser.add_argument("--propose", action="store_true",
                        help="print budgets that split each interface's flat slack evenly between the levels")
    args = parser.parse_args()
    table = budgets(args.sdc, args.period)
    own = {(direction, pin): slack for _, direction, pin, slack in read(args.slice)}
    parts = defaultdict(list)
    untimed = defaultdict(int)
    faults = 0
    for owner, direction, pin, slack in read(args.flat):
        interface = re.sub(r"\[\d+\]$", "", pin)
        mine = own.get((direction, pin), "missing")
        if mine == "missing" or interface not in table:
            print(f"FAIL {owner}/{pin}: no slice pin or budget of that name")
            faults += 1
            continue
        if slack is None:
            untimed[interface] += 1
            continue
        if mine is None:
            print(f"FAIL {owner}/{pin}: timed in the flat run only")
            faults += 1
            continue
        parts[interface].append((table[interface] + mine - slack, owner, pin, mine, slack, direction))
    print(f"{'interface':<16} {'dir':<6} {'pins':>5} {'budget':>7} {'spine part':>10} {'left':>7} "
          f"{'slice slack':>11} {'flat slack':>10}  verdict  worst pin")
    for interface in sorted(table):
        if interface not in parts:
            print(f"{interface:<16} no pin in the flat run  FAIL")
            faults += 1
            continue
        items = parts[interface]
        part, owner, pin, mine, slack, direction = max(items)
        least_own = min(item[3] for item in items)
        least_flat = min(item[4] for item in items)
        good = part <= table[interface] and least_own >= 0 and least_flat >= 0
        faults += not good
        print(f"{interface:<16} {direction:<6} {len(items):>5} {table[interface]:>7.0f} {part:>10.1f} "
              f"{table[interface] - part:>7.1f} {least_own:>11.1f} {least_flat:>10.1f}  "
              f"{'PASS' if good else 'FAIL'}     {owner}/{pin}"
              + (f", {untimed[interface]} pins untimed in the flat run" if untimed[interface] else ""))
    if args.propose:
        print(f"\n{'interface':<16} {'budget':>7} {'proposed':>8} {'slice slack':>11} {'spine margin':>12}")
        for interface in sorted(parts):
            items = parts[interface]
            wanted = max(part + slack / 2 for part, _, _, _, slack, _ in items)
            room = min(table[interface] + mine for _, _, _, mine, _, _ in items)
            proposed = max(0.4 * args.period, min(room, wanted) // 10 * 10)
            print(f"{interface:<16} {table[interface]:>7.0f} {proposed:>8.0f} {room - proposed:>11.1f} "
                  f"{proposed - max(item[0] for item in items):>12.1f}")
    print(f"{'FAIL' if faults else 'PASS'} slice budgets, {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
