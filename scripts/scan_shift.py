#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# chains 0 to 7 on clk, chain 8 on ring_clk
CHAIN_CLOCKS = ["clk"] * 8 + ["ring_clk"]

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "logic", "reg", "signed", "tri"}


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        elif symbol is not None:
            yield ("symbol", symbol)


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz":
                bits += digit * step
            else:
                bits += bin(int(digit, 16))[2:].zfill(step)
    if width:
        bits = bits[-int(width):].rjust(int(width), "0")
    return list(bits)


class Netlist:
    def __init__(self, path, outputs):
        self.outputs = outputs
        self.ranges = {}
        self.port_dirs = {}
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.module = None
        with open(path) as handle:
            self.stream = list(tokens(handle.read()))
        self.position = 0
        self.parse()

    def peek(self):
        if self.position >= len(self.stream):
            raise NetlistError("unexpected end of netlist")
        return self.stream[self.position]

    def take(self, expected=None):
        token = self.peek()
        self.position += 1
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{token[1]}' (token {self.position})")
        return token

    def skip_to_semicolon(self):
        while self.take()[1] != ";":
            pass

    def parse_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def parse(self):
        while self.position < len(self.stream):
            kind, word = self.take()
            if word == "module":
                if self.module is not None:
                    raise NetlistError("more than one module in the netlist")
                self.module = self.take()[1]
                self.skip_to_semicolon()
            elif word in ("input", "output", "inout"):
                self.declare(word)
            elif word == "wire":
                self.declare(None)
            elif word == "assign":
                self.assign()
            elif word == "endmodule":
                continue
            elif kind == "name":
                self.instance(word)
            else:
                raise NetlistError(f"cannot parse a statement that starts with '{word}'")

    def declare(self, direction):
        while self.peek()[1] in KEYWORDS:
            self.take()
        width = self.parse_range()
        while True:
            name = self.take()[1]
            if width is not None:
                self.ranges[name] = width
            if direction is not None:
                self.port_dirs[name] = direction
                if direction == "input":
                    for bit in self.bits_of_name(name):
                        self.set_driver(bit, ("port", bit))
            if self.take()[1] == ";":
                return

    def bits_of_name(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            return [f"const:{bit}" for bit in constant_bits(word)]
        if kind != "name":
            raise NetlistError(f"cannot parse the expression at '{word}'")
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                second = int(self.take()[1])
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{word}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{word}[{first}]"]
        return self.bits_of_name(word)

    def set_driver(self, bit, source):
        if bit in self.driver and self.driver[bit] != source:
            raise NetlistError(f"net {bit} has two drivers")
        self.driver[bit] = source

    def assign(self):
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign to {left[0]} has {len(left)} bits on the left and {len(right)} on the right")
        for target, source in zip(left, right):
            self.set_driver(target, ("assign", source))

    def instance(self, master):
        name = self.take()[1]
        if name in self.masters:
            raise NetlistError(f"instance {name} appears twice")
        self.masters[name] = master
        outputs = self.outputs(master)
        connections = {}
        self.take("(")
        if self.peek()[1] != ")":
            while True:
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                bits = [] if self.peek()[1] == ")" else self.expression()
                self.take(")")
                connections[pin] = bits
                if self.take()[1] == ")":
                    break
        self.take(";")
        self.pins[name] = connections
        for pin, bits in connections.items():
            if pin in outputs:
                for index, bit in enumerate(bits):
                    if not bit.startswith("const:"):
                        self.set_driver(bit, ("cell", name, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"))


def read_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b(.*?)(?=;|\binput\b|\boutput\b|\)\s*;)", match.group(2), re.S):
                text_part = re.sub(r"\[[^\]]*\]", "", declaration.group(1))
                names.update(word for word in re.findall(r"[A-Za-z_]\w*", text_part) if word not in KEYWORDS)
            outputs[match.group(1)] = names
    return outputs


def model_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.roots = {}

    def cell(self, instance):
        return re.sub(r"_ASAP7_75t_\w+$", "", self.netlist.masters[instance])

    def connection(self, instance, pin):
        bits = self.netlist.pins[instance].get(pin)
        if not bits:
            return None
        return bits[0]

    # the port behind a net, through buffers, inverters and clock gates
    def root(self, net, through_gates=False):
        key = (net, through_gates)
        if key in self.roots:
            return self.roots[key]
        inverted = 0
        gates = []
        seen = set()
        result = None
        while result is None:
            if net is None:
                result = ("an open pin", inverted, gates)
                break
            if net in seen:
                result = (f"a loop at net {net}", inverted, gates)
                break
            seen.add(net)
            source = self.netlist.driver.get(net)
            if source is None:
                result = (f"net {net}, which has no driver", inverted, gates)
            elif source[0] == "port":
                result = (source[1], inverted, gates)
            elif source[0] == "assign":
                net = source[1]
            else:
                instance = source[1]
                cell = self.cell(instance)
                if re.match(r"(BUF|HB)", cell):
                    net = self.connection(instance, "A")
                elif re.match(r"(INV|CKINV)", cell):
                    inverted ^= 1
                    net = self.connection(instance, "A")
                elif through_gates and cell.startswith("ICG"):
                    gates.append(instance)
                    net = self.connection(instance, "CLK")
                else:
                    result = (f"cell {instance} ({self.netlist.masters[instance]})", inverted, gates)
        self.roots[key] = result
        return result

    # backward from scan_out[chain] to scan_in[chain]
    def chain(self, index):
        net = f"scan_out[{index}]"
        flops = []
        latches = []
        inverted = 0
        seen = set()
        while True:
            if net is None:
                return flops[::-1], latches, inverted, "a scan input pin is unconnected"
            if net in seen:
                return flops[::-1], latches, inverted, f"the chain loops at net {net}"
            seen.add(net)
            source = self.netlist.driver.get(net)
            if source is None:
                return flops[::-1], latches, inverted, f"net {net} has no driver"
            if source[0] == "port":
                if source[1] == f"scan_in[{index}]":
                    return flops[::-1], latches, inverted, None
                return flops[::-1], latches, inverted, f"the chain starts at port {source[1]}"
            if source[0] == "assign":
                if source[1].startswith("const:"):
                    return flops[::-1], latches, inverted, f"net {net} is tied to {source[1][6:]}"
                net = source[1]
                continue
            instance = source[1]
            cell = self.cell(instance)
            if cell.startswith("SDF"):
                flops.append(instance)
                inverted ^= 1
                net = self.connection(instance, "SI")
            elif re.match(r"(DLL|DHL)", cell):
                latches.append(instance)
                net = self.connection(instance, "D")
            elif re.match(r"(BUF|HB)", cell):
                net = self.connection(instance, "A")
            elif re.match(r"(INV|CKINV)", cell):
                inverted ^= 1
                net = self.connection(instance, "A")
            else:
                return flops[::-1], latches, inverted, f"{instance} ({self.netlist.masters[instance]}) drives net {net}"


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a stitched netlist and writes the lengths and inversions for the shift simulation.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="folder of the standard-cell Verilog models")
    parser.add_argument("--macros", nargs="+", required=True, help="Verilog models of the SRAM macros")
    parser.add_argument("--out", required=True, help="folder for chains.txt and plusargs.f")
    args = parser.parse_args()

    for path in [args.netlist, args.cells] + args.macros:
        if not os.path.exists(path):
            print(f"SCAN ERROR: {path} does not exist")
            return 2
    outputs = read_outputs(sorted(glob.glob(os.path.join(args.cells, "*.v"))) + args.macros)

    def outputs_of(master):
        model = model_name(master)
        if model not in outputs:
            raise NetlistError(f"no model for cell {master}")
        return outputs[model]

    try:
        netlist = Netlist(args.netlist, outputs_of)
    except NetlistError as error:
        print(f"SCAN ERROR: {args.netlist}: {error}")
        return 2
    tracer = Tracer(netlist)
    faults = []

    scan_flops = {name for name, master in netlist.masters.items() if master.startswith("SDF")}
    other_flops = sorted(name for name, master in netlist.masters.items()
                         if re.match(r"(DFF|ASYNC_DFF)", master))
    if not scan_flops:
        faults.append("the netlist has no scan flops")
    for chain in range(len(CHAIN_CLOCKS)):
        if f"scan_in[{chain}]" not in netlist.driver:
            faults.append(f"port scan_in[{chain}] is missing")

    # chains
    chains = []
    placed = {}
    for chain, clock in enumerate(CHAIN_CLOCKS):
        flops, latches, inverted, broken = tracer.chain(chain)
        if broken:
            faults.append(f"chain {chain} is broken: {broken}")
        wrong_clock = []
        for flop in flops:
            if flop in placed:
                faults.append(f"flop {flop} is on chains {placed[flop]} and {chain}")
            placed[flop] = chain
            port, clock_inverted, gates = tracer.root(tracer.connection(flop, "CLK"), through_gates=True)
            if port != clock or clock_inverted:
                wrong_clock.append(f"{flop} on {port}{' inverted' if clock_inverted else ''}")
            for gate in gates:
                enable, enable_inverted, _ = tracer.root(tracer.connection(gate, "SE"))
                if enable != "scan_en" or enable_inverted:
                    faults.append(f"clock gate {gate} has its test enable from {enable}")
            enable, enable_inverted, _ = tracer.root(tracer.connection(flop, "SE"))
            if enable != "scan_en" or enable_inverted:
                faults.append(f"flop {flop} of chain {chain} has its scan enable from {enable}")
        if wrong_clock:
            faults.append(f"chain {chain} should be on {clock} alone, but has {len(wrong_clock)} flops elsewhere, such as {wrong_clock[0]}")
        chains.append((chain, clock, len(flops), inverted, latches, flops, broken))

    missing = sorted(scan_flops - set(placed))
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.txt"), "w") as report:
        report.write("chain clock length inverted lockup first last\n")
        for chain, clock, length, inverted, latches, flops, broken in chains:
            first = flops[0] if flops else "-"
            last = flops[-1] if flops else "-"
            report.write(f"{chain} {clock} {length} {inverted} {len(latches)} {first} {last}{' broken' if broken else ''}\n")
    with open(os.path.join(args.out, "plusargs.f"), "w") as plusargs:
        for chain, clock, length, inverted, latches, flops, broken in chains:
            plusargs.write(f"+scan_length{chain}={length} +scan_inverted{chain}={inverted}\n")

    print(f"SCAN {args.netlist}: {len(netlist.masters)} instances, {len(scan_flops)} scan flops, "
          f"{len(other_flops)} other flops")
    print("SCAN chain  clock     length  inverted  lockup latches")
    for chain, clock, length, inverted, latches, flops, broken in chains:
        print(f"SCAN {chain:5d}  {clock:8s}  {length:6d}  {'yes' if inverted else 'no':8s}  {len(latches)}")
    for flop in other_flops:
        print(f"SCAN not a scan flop: {flop} ({netlist.masters[flop]})")
    for fault in faults:
        print(f"SCAN FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
