#!/usr/bin/env python3
"""Picture of the slice's functional ECO: the routed slice after the ECO, with the cells that
the ECO added and the sites of the start cells that it removed drawn over the kept cells."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

from unit_picture import SKIPPED_CELL, add_legend, add_text, placed_box, read_def, read_lefs

STYLES = {
    "kept cells": (0x4a4a58, 0x4a4a58, 1),
    "SRAM": (0x3c3c46, 0xd0d0d0, 1),
    "added by the ECO": (0xff3b30, 0xff3b30, 1),
    "removed by the ECO": (0x30c8ff, 0x30c8ff, 1),
    "outline": (0x707080, 0x707080, 1),
    "text": (0xe8e8e8, 0xe8e8e8, 1),
}


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", default="build/flow/slice/final/dcoh_slice.def")
    parser.add_argument("--eco-def", default="build/eco/slice/final/dcoh_slice.def")
    parser.add_argument("--png", default="runs/slice_eco.png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    lefs = read_lefs([os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef")])
    sizes, _, classes = lefs
    _, start, _ = read_def(args.start_def)
    die, eco, _ = read_def(args.eco_def)

    layout = db.Layout()
    layout.dbu = 0.001
    layers = {name: layout.layer(number, 0) for number, name in enumerate(STYLES, start=1)}
    top = layout.create_cell("dcoh_slice")

    # each added cell grown by 0.5 um, so that single gates show at this scale
    grow = int(round(0.5 / layout.dbu))
    counts = {"kept": 0, "added": 0, "removed": 0}
    added = db.Region()
    removed = db.Region()
    for name, (macro, x, y, orient) in eco.items():
        if SKIPPED_CELL.match(macro):
            continue
        box = placed_box(sizes[macro], x, y, orient, layout.dbu)
        if classes.get(macro) == "BLOCK":
            top.shapes(layers["SRAM"]).insert(box)
        elif name in start:
            top.shapes(layers["kept cells"]).insert(box)
            counts["kept"] += 1
        else:
            added.insert(box.enlarged(grow, grow))
            counts["added"] += 1
    for name, (macro, x, y, orient) in start.items():
        if name not in eco and not SKIPPED_CELL.match(macro):
            removed.insert(placed_box(sizes[macro], x, y, orient, layout.dbu).enlarged(grow, grow))
            counts["removed"] += 1
    top.shapes(layers["removed by the ECO"]).insert(removed.merged())
    top.shapes(layers["added by the ECO"]).insert(added.merged())
    top.shapes(layers["outline"]).insert(die)
    print(", ".join(f"{kind} {count}" for kind, count in counts.items()))

    outline = die.to_dtype(layout.dbu)
    text_height = outline.width() / 45
    entries = ["kept cells", "SRAM", "added by the ECO", "removed by the ECO"]
    legend_top = outline.bottom - text_height * 2.0
    legend_height = add_legend(top, layers, entries, (outline.left, legend_top), text_height, 2,
                               outline.width() / 2, layout.dbu)
    add_text(top, layers["text"], f"{counts['added']} cells added, {counts['removed']} removed",
             outline.left, legend_top - legend_height - text_height, text_height, layout.dbu)

    view = lay.LayoutView()
    view.set_config("background-color", "#101014")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (name, (fill, frame, width)) in enumerate(STYLES.items(), start=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if name == "outline" else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    margin = text_height
    area = db.DBox(outline.left - margin, legend_top - legend_height - 2.5 * text_height, outline.right + margin,
                   outline.top + margin)
    height = int(round(args.width * area.height() / area.width()))
    view.save_image_with_options(args.png, args.width, height, 1, 3, 0, area, False)
    print(f"wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
