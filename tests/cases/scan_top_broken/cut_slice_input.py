#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of the stitched top netlist with one scan input of a slice left open.")
    parser.add_argument("--instance", default="u_slice3")
    parser.add_argument("--chain", type=int, default=4)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    instance = re.search(rf"\bdcoh_slice\s+{args.instance}\s*\((.*?)\);", text, re.S)
    if not instance:
        sys.exit(f"CUT ERROR: no slice {args.instance} in {args.netlist}")
    pin = re.search(r"\.scan_in\(\s*\{([^{}]*)\}\s*\)", instance.group(1))
    if not pin:
        sys.exit(f"CUT ERROR: {args.instance} has no concatenation on scan_in")
    bits = [bit.strip() for bit in pin.group(1).split(",")]
    if len(bits) != 9:
        sys.exit(f"CUT ERROR: scan_in of {args.instance} has {len(bits)} bits")

    # the concatenation lists the highest bit first
    position = len(bits) - 1 - args.chain
    net = bits[position]
    bits[position] = "1'bz"
    start = instance.start(1) + pin.start(1)
    end = instance.start(1) + pin.end(1)
    text = text[:start] + ",\n    ".join(bits) + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan_in[{args.chain}] of {args.instance} cut from net {net}")


if __name__ == "__main__":
    main()
