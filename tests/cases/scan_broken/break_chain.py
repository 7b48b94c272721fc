#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
BUFFER = re.compile(r"BUF\w+\s+(?:\\\S+|\w+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def chain_order(flops, buffers, head):
    by_input = {pins.get("SI"): name for name, pins in flops.items()}
    if head not in by_input and head in buffers:
        head = buffers[head]
    order = []
    net = head
    while net in by_input and len(order) <= len(flops):
        name = by_input[net]
        order.append(name)
        net = flops[name].get("QN")
    return order


def rewrite(text, spans, name, pin, net):
    start, end = spans[name]
    block = text[start:end]
    changed, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({net})", block)
    if count != 1:
        raise SystemExit(f"BREAK ERROR: {name} has {count} {pin} pins")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a stitched netlist with one scan connection broken.")
    parser.add_argument("--mode", choices=["cut", "swap", "enable"], default="cut",
                        help="cut: a scan input left open; swap: two chains exchange the scan inputs of a flop; "
                             "enable: a scan enable left open")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    flops = {}
    spans = {}
    for match in INSTANCE.finditer(text):
        flops[match.group(2)] = dict(PIN.findall(match.group(3)))
        spans[match.group(2)] = match.span()

    # a port buffer may stand between scan_in and the first flop
    buffers = {}
    for match in BUFFER.finditer(text):
        pins = dict(PIN.findall(match.group(1)))
        buffers[pins.get("A")] = pins.get("Y")

    chain = {index: chain_order(flops, buffers, f"scan_in[{index}]") for index in (3, 4)}
    for index, order in chain.items():
        if len(order) < 10:
            raise SystemExit(f"BREAK ERROR: chain {index} has {len(order)} flops from scan_in[{index}]")
    middle = {index: order[len(order) // 2] for index, order in chain.items()}

    # later edits first, so that earlier spans stay valid
    if args.mode == "cut":
        text = rewrite(text, spans, middle[4], "SI", "")
        print(f"scan input of {middle[4]} (chain 4, flop {len(chain[4]) // 2}) left open")
    elif args.mode == "enable":
        text = rewrite(text, spans, middle[4], "SE", "")
        print(f"scan enable of {middle[4]} (chain 4, flop {len(chain[4]) // 2}) left open")
    else:
        first, second = sorted((middle[3], middle[4]), key=lambda name: spans[name][0], reverse=True)
        first_net = flops[first]["SI"]
        second_net = flops[second]["SI"]
        text = rewrite(text, spans, first, "SI", second_net)
        text = rewrite(text, spans, second, "SI", first_net)
        print(f"scan inputs of {middle[3]} (chain 3) and {middle[4]} (chain 4) exchanged")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    sys.exit(main())
