#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_256x64.lef",
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FLIPPED = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# targets of the specification and the floorplan, by level
SLICE = {
    "utilization": (0.44, 0.56),
    "top_layer": "M5",
    "supply_layers": {"M5"},
    "halo": 2.0,
    "chains": {"clk": 8, "ring_clk": 1},
}
TOP = {
    "utilization": None,
    "top_layer": "M7",
    "supply_layers": {"M9"},
    "halo": 2.0,
    "chains": {"clk": 8, "ring_clk": 1},
}


class Design:
    def __init__(self):
        self.masters = {}
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}
        self.stripes = []
        self.blockages = []


def read_lef(path, design):
    master = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "size": (0.0, 0.0), "class": "", "pins": {}}
                design.masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master["name"]:
                    master = None


def statements(path, section):
    """The statements of one DEF section, each as a list of words."""
    inside = False
    text = []
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                break
            text.append(line)
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path, design):
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / design.units for word in words if re.fullmatch(r"-?\d+", word)]
                design.die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                x, y = float(words[3]) / design.units, float(words[4]) / design.units
                count, step = int(words[7]), float(words[11]) / design.units
                site = design.masters.get(words[2], {"size": (step, 0.27)})["size"]
                design.rows.append((x, y, x + count * step, y + site[1]))
            elif words[0] == "COMPONENTS":
                break
    for words in statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (float(words[index + 2]) / design.units, float(words[index + 3]) / design.units, words[index + 5], word)
        design.components[name] = {"master": master, "place": place}
    for words in statements(path, "PINS"):
        pin = {"name": words[1], "use": "SIGNAL", "direction": "INPUT", "shapes": [], "place": None}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["shapes"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (float(words[index + 2]) / design.units, float(words[index + 3]) / design.units)
        design.pins.setdefault(words[1], pin)
    for words in statements(path, "BLOCKAGES"):
        if "LAYER" in words and "RECT" in words:
            numbers = [float(word) / design.units for word in words[words.index("RECT"):] if re.fullmatch(r"-?\d+", word)]
            design.blockages.append((words[words.index("LAYER") + 1],) + tuple(numbers[:4]))
    for words in statements(path, "NETS"):
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        design.nets[words[1]] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
    for words in statements(path, "SPECIALNETS"):
        design.special_layers[words[1]] = {word for word in words if word in LAYERS}
        stripes = re.findall(r"(M\d) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", " ".join(words))
        for layer, x1, y1, x2, y2 in stripes:
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            design.stripes.append((words[1], layer) + tuple(float(v) / design.units for v in (x1, y1, x2, y2)))
    design.components = {name.replace("\\", ""): value for name, value in design.components.items()}


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def box(design, name):
    component = design.components[name]
    width, height = design.masters[component["master"]]["size"]
    x, y, orient, _ = component["place"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


class Report:
    def __init__(self):
        self.failures = []

    def check(self, key, good, message):
        print(("ok   " if good else "FAIL ") + key + ": " + message)
        if not good:
            self.failures.append(key)


def edge_of(design, pin):
    x, y = pin["place"]
    x0, y0, x1, y1 = design.die
    distances = {"left": x - x0, "right": x1 - x, "bottom": y - y0, "top": y1 - y}
    return min(distances, key=distances.get)


def macros(design, master_pattern):
    found = [name for name, component in design.components.items()
             if fnmatch.fnmatch(component["master"], master_pattern)]
    return sorted(found)


def check_common(design, settings, targets, report):
    top_layer = targets["top_layer"]
    report.check("settings:routing", settings.get("MAX_ROUTING_LAYER") == top_layer,
                 "MAX_ROUTING_LAYER is %s, the level routes to %s" % (settings.get("MAX_ROUTING_LAYER"), top_layer))
    high = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")
            and any(LAYERS.index(layer) > LAYERS.index(top_layer) for layer in pin["shapes"])]
    report.check("layers:signal_pins", not high, "%d signal pins above %s %s" % (len(high), top_layer, high[:3]))
    supply = {layer for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND") for layer in pin["shapes"]}
    report.check("layers:supply_pins", bool(supply) and supply <= targets["supply_layers"],
                 "supply pins on %s, wanted %s" % (sorted(supply), sorted(targets["supply_layers"])))

    unplaced = [name for name, component in design.components.items() if component["place"] is None]
    report.check("placement:placed", not unplaced, "%d instances unplaced %s" % (len(unplaced), unplaced[:3]))

    core = (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[3] for row in design.rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in design.components.items():
        master = design.masters[component["master"]]
        if master["class"].startswith(("CORE", "BLOCK")) and not re.match(r"(FILLER|DECAP)", component["master"]):
            used += master["size"][0] * master["size"][1]
    utilization = used / core_area
    if targets["utilization"]:
        low, high_bound = targets["utilization"]
        report.check("utilization", low <= utilization <= high_bound,
                     "%.1f%% of the core (%.0f um2), wanted %.0f%% to %.0f%%"
                     % (100 * utilization, core_area, 100 * low, 100 * high_bound))

    halo = targets["halo"]
    blocks = [name for name, component in design.components.items()
              if design.masters[component["master"]]["class"].startswith("BLOCK") and component["place"]]
    kept_out = []
    for name in blocks:
        x0, y0, x1, y1 = box(design, name)
        zone = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
        for row in design.rows:
            if overlaps(row, zone):
                kept_out.append("row at %.2f under %s" % (row[1], name))
                break
    report.check("keepout:rows", not kept_out, "%d macros with rows inside their %.1f um halo %s"
                 % (len(kept_out), halo, kept_out[:3]))
    return core


def chain_check(design, targets, report, block_pins):
    """Follows every chain from scan_in[i] to scan_out[i] and checks its clock."""
    drivers = {}
    loads = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                direction = design.pins.get(pin, {}).get("direction", "INPUT")
                if direction == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = design.masters.get(design.components.get(inst, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net

    def master_of(inst):
        return design.components[inst]["master"]

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            master = master_of(source)
            if master.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    scan_cells = {name for name, component in design.components.items() if component["master"].startswith("SDF")}
    # spare flops join a chain only once an ECO clocks them
    scan_cells -= {name for name in scan_cells if name.startswith("spare_") and clock_port(name) is None}

    def scan_steps(net, depth=0):
        """The next scan inputs on a net, through buffers that lead only to one."""
        steps = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                steps += [(inst, pin)] if pin.startswith("scan_out") else []
            elif (inst in scan_cells and pin == "SI") or (master_of(inst).startswith("DLL") and pin == "D") \
                    or (master_of(inst), pin) in block_pins:
                steps.append((inst, pin))
        if steps or depth > 64:
            return steps
        for inst, pin in loads.get(net, []):
            if inst != "PIN" and re.match(r"(BUF|INV|HB)", master_of(inst)) and pin == "A":
                steps += scan_steps(net_of.get((inst, "Y")), depth + 1)
        return steps
    visited = set()
    clocks_seen = {}
    problems = []
    for index in range(sum(targets["chains"].values())):
        net = net_of.get(("PIN", "scan_in[%d]" % index))
        clocks = set()
        length = 0
        ended = False
        for _ in range(len(scan_cells) + 64):
            steps = scan_steps(net)
            if len(steps) != 1:
                problems.append("chain %d stops after %d cells at net %s" % (index, length, net))
                break
            inst, pin = steps[0]
            if inst == "PIN":
                ended = True
                break
            if inst in scan_cells:
                visited.add(inst)
                length += 1
                clocks.add(clock_port(inst))
                net = net_of.get((inst, "QN"))
            elif master_of(inst).startswith("DLL"):
                net = net_of.get((inst, "Q"))
            else:
                net = net_of.get((inst, "scan_out[%d]" % index))
        if ended:
            clocks_seen[index] = clocks
        if len(clocks) > 1:
            problems.append("chain %d mixes clocks %s" % (index, sorted(str(clock) for clock in clocks)))
    report.check("scan:chains", not problems and len(clocks_seen) == sum(targets["chains"].values()),
                 "%d of %d chains reach their scan_out %s" % (len(clocks_seen), sum(targets["chains"].values()), problems[:3]))
    counts = {}
    for clocks in clocks_seen.values():
        for clock in clocks:
            counts[clock] = counts.get(clock, 0) + 1
    report.check("scan:clocks", counts == targets["chains"] and all(len(c) == 1 for c in clocks_seen.values()),
                 "chains by clock %s, wanted %s" % (counts, targets["chains"]))
    missed = scan_cells - visited
    report.check("scan:coverage", not missed, "%d of %d scan flops outside every chain %s"
                 % (len(missed), len(scan_cells), sorted(missed)[:3]))


def check_slice(design, settings, report):
    targets = SLICE
    core = check_common(design, settings, targets, report)
    x0, y0, x1, y1 = design.die
    width = x1 - x0

    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or name == "clk":
            continue
        edge = edge_of(design, pin)
        if name.startswith("ring_in"):
            wanted, layers = "left", {"M4", "M2"}
        elif name.startswith("ring_out"):
            wanted, layers = "right", {"M4", "M2"}
        else:
            wanted, layers = "bottom", {"M5"}
        if edge != wanted or not set(pin["shapes"]) <= layers:
            wrong.append("%s on %s %s" % (name, edge, "/".join(pin["shapes"])))
    report.check("pins:sides", not wrong, "%d pins off their edge or layer %s" % (len(wrong), wrong[:3]))

    # clk stands at the centre of the slice, so that R0 and R180 put it at the same place
    clock_x, clock_y = design.pins["clk"]["place"]
    centre_x, centre_y = x0 + width / 2, (y0 + y1) / 2
    report.check("pins:clk", abs(clock_x - centre_x) < 0.1 and abs(clock_y - centre_y) < 0.1
                 and design.pins["clk"]["shapes"] == ["M5"],
                 "clk at %.2f, %.2f on %s, the centre is %.2f, %.2f" % (clock_x, clock_y,
                 "/".join(design.pins["clk"]["shapes"]), centre_x, centre_y))
    beside = [side for side in (-1, 1) if any(
        layer == "M5" and bx1 <= clock_x + side * 0.1 <= bx2 and by1 <= clock_y - 0.5 and by2 >= clock_y + 0.5
        for layer, bx1, by1, bx2, by2 in design.blockages)]
    report.check("pins:clk_keepout", len(beside) == 2, "M5 keep-out on %d of the 2 sides of clk" % len(beside))
    ring = [design.pins[name]["place"][1] for name in design.pins if name.startswith(("ring_in", "ring_out"))]
    report.check("pins:ring", bool(ring) and max(ring) < y0 + 0.25 * (y1 - y0),
                 "ring pins up to %.1f um from the pin edge" % (max(ring) - y0 if ring else -1))

    filters = macros(design, "fakeram_256x128")
    boxes = [box(design, name) for name in filters]
    orients = [FLIPPED[design.components[name]["place"][2]] for name in filters]
    flush = all(abs(b[3] - core[3]) < 0.3 for b in boxes)
    report.check("macros:filter_flush", len(filters) == 4 and flush,
                 "%d filter SRAMs, tops at %s, core top %.2f" % (len(filters), [round(b[3], 2) for b in boxes], core[3]))
    pairs = sorted(zip(boxes, orients, filters))
    facing = len(pairs) == 4
    gaps = []
    for left, right in (pairs[0:2], pairs[2:4]) if facing else ():
        gap = right[0][0] - left[0][2]
        gaps.append(round(gap, 2))
        facing = facing and left[1] == "MY" and right[1] == "R0" and 18.0 <= gap <= 22.0
    report.check("macros:filter_pairs", facing, "orientations %s, channels %s um" % ([p[1] for p in pairs], gaps))
    bias = macros(design, "fakeram_256x64")
    bias_ok = False
    if len(bias) == 1:
        b = box(design, bias[0])
        orient = FLIPPED[design.components[bias[0]]["place"][2]]
        at_right = abs(b[2] - core[2]) < 0.3 and orient == "R0"
        at_left = abs(b[0] - core[0]) < 0.3 and orient == "MY"
        bias_ok = (at_right or at_left) and b[1] - core[1] < 20.0
    report.check("macros:bias", bias_ok, "bias SRAM %s" % [(name, design.components[name]["place"]) for name in bias])
    chain_check(design, targets, report, set())


def check_top(design, settings, report):
    targets = TOP
    check_common(design, settings, targets, report)
    x0, y0, x1, y1 = design.die

    slices = sorted(macros(design, "dcoh_slice"), key=lambda name: int(re.sub(r"\D", "", name) or 0))
    boxes = {name: box(design, name) for name in slices}
    orients = {name: FLIPPED[design.components[name]["place"][2]] for name in slices}
    rows_ok = len(slices) == 8
    for index, name in enumerate(slices):
        wanted = "R0" if index < 4 else "R180"
        rows_ok = rows_ok and orients[name] == wanted
    report.check("macros:orientation", rows_ok, "slices %s" % [orients[name] for name in slices])
    if len(slices) == 8:
        top_row = [boxes[name] for name in slices[:4]]
        bottom_row = [boxes[name] for name in slices[4:]]
        aligned = all(abs(top_row[i][0] - bottom_row[i][0]) < 0.01 for i in range(4))
        ordered = all(top_row[i][2] < top_row[i + 1][0] for i in range(3)) and top_row[0][1] > bottom_row[0][3]
        channels = [round(top_row[i + 1][0] - top_row[i][2], 3) for i in range(3)]
        margin = top_row[0][0] - x0
        spine = top_row[0][1] - bottom_row[0][3]
        report.check("macros:columns", aligned and ordered and max(channels) <= 12.0 and 7.0 <= margin <= 10.0,
                     "channels %s um, left margin %.2f um" % (channels, margin))
        report.check("macros:spine", 30.0 <= spine <= 50.0, "spine %.2f um tall" % spine)

        # M6 straps over the slices: each net at most 10 um apart, and alike in R0 and R180
        seen = {}
        for name in slices:
            bx0, by0, bx1, by1 = boxes[name]
            height = by1 - by0
            for net in ("VDD", "VSS"):
                ys = sorted({round((s[3] - by0) if orients[name] == "R0" else (height - (s[3] - by0)), 3)
                             for s in design.stripes if s[0] == net and s[1] == "M6" and s[3] == s[5]
                             and by0 <= s[3] <= by1 and s[2] <= bx0 and s[4] >= bx1})
                seen[(name, net)] = ys
        gaps = [max(b - a for a, b in zip([0.0] + ys, ys + [boxes[name][3] - boxes[name][1]]))
                for (name, net), ys in seen.items()]
        alike = all(seen[(name, net)] == seen[(slices[0], net)] for name in slices for net in ("VDD", "VSS"))
        report.check("grid:m6_over_slices", bool(gaps) and max(gaps) <= 10.0 and alike,
                     "largest gap %.2f um, alike in R0 and R180: %s" % (max(gaps) if gaps else -1, alike))

        def centre(names):
            places = [design.pins[name]["place"][0] for name in names]
            return (min(places) + max(places)) / 2 if places else None
        spans = {"dev": (top_row[1][2], top_row[2][0]), "mem0": (bottom_row[0][2], bottom_row[1][0]),
                 "mem1": (bottom_row[2][2], bottom_row[3][0])}
        for group, edge in (("dev", "top"), ("mem0", "bottom"), ("mem1", "bottom")):
            names = [name for name in design.pins if name.startswith(group + "_")]
            middle = centre(names)
            good = bool(names) and all(edge_of(design, design.pins[name]) == edge and design.pins[name]["shapes"] == ["M7"]
                                       for name in names) and spans[group][0] <= middle <= spans[group][1]
            report.check("pins:" + group, good, "%d pins centred at %s, channel %s"
                         % (len(names), middle and round(middle, 2), [round(v, 2) for v in spans[group]]))

    left = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")
            and not name.startswith(("dev_", "mem0_", "mem1_"))]
    wrong = [name for name in left if edge_of(design, design.pins[name]) != "left" or design.pins[name]["shapes"] != ["M6"]]
    report.check("pins:left", not wrong, "%d of %d left-edge pins elsewhere %s" % (len(wrong), len(left), wrong[:3]))
    clock = design.pins.get("clk", {}).get("place")
    report.check("pins:clk", bool(clock) and clock[0] - x0 < 8.0 and clock[1] - y0 < 8.0,
                 "clk at %s, the lower-left corner" % (clock,))
    chain_check(design, targets, report, {("dcoh_slice", "scan_in[%d]" % index) for index in range(9)})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    design = Design()
    try:
        for lef in [os.path.join(PLATFORM, path) for path in CELL_LEFS] + arguments.lef:
            read_lef(lef, design)
        read_def(arguments.def_file, design)
        settings = read_config(arguments.config)
    except (OSError, ValueError, IndexError) as error:
        print("FAIL read: %s" % error)
        return 1
    report = Report()
    if arguments.level == "slice":
        check_slice(design, settings, report)
    else:
        check_top(design, settings, report)
    print("%d failed" % len(report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
