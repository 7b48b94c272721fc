#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

# corner conditions of the kit's libraries
CONDITIONS = {
    "slow": (0.63, 100.0),
    "typical": (0.70, 25.0),
    "fast": (0.77, 0.0),
}
# a clock latency in a timing view may differ from the routed layout's by this much
LATENCY_TOLERANCE_PS = 2.0
GRID_UM = 0.001


class Report:
    def __init__(self):
        self.checked = 0
        self.failed = 0

    def item(self, key, ok, text):
        self.checked += 1
        if not ok:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {key}: {text}")


def side_of(rects, width, height):
    sides = set()
    for x0, y0, x1, y1 in rects:
        if x0 <= GRID_UM:
            sides.add("left")
        if x1 >= width - GRID_UM:
            sides.add("right")
        if y0 <= GRID_UM:
            sides.add("bottom")
        if y1 >= height - GRID_UM:
            sides.add("top")
    return "+".join(sorted(sides)) or "inside"


# DEF

def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / units for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    pins = {}
    if not section:
        return die, pins
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        use = re.search(r"\+ USE (\w+)", block)
        shapes = []
        for port in re.split(r"\+ PORT", block)[1:] or [block]:
            rects = re.findall(r"\+ LAYER (\w+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in rects:
                x0, y0 = orient_point(int(corners[0]), int(corners[1]), orient)
                x1, y1 = orient_point(int(corners[2]), int(corners[3]), orient)
                shapes.append((layer, ((min(x0, x1) + px) / units, (min(y0, y1) + py) / units,
                                       (max(x0, x1) + px) / units, (max(y0, y1) + py) / units)))
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return die, pins


# LEF

def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro:
        return None
    body = macro.group(2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x0, y0, x1, y1 = map(float, words[1:5])
                shapes.append((layer, (x0, y0, x1, y1)))
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    obstructions = {}
    obs = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                obstructions.setdefault(layer, []).append(tuple(map(float, words[1:5])))
    return {
        "name": macro.group(1),
        "size": (float(size.group(1)), float(size.group(2))) if size else None,
        "pins": pins,
        "obstructions": obstructions,
    }


# Liberty

def read_liberty(path):
    text = open(path).read()
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    pins = {}
    buses = {}
    for name, body in split_groups(text, "bus"):
        buses[name] = body
    bus_types = {}
    for name, body in split_groups(text, "type"):
        low = re.search(r"bit_from\s*:\s*(\d+)", body)
        high = re.search(r"bit_to\s*:\s*(\d+)", body)
        if low and high:
            bus_types[name] = (int(low.group(1)), int(high.group(1)))
    for name, body in split_groups(text, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = {"direction": direction.group(1) if direction else "", "body": body}
    for name, body in buses.items():
        kind = re.search(r"bus_type\s*:\s*\"?(\w+)\"?", body)
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if kind and kind.group(1) in bus_types:
            low, high = bus_types[kind.group(1)]
            for bit in range(min(low, high), max(low, high) + 1):
                pins.setdefault(f"{name}[{bit}]", {"direction": direction.group(1) if direction else "", "body": ""})
    return {
        "voltage": float(voltage.group(1)) if voltage else None,
        "temperature": float(temperature.group(1)) if temperature else None,
        "pins": pins,
    }


def split_groups(text, kind):
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        depth = 1
        at = match.end()
        while depth and at < len(text):
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
            at += 1
        yield match.group(1), text[match.end():at - 1]


def clock_tree_latency(body, kind):
    for timing in re.findall(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n\s*\}", body, re.S):
        if re.search(r"timing_type\s*:\s*" + kind + r"\b", timing) and re.search(r"timing_sense\s*:\s*positive_unate", timing):
            rise = re.search(r"cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", timing)
            if rise:
                return float(rise.group(1).split(",")[0])
    return None


def read_clock_report(path):
    figures = {}
    try:
        lines = open(path).readlines()
    except OSError:
        return figures
    for line in lines:
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    return figures


# checks

def close(a, b):
    return abs(a - b) <= GRID_UM


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    remaining = list(second)
    for layer, rect in first:
        match = next((item for item in remaining if item[0] == layer and all(close(a, b) for a, b in zip(rect, item[1]))), None)
        if match is None:
            return False
        remaining.remove(match)
    return True


def check_abstract(report, level, lef, die, def_pins):
    if lef is None:
        report.item(f"{level}_lef:macro", False, "no macro in the abstract")
        return
    width, height = die[2] - die[0], die[3] - die[1]
    ok = lef["size"] is not None and close(lef["size"][0], width) and close(lef["size"][1], height)
    report.item(f"{level}_lef:size", ok, f"{lef['size'][0]:.3f} x {lef['size'][1]:.3f} um in the abstract, {width:.3f} x {height:.3f} um routed"
                if lef["size"] else "no SIZE")

    missing = sorted(set(def_pins) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(def_pins))
    report.item(f"{level}_lef:pins", not missing and not extra,
                f"{len(lef['pins'])} pins in the abstract, {len(def_pins)} routed"
                + (f", missing {' '.join(missing[:8])}" if missing else "") + (f", extra {' '.join(extra[:8])}" if extra else ""))

    faults = 0
    for name in sorted(set(def_pins) & set(lef["pins"])):
        routed, abstract = def_pins[name], lef["pins"][name]
        if routed["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in routed["shapes"]}
            abstract_layers = {layer for layer, _ in abstract["shapes"]}
            if abstract["use"] != routed["use"] or not abstract_layers or not abstract_layers <= layers:
                report.item(f"{level}_lef:pin:{name}", False,
                            f"{abstract['use']} on {' '.join(sorted(abstract_layers)) or 'no layer'}, routed {routed['use']} on {' '.join(sorted(layers))}")
                faults += 1
            continue
        problems = []
        routed_layers = sorted({layer for layer, _ in routed["shapes"]})
        abstract_layers = sorted({layer for layer, _ in abstract["shapes"]})
        if routed_layers != abstract_layers:
            problems.append(f"layer {' '.join(abstract_layers) or 'none'}, routed {' '.join(routed_layers)}")
        routed_side = side_of([rect for _, rect in routed["shapes"]], width, height)
        abstract_side = side_of([rect for _, rect in abstract["shapes"]], width, height)
        if routed_side != abstract_side:
            problems.append(f"side {abstract_side}, routed {routed_side}")
        if not problems and not same_shapes(routed["shapes"], abstract["shapes"]):
            problems.append("shape differs from the routed pin")
        if abstract["direction"] != routed["direction"]:
            problems.append(f"direction {abstract['direction']}, routed {routed['direction']}")
        if problems:
            report.item(f"{level}_lef:pin:{name}", False, ", ".join(problems))
            faults += 1
    placement = {}
    for name in set(def_pins) & set(lef["pins"]):
        pin = lef["pins"][name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layers = "+".join(sorted({layer for layer, _ in pin["shapes"]}))
        where = f"{side_of([rect for _, rect in pin['shapes']], width, height)} {layers}"
        placement[where] = placement.get(where, 0) + 1
    report.item(f"{level}_lef:pin_shapes", faults == 0,
                f"layer, side, shape and direction of {len(set(def_pins) & set(lef['pins']))} pins, {faults} differ ("
                + ", ".join(f"{count} {where}" for where, count in sorted(placement.items())) + ")")


def check_layers(report, level, lef, die, top_layer):
    width, height = die[2] - die[0], die[3] - die[1]
    wanted = [f"M{index}" for index in range(1, int(top_layer[1:]) + 1)]
    bare = []
    for layer in wanted:
        rects = lef["obstructions"].get(layer, [])
        covered = any(x0 <= GRID_UM and y0 <= GRID_UM and x1 >= width - GRID_UM and y1 >= height - GRID_UM for x0, y0, x1, y1 in rects)
        if not covered:
            bare.append(layer)
    report.item(f"{level}_lef:obstructions", not bare,
                f"M1 to {top_layer} blocked over the whole die" if not bare else f"not blocked over the whole die: {' '.join(bare)}")


def check_timing_view(report, level, corner, liberty, def_pins):
    voltage, temperature = CONDITIONS[corner]
    ok = liberty["voltage"] is not None and abs(liberty["voltage"] - voltage) < 0.005 \
        and liberty["temperature"] is not None and abs(liberty["temperature"] - temperature) < 0.5
    report.item(f"{level}_lib_{corner}:conditions", ok,
                f"{liberty['voltage']} V, {liberty['temperature']} C, {voltage} V and {temperature} C wanted")
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(signals) - set(liberty["pins"]))
    extra = sorted(set(liberty["pins"]) - set(signals))
    wrong = sorted(name for name in set(signals) & set(liberty["pins"])
                   if liberty["pins"][name]["direction"].upper() != signals[name]["direction"].upper())
    report.item(f"{level}_lib_{corner}:pins", not missing and not extra and not wrong,
                f"{len(liberty['pins'])} pins in the view, {len(signals)} routed"
                + (f", missing {' '.join(missing[:8])}" if missing else "") + (f", extra {' '.join(extra[:8])}" if extra else "")
                + (f", direction differs on {' '.join(wrong[:8])}" if wrong else ""))


def check_clock_latency(report, corner, liberty, clock_report):
    clock = liberty["pins"].get("clk")
    figures = read_clock_report(clock_report)
    for kind, figure in (("min_clock_tree_path", "min"), ("max_clock_tree_path", "max")):
        key = f"slice_lib_{corner}:clk_{figure}_latency"
        view = clock_tree_latency(clock["body"], kind) if clock else None
        routed = float(figures[figure]) if figure in figures else None
        if view is None or routed is None:
            report.item(key, False, f"{'no ' + kind + ' at clk in the view' if view is None else 'no routed figure in ' + clock_report}")
            continue
        report.item(key, abs(view - routed) <= LATENCY_TOLERANCE_PS,
                    f"{view:.1f} ps in the view, {routed:.1f} ps in the routed slice over {figures.get('sinks', '?')} sinks")


# constraints of each sign-off configuration

SOURCED = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] ([\w.]+)\]", re.M)


def mode_files(config, seen=None):
    seen = seen if seen is not None else set()
    if config in seen:
        return []
    seen.add(config)
    with open(config, "rb") as file:
        data = tomllib.load(file)
    found = []
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        found += mode_files(include, seen)
    for mode in data.get("mode", []):
        found += [(mode["name"], sdc) for sdc in mode.get("sdc", [])]
    return found


def check_constraints(report, handoff_dir, configs):
    for config in configs:
        name = os.path.splitext(os.path.basename(config))[0]
        modes = mode_files(config)
        report.item(f"sdc:{name}", bool(modes), f"{len(modes)} mode files in {config}")
        for mode, source in modes:
            files = [source]
            while files:
                path = files.pop()
                copy = os.path.join(handoff_dir, os.path.basename(path))
                key = f"sdc:{name}:{mode}:{os.path.basename(path)}"
                if not os.path.isfile(copy):
                    report.item(key, False, f"{path} is not in the hand-off")
                    continue
                text = open(path).read()
                report.item(key, open(copy).read() == text,
                            f"{copy} {'equals' if open(copy).read() == text else 'differs from'} {path}")
                files += [os.path.join(os.path.dirname(path), body) for body in SOURCED.findall(text)]


def pairs(values):
    found = {}
    for value in values or []:
        corner, path = value.split("=", 1)
        found[corner] = path
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def")
    parser.add_argument("--slice-lef")
    parser.add_argument("--slice-lib", action="append", help="CORNER=PATH")
    parser.add_argument("--slice-clock", action="append", help="CORNER=PATH")
    parser.add_argument("--top-def")
    parser.add_argument("--top-lef")
    parser.add_argument("--top-lib", action="append", help="CORNER=PATH")
    parser.add_argument("--sdc-dir", help="the hand-off's SDC folder")
    parser.add_argument("--signoff", action="append", help="a sign-off configuration whose mode files the hand-off holds")
    args = parser.parse_args()

    # the views are checked together or not at all, and the constraints likewise
    views = [args.slice_def, args.slice_lef, args.slice_lib, args.slice_clock, args.top_def, args.top_lef, args.top_lib]
    if any(views) and not all(views):
        parser.error("every view option is needed once one is given")
    if bool(args.sdc_dir) != bool(args.signoff):
        parser.error("--sdc-dir and --signoff go together")
    if not any(views) and not args.sdc_dir:
        parser.error("nothing to check")
    report = Report()

    if all(views):
        check_layouts(report, args)
    if args.sdc_dir:
        check_constraints(report, args.sdc_dir, args.signoff)

    print(f"{report.checked} checks, {report.failed} failed")
    return 1 if report.failed else 0


def check_layouts(report, args):
    die, pins = read_def(args.slice_def)
    slice_lef = read_lef(args.slice_lef)
    check_abstract(report, "slice", slice_lef, die, pins)
    if slice_lef:
        check_layers(report, "slice", slice_lef, die, "M5")
    clocks = pairs(args.slice_clock)
    for corner, path in pairs(args.slice_lib).items():
        liberty = read_liberty(path)
        check_timing_view(report, "slice", corner, liberty, pins)
        check_clock_latency(report, corner, liberty, clocks.get(corner, ""))

    die, pins = read_def(args.top_def)
    top_lef = read_lef(args.top_lef)
    check_abstract(report, "top", top_lef, die, pins)
    if top_lef:
        check_layers(report, "top", top_lef, die, "M7")
    for corner, path in pairs(args.top_lib).items():
        check_timing_view(report, "top", corner, read_liberty(path), pins)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, AttributeError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"check_views: an input cannot be read: {error}")
        sys.exit(2)
