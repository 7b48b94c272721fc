#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SLICE_UNITS = [
    ("u_flip.u_ptt", "page transition table"),
    ("u_tracker", "conflict tracker"),
    ("u_s1", "lookup pipeline"),
    ("u_lookup", "lookup pipeline"),
    ("u_write_buffer", "lookup pipeline"),
    ("u_lanes", "lane queues"),
    ("u_ord", "output queues"),
    ("u_rsp", "output queues"),
    ("u_flip", "flip unit"),
    ("u_biq", "back-invalidate queue"),
    ("u_regs", "ring node"),
]

SPINE_UNITS = [
    ("u_ingress", "host and device ingress"),
    ("g_lane", "slice lanes"),
    ("u_flip_seq", "flip sequencer"),
    ("u_bi_merge", "merges"),
    ("u_rsp_merge", "merges"),
    ("u_mem0_merge", "merges"),
    ("u_mem1_merge", "merges"),
    ("u_spine_regs", "ring controller"),
]

COLOURS = {
    "conflict tracker": 0xe6194b,
    "lookup pipeline": 0x3cb44b,
    "lane queues": 0x4f7cff,
    "output queues": 0xf58231,
    "flip unit": 0xb36bff,
    "back-invalidate queue": 0x42d4f4,
    "page transition table": 0xf032e6,
    "ring node": 0xbfef45,
    "host and device ingress": 0xffe119,
    "slice lanes": 0x1fa99b,
    "flip sequencer": 0xe8c8ff,
    "merges": 0xc8915a,
    "ring controller": 0xaaffc3,
    "other logic": 0x8c8c8c,
}

BACKGROUND = 0x101014
MACRO_FILL = 0x3c3c46
MACRO_FRAME = 0xd0d0d0
OUTLINE = 0x707080
TEXT = 0xe8e8e8
CLOCK = 0xffffff

SKIPPED_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE_ISLAND = re.compile(r"^spare_i(\d+)_")
SPARE_FRAME = 0xffff00
BUFFER = re.compile(r"^(BUF|CKINV|INV)")
CLOCK_CELL = re.compile(r"^(BUF|CKINV|INV|ICG)")

# DEF orientation codes as KLayout transformations about the origin
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M135, "FE": db.Trans.M45,
}


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    classes = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = words[1]
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, outputs, classes


def statements(def_file, section):
    text = []
    for line in def_file:
        if line.startswith("END " + section):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def route_segments(words):
    segments = []
    layer = None
    point = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            point = None
            index += 2
            continue
        if word == "(" and layer:
            x = words[index + 1]
            y = words[index + 2]
            x = point[0] if x == "*" else int(x)
            y = point[1] if y == "*" else int(y)
            if point is not None and (x, y) != point:
                segments.append((layer, point, (x, y)))
            point = (x, y)
            index = words.index(")", index) + 1
            continue
        if word == "RECT" or word == "VIRTUAL":
            index = words.index(")", index) + 1
            continue
        if word == "+" and index + 1 < len(words) and words[index + 1] not in ("ROUTED", "FIXED", "COVER"):
            layer = None
        index += 1
    return segments


def read_def(path):
    die = None
    components = {}
    nets = {}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                for words in statements(def_file, "COMPONENTS"):
                    if "(" not in words:
                        continue
                    at = words.index("(")
                    components[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
            elif line.startswith("NETS"):
                for words in statements(def_file, "NETS"):
                    pins = []
                    index = 2
                    while index < len(words) and words[index] == "(":
                        pins.append((words[index + 1], words[index + 2]))
                        index += 4
                    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
                    nets[words[1]] = (use, pins)
    return die, components, nets


def read_routes(path, wanted):
    routes = {}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS"):
                for words in statements(def_file, "NETS"):
                    if words[1] in wanted:
                        routes[words[1]] = route_segments(words)
    return routes


# The scripted trunk and H-tree are signal nets in the DEF, so the clock network is followed
# from the nets marked as clock through every buffer, inverter and clock gate.
def clock_network(components, nets, outputs):
    driven = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, (_, pins) in nets.items():
        for cell, pin in pins:
            if cell in components:
                if pin in outputs[components[cell][0]]:
                    driven[cell].append(name)
                else:
                    loads[name].append(cell)
    clock = {name for name, (use, _) in nets.items() if use == "CLOCK"}
    pending = list(clock)
    while pending:
        for cell in loads[pending.pop()]:
            if not CLOCK_CELL.match(components[cell][0]):
                continue
            for net in driven[cell]:
                if net not in clock:
                    clock.add(net)
                    pending.append(net)
    buffers = {cell for net in clock for cell, pin in nets[net][1]
               if cell in components and BUFFER.match(components[cell][0]) and pin in outputs[components[cell][0]]}
    return clock, buffers, loads, driven


def unit_of(name, units):
    for prefix, unit in units:
        if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "\\["):
            return unit
    return None


# Synthesis names most gates without their hierarchy. Such a cell takes the unit that most of
# its neighbours on small signal nets have, spreading out from the named cells.
def assign_units(components, nets, clock, units, max_pins=12):
    unit = {name: unit_of(name, units) for name in components}
    neighbours = collections.defaultdict(list)
    for name, (use, pins) in nets.items():
        if name in clock or use != "SIGNAL" or len(pins) > max_pins:
            continue
        cells = [cell for cell, _ in pins if cell in unit]
        weight = 1.0 / max(1, len(cells) - 1)
        for cell in cells:
            for other in cells:
                if other != cell:
                    neighbours[cell].append((other, weight))
    pending = {name for name, value in unit.items() if value is None}
    while pending:
        votes = {}
        for cell in pending:
            tally = collections.Counter()
            for other, weight in neighbours[cell]:
                if unit[other] is not None:
                    tally[unit[other]] += weight
            if tally:
                votes[cell] = tally.most_common(1)[0][0]
        if not votes:
            break
        unit.update(votes)
        pending -= votes.keys()
    return {name: value or "other logic" for name, value in unit.items()}


# Only clock nets that drive buffers, clock gates, SRAMs or slices are drawn. The leaf nets to
# the registers would cover the cells at this scale.
def tree_nets(components, clock, buffers, loads, classes):
    tree = set()
    for net in clock:
        if all(cell in buffers or components[cell][0].startswith("ICG") or classes.get(components[cell][0]) == "BLOCK"
               for cell in loads[net]):
            tree.add(net)
    return tree


def placed_box(size, x, y, orient, dbu):
    width = int(round(size[0] / dbu))
    height = int(round(size[1] / dbu))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def instance_trans(size, x, y, orient, dbu):
    rotation = db.Trans(ORIENTATIONS[orient], 0, 0)
    outline = db.Box(0, 0, int(round(size[0] / dbu)), int(round(size[1] / dbu))).transformed(rotation)
    return db.Trans(ORIENTATIONS[orient], x - outline.left, y - outline.bottom)


# the buffer chain from the clock port to the main clock pin of every slice
def trunk_nets(components, nets, clock, buffers, loads, driven, blocks, clock_pin):
    driver = {net: cell for cell, outputs in driven.items() for net in outputs}
    inputs = collections.defaultdict(list)
    for net in clock:
        for cell in loads[net]:
            inputs[cell].append(net)
    pending = [net for net in clock
               if any(cell in components and components[cell][0] in blocks and pin == clock_pin
                      for cell, pin in nets[net][1])]
    trunk = set(pending)
    while pending:
        cell = driver.get(pending.pop())
        if cell not in buffers:
            continue
        for net in inputs[cell]:
            if net not in trunk:
                trunk.add(net)
                pending.append(net)
    return trunk


def fill_level(cell, layers, def_path, units, lefs, dbu, gap, blocks=(), clock_pin=None):
    sizes, outputs, classes = lefs
    die, components, nets = read_def(def_path)
    drawn = {name: c for name, c in components.items() if c[0] not in blocks and not SKIPPED_CELL.match(c[0])}
    clock, buffers, loads, driven = clock_network(components, nets, outputs)
    logic = {name: c for name, c in drawn.items() if name not in buffers and classes.get(c[0]) != "BLOCK"}
    unit = assign_units(logic, nets, clock, units)

    # cells, merged by unit across the gaps between them
    regions = collections.defaultdict(db.Region)
    counts = collections.Counter()
    islands = collections.defaultdict(db.Box)
    for name, (macro, x, y, orient) in drawn.items():
        box = placed_box(sizes[macro], x, y, orient, dbu)
        island = SPARE_ISLAND.match(name)
        if island:
            islands[island.group(1)] += box
            counts["spare cells"] += 1
        elif classes.get(macro) == "BLOCK":
            cell.shapes(layers["SRAM"]).insert(box)
            counts["SRAM"] += 1
        elif name in buffers:
            cell.shapes(layers["clock tree"]).insert(box)
            counts["clock buffers"] += 1
        else:
            regions[unit[name]].insert(box)
            counts[unit[name]] += 1
    for name, region in regions.items():
        cell.shapes(layers[name]).insert(region.sized(gap).merged())

    # spare islands, grown so that they show at the picture's scale
    for box in islands.values():
        cell.shapes(layers["spare islands"]).insert(box.enlarged(int(round(1.5 / dbu)), int(round(1.5 / dbu))))
    counts["spare islands"] = len(islands)

    # clock wires down to the last buffers and the clock gates
    tree = tree_nets(components, clock, buffers, loads, classes)
    trunk = trunk_nets(components, nets, clock, buffers, loads, driven, blocks, clock_pin)
    for net, segments in read_routes(def_path, tree | trunk).items():
        layer = layers["clock trunk and H-tree" if net in trunk else "clock tree"]
        for _, start, end in segments:
            cell.shapes(layer).insert(db.Path([db.Point(*start), db.Point(*end)], 0))
    counts["clock tree nets"] = len(tree - trunk)
    counts["trunk nets"] = len(trunk)
    counts["leaf clock nets"] = len(clock - tree - trunk)
    cell.shapes(layers["outline"]).insert(die)
    return die, components, counts


def add_text(cell, layer, label, x, y, height, dbu, centred=False):
    text = db.TextGenerator.default_generator().text(label, dbu, height)
    if centred:
        x -= text.bbox().width() * dbu / 2
    text.move(int(round(x / dbu)), int(round(y / dbu)))
    cell.shapes(layer).insert(text)


def add_legend(top, layers, entries, origin, text_height, columns, column_width, dbu):
    row_height = text_height * 1.8
    for index, label in enumerate(entries):
        x = origin[0] + (index % columns) * column_width
        y = origin[1] - (index // columns) * row_height
        swatch = db.DBox(x, y, x + text_height * 1.6, y + text_height)
        if label.startswith("clock"):
            middle = swatch.center().y
            line = db.DPath([db.DPoint(swatch.left, middle), db.DPoint(swatch.right, middle)], 0)
            top.shapes(layers[label]).insert(line.to_itype(dbu))
        else:
            top.shapes(layers[label]).insert(swatch.to_itype(dbu))
        add_text(top, layers["text"], label, x + text_height * 2.2, y, text_height, dbu)
    rows = (len(entries) + columns - 1) // columns
    return rows * row_height


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", default="build/flow/slice/final/dcoh_slice.def")
    parser.add_argument("--top-def", default="build/flow/top/final/dcoh.def")
    parser.add_argument("--slice-lef", default="build/flow/slice/views/dcoh_slice.lef")
    parser.add_argument("--kit-lef-dir", default=platform)
    parser.add_argument("--png", default="runs/engine_units.png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--clock-pin", default="clk")
    parser.add_argument("--gap", type=float, default=0.2, help="growth of the cells in um, to merge them by unit")
    args = parser.parse_args()

    kit_lefs = [os.path.join(args.kit_lef_dir, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef")]
    lefs = read_lefs(kit_lefs + [args.slice_lef])
    sizes = lefs[0]

    layout = db.Layout()
    layout.dbu = 0.001
    styles = {name: (colour, colour, 1) for name, colour in COLOURS.items()}
    styles["SRAM"] = (MACRO_FILL, MACRO_FRAME, 1)
    styles["clock tree"] = (CLOCK, CLOCK, 1)
    styles["clock trunk and H-tree"] = (CLOCK, CLOCK, 4)
    styles["spare islands"] = (BACKGROUND, SPARE_FRAME, 2)
    styles["outline"] = (OUTLINE, OUTLINE, 1)
    styles["text"] = (TEXT, TEXT, 1)
    layers = {name: layout.layer(number, 0) for number, name in enumerate(styles, start=1)}
    gap = int(round(args.gap / layout.dbu))

    # slice, drawn once and placed at every instance
    slice_cell = layout.create_cell("dcoh_slice")
    _, _, slice_counts = fill_level(slice_cell, layers, args.slice_def, SLICE_UNITS, lefs, layout.dbu, gap)

    # top level with the slices as instances
    top = layout.create_cell("dcoh")
    top_die, top_components, top_counts = fill_level(top, layers, args.top_def, SPINE_UNITS, lefs, layout.dbu, gap,
                                                     blocks=("dcoh_slice",), clock_pin=args.clock_pin)
    slices = {name: c for name, c in top_components.items() if c[0] == "dcoh_slice"}
    for name, (macro, x, y, orient) in sorted(slices.items()):
        if orient not in ("N", "S"):
            sys.exit(f"{name}: unexpected orientation {orient}")
        top.insert(db.CellInstArray(slice_cell.cell_index(),
                                    instance_trans(sizes[macro], x, y, orient, layout.dbu)))

    for level, counts in (("slice", slice_counts), ("top", top_counts)):
        print(level, ", ".join(f"{unit} {count}" for unit, count in counts.most_common()))
    print("slices", ", ".join(f"{name} {c[3]}" for name, c in sorted(slices.items())))

    # slice names at the outer edge, and the legend below the die
    die = top_die.to_dtype(layout.dbu)
    text_height = die.width() / 110
    slice_die = slice_cell.bbox().to_dtype(layout.dbu)
    for name, (macro, x, y, orient) in sorted(slices.items()):
        trans = instance_trans(sizes[macro], x, y, orient, layout.dbu).to_dtype(layout.dbu)
        edge = trans * db.DPoint(slice_die.center().x, slice_die.top - 2.5 * text_height)
        add_text(top, layers["text"], name, edge.x, edge.y - text_height / 2, text_height, layout.dbu, centred=True)
    entries = list(COLOURS) + ["SRAM", "spare islands", "clock tree", "clock trunk and H-tree"]
    legend_top = die.bottom - text_height * 2.5
    legend_height = add_legend(top, layers, entries, (die.left, legend_top), text_height, 6, die.width() / 6,
                               layout.dbu)

    # render
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (name, (fill, frame, width)) in enumerate(styles.items(), start=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if name == "outline" else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    margin = text_height
    area = db.DBox(die.left - margin, legend_top - legend_height - margin, die.right + margin, die.top + margin)
    height = int(round(args.width * area.height() / area.width()))
    view.save_image_with_options(args.png, args.width, height, 1, 3, 0, area, False)
    print(f"wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
