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


class Chain:
    def __init__(self):
        self.flops = []
        self.latches = []
        self.blocks = []
        self.steps = []
        self.inverted = 0
        self.broken = None

    def close(self, broken=None):
        self.broken = broken
        for items in (self.flops, self.latches, self.blocks, self.steps):
            items.reverse()
        return self


class Tracer:
    # blocks gives, for a hardened block's master, the length, inversion and end latch of each chain
    def __init__(self, netlist, blocks=None):
        self.netlist = netlist
        self.blocks = blocks or {}
        self.roots = {}

    def cell(self, instance):
        return re.sub(r"_ASAP7_75t_\w+$", "", self.netlist.masters[instance])

    def connection(self, instance, pin, bit=None):
        bits = self.netlist.pins[instance].get(pin)
        if not bits:
            return None
        if bit is None:
            return bits[0]
        return bits[len(bits) - 1 - bit] if bit < len(bits) else None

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
        found = Chain()
        net = f"scan_out[{index}]"
        seen = set()
        while True:
            if net is None:
                return found.close("a scan input pin is unconnected")
            if net in seen:
                return found.close(f"the chain loops at net {net}")
            seen.add(net)
            source = self.netlist.driver.get(net)
            if source is None:
                return found.close(f"net {net} has no driver")
            if source[0] == "port":
                if source[1] == f"scan_in[{index}]":
                    return found.close()
                return found.close(f"the chain starts at port {source[1]}")
            if source[0] == "assign":
                if source[1].startswith("const:"):
                    return found.close(f"net {net} is tied to {source[1][6:]}")
                net = source[1]
                continue
            instance = source[1]
            cell = self.cell(instance)
            master = self.netlist.masters[instance]
            if master in self.blocks:
                if source[2] != f"scan_out[{index}]":
                    return found.close(f"{instance} drives net {net} from its pin {source[2]}")
                found.blocks.append(instance)
                found.steps.append("block")
                found.inverted ^= self.blocks[master][index][1]
                net = self.connection(instance, "scan_in", index)
            elif cell.startswith("SDF"):
                found.flops.append(instance)
                found.steps.append("flop")
                found.inverted ^= 1
                net = self.connection(instance, "SI")
            elif re.match(r"(DLL|DHL)", cell):
                found.latches.append(instance)
                found.steps.append("latch")
                net = self.connection(instance, "D")
            elif re.match(r"(BUF|HB)", cell):
                net = self.connection(instance, "A")
            elif re.match(r"(INV|CKINV)", cell):
                found.inverted ^= 1
                net = self.connection(instance, "A")
            else:
                return found.close(f"{instance} ({master}) drives net {net}")


def read_netlist(path, outputs_of):
    try:
        return Netlist(path, outputs_of), None
    except NetlistError as error:
        return None, f"SCAN ERROR: {path}: {error}"


# chains of one level: order, clocks, scan enables and coverage
def trace_level(netlist, tracer, faults, label=""):
    scan_flops = {name for name, master in netlist.masters.items() if master.startswith("SDF")}

    # A spare flop stays off the chains until an ECO clocks it.
    idle_spares = {name for name in scan_flops if name.startswith("spare_")
                   and tracer.root(tracer.connection(name, "CLK"), through_gates=True)[0] not in CHAIN_CLOCKS}
    scan_flops -= idle_spares
    if not scan_flops:
        faults.append(f"{label}the netlist has no scan flops")
    for chain in range(len(CHAIN_CLOCKS)):
        if f"scan_in[{chain}]" not in netlist.driver:
            faults.append(f"{label}port scan_in[{chain}] is missing")

    chains = []
    placed = {}
    for chain, clock in enumerate(CHAIN_CLOCKS):
        found = tracer.chain(chain)
        if found.broken:
            faults.append(f"{label}chain {chain} is broken: {found.broken}")
        wrong_clock = []
        for flop in found.flops:
            if flop in placed:
                faults.append(f"{label}flop {flop} is on chains {placed[flop]} and {chain}")
            placed[flop] = chain
            port, clock_inverted, gates = tracer.root(tracer.connection(flop, "CLK"), through_gates=True)
            if port != clock or clock_inverted:
                wrong_clock.append(f"{flop} on {port}{' inverted' if clock_inverted else ''}")
            for gate in gates:
                enable, enable_inverted, _ = tracer.root(tracer.connection(gate, "SE"))
                if enable != "scan_en" or enable_inverted:
                    faults.append(f"{label}clock gate {gate} has its test enable from {enable}")
            enable, enable_inverted, _ = tracer.root(tracer.connection(flop, "SE"))
            if enable != "scan_en" or enable_inverted:
                faults.append(f"{label}flop {flop} of chain {chain} has its scan enable from {enable}")
        if wrong_clock:
            faults.append(f"{label}chain {chain} should be on {clock} alone, but has {len(wrong_clock)} flops elsewhere, such as {wrong_clock[0]}")
        chains.append((chain, clock, found))

    missing = sorted(scan_flops - set(placed))
    if missing:
        faults.append(f"{label}{len(missing)} scan flops are on no chain, such as {missing[0]}")
    other_flops = sorted(name for name, master in netlist.masters.items() if re.match(r"(DFF|ASYNC_DFF)", master))
    return chains, scan_flops, other_flops


# A top chain runs from scan_in through the same chain of every slice, as the RTL wires
# them, and then through the spine's flops and a lockup latch to scan_out. Each slice's
# chain ends in its own latch.
def check_top_chains(netlist, tracer, chains, slices, slice_chains, faults):
    for instance in slices:
        for pin, port in (("clk", "clk"), ("ring_clk", "ring_clk"), ("scan_en", "scan_en"), ("scan_mode", "scan_mode")):
            source, inverted, _ = tracer.root(tracer.connection(instance, pin))
            if source != port or inverted:
                faults.append(f"pin {pin} of {instance} comes from {source}{' inverted' if inverted else ''}, not {port}")
    for chain, clock, found in chains:
        if found.broken:
            continue
        if found.blocks != slices:
            faults.append(f"chain {chain} passes through the slices {' '.join(found.blocks)}, not {' '.join(slices)} in that order")
        if "block" in found.steps and "flop" in found.steps:
            last_block = len(found.steps) - 1 - found.steps[::-1].index("block")
            first_flop = found.steps.index("flop")
            if first_flop < last_block:
                faults.append(f"chain {chain} has spine flops before its last slice")
        if "flop" in found.steps:
            last_flop = len(found.steps) - 1 - found.steps[::-1].index("flop")
            if "latch" not in found.steps[last_flop:]:
                faults.append(f"chain {chain} leaves the spine with no lockup latch")
        if not slice_chains[chain][2]:
            faults.append(f"chain {chain} of the slice does not end in a lockup latch")


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a stitched netlist and writes the lengths and inversions for the shift simulation.")
    parser.add_argument("--netlist", required=True, help="the slice, or the top level with --slice-netlist")
    parser.add_argument("--slice-netlist", help="the slice placed in every dcoh_slice instance of the top level")
    parser.add_argument("--cells", required=True, help="folder of the standard-cell Verilog models")
    parser.add_argument("--macros", nargs="+", required=True, help="Verilog models of the SRAM macros")
    parser.add_argument("--out", required=True, help="folder for chains.txt and plusargs.f")
    args = parser.parse_args()

    for path in [args.netlist, args.cells] + args.macros + ([args.slice_netlist] if args.slice_netlist else []):
        if not os.path.exists(path):
            print(f"SCAN ERROR: {path} does not exist")
            return 2
    outputs = read_outputs(sorted(glob.glob(os.path.join(args.cells, "*.v"))) + args.macros)

    def outputs_of(master):
        model = model_name(master)
        if model not in outputs:
            raise NetlistError(f"no model for cell {master}")
        return outputs[model]

    faults = []
    blocks = {}
    slice_chains = None
    if args.slice_netlist:
        slice_netlist, error = read_netlist(args.slice_netlist, outputs_of)
        if error:
            print(error)
            return 2
        if slice_netlist.module != "dcoh_slice":
            print(f"SCAN ERROR: {args.slice_netlist} holds {slice_netlist.module}, not dcoh_slice")
            return 2
        found, _, _ = trace_level(slice_netlist, Tracer(slice_netlist), faults, "slice ")
        slice_chains = [(len(chain.flops), chain.inverted, chain.steps[-1:] == ["latch"]) for _, _, chain in found]
        blocks["dcoh_slice"] = slice_chains
        outputs["dcoh_slice"] = {name for name, direction in slice_netlist.port_dirs.items() if direction == "output"}
        print("SCAN slice chains of " + ", ".join(f"{length}" for length, _, _ in slice_chains) + " flops")

    netlist, error = read_netlist(args.netlist, outputs_of)
    if error:
        print(error)
        return 2
    tracer = Tracer(netlist, blocks)
    chains, scan_flops, other_flops = trace_level(netlist, tracer, faults)
    slices = sorted(name for name, master in netlist.masters.items() if master == "dcoh_slice")
    if args.slice_netlist:
        if len(slices) != 8:
            faults.append(f"the top level has {len(slices)} slices, not 8")
        check_top_chains(netlist, tracer, chains, slices, slice_chains, faults)

    def length(chain, found):
        inside = slice_chains[chain][0] * len(found.blocks) if slice_chains else 0
        return len(found.flops) + inside

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.txt"), "w") as report:
        report.write("chain clock length inverted lockup slices first last\n")
        for chain, clock, found in chains:
            first = found.flops[0] if found.flops else "-"
            last = found.flops[-1] if found.flops else "-"
            report.write(f"{chain} {clock} {length(chain, found)} {found.inverted} {len(found.latches)} {len(found.blocks)} "
                         f"{first} {last}{' broken' if found.broken else ''}\n")
    with open(os.path.join(args.out, "plusargs.f"), "w") as plusargs:
        for chain, clock, found in chains:
            plusargs.write(f"+scan_length{chain}={length(chain, found)} +scan_inverted{chain}={found.inverted}\n")

    print(f"SCAN {args.netlist}: {len(netlist.masters)} instances, {len(scan_flops)} scan flops, "
          f"{len(other_flops)} other flops")
    if args.slice_netlist:
        print("SCAN chain  clock     length  inverted  spine flops  slices  lockup latches")
        for chain, clock, found in chains:
            print(f"SCAN {chain:5d}  {clock:8s}  {length(chain, found):6d}  {'yes' if found.inverted else 'no':8s}  "
                  f"{len(found.flops):11d}  {len(found.blocks):6d}  {len(found.latches)} + {len(found.blocks)} in the slices")
    else:
        print("SCAN chain  clock     length  inverted  lockup latches")
        for chain, clock, found in chains:
            print(f"SCAN {chain:5d}  {clock:8s}  {len(found.flops):6d}  {'yes' if found.inverted else 'no':8s}  {len(found.latches)}")
    for flop in other_flops:
        print(f"SCAN not a scan flop: {flop} ({netlist.masters[flop]})")
    for fault in faults:
        print(f"SCAN FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
