#!/usr/bin/env python3
"""Map of the static drop of one supply rail, from the voltage table of sign-off's drop check.

Every cell's supply pin has its voltage in the table. The pins are gathered in squares, each drawn in
the colour of the worst drop among its pins, over the outline of the level and of its hard blocks,
with a colour scale in mV. The picture is drawn with KLayout.
"""

import argparse
import csv
import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# light to dark, low drop to high
RAMP = [0x2c7bb6, 0x4a9dc9, 0x74bcd8, 0xa5d8e6, 0xd4eed1, 0xf6f2b0, 0xfdd685, 0xfcac62, 0xf57d4a, 0xe34a33,
        0xc01f27, 0x8c0d25]


def read_def(path, macro):
    """Outline of the design, and the outlines of the instances of the macro (from its own DEF)."""
    units = 1000
    design = None
    outline = None
    places = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS" and "MICRONS" in words:
                units = int(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                outline = polygon(numbers, units)
            elif macro and words[0] == "-" and len(words) > 2 and words[2] == macro:
                found = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                places.append((words[1].replace("\\", ""), int(found.group(1)) / units, int(found.group(2)) / units,
                               found.group(3)))
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
    if outline is None:
        sys.exit(f"{path}: no DIEAREA")
    return design, outline, places


def polygon(numbers, units):
    points = [(numbers[index] / units, numbers[index + 1] / units) for index in range(0, len(numbers), 2)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return db.DPolygon([db.DPoint(x, y) for x, y in points])


def placed(shape, x, y, orient):
    box = shape.bbox()
    if orient not in ("N", "S", "FN", "FS"):
        sys.exit(f"orientation {orient} is not handled")
    mirror_x = orient in ("S", "FN")
    mirror_y = orient in ("S", "FS")
    points = []
    for point in shape.each_point_hull():
        local_x = box.right - point.x if mirror_x else point.x - box.left
        local_y = box.top - point.y if mirror_y else point.y - box.bottom
        points.append(db.DPoint(x + local_x, y + local_y))
    return db.DPolygon(points)


def supply_volts(table):
    """Supply of the corner, which the VDD run's log gives; VSS runs at 0 V."""
    log = os.path.join(os.path.dirname(table), "VDD.log")
    with open(log) as handle:
        found = re.search(r"Supply voltage\s*:\s*(\S+) V", handle.read())
    if not found or float(found.group(1)) <= 0:
        sys.exit(f"{log}: no supply voltage")
    return float(found.group(1))


def read_drops(table, rail, volts, skip):
    drops = []
    with open(table) as handle:
        for row in csv.DictReader(handle):
            name = row["Instance"].replace("\\", "")
            if name in skip:
                continue
            voltage = float(row["Voltage"])
            drop = volts - voltage if rail == "VDD" else voltage
            drops.append((float(row["X location"]), float(row["Y location"]), 1000.0 * drop, name))
    if not drops:
        sys.exit(f"{table}: no pin")
    return drops


def nice_step(worst, levels):
    raw = worst / levels
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def text(cell, layer, string, x, y, valign):
    shape = db.DText(string, db.DTrans(db.DVector(x, y)))
    shape.valign = valign
    cell.shapes(layer).insert(shape)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="sign-off's ir/RAIL.voltage.csv")
    parser.add_argument("def_file", help="the layout that sign-off judged")
    parser.add_argument("png")
    parser.add_argument("--tile-def", help="DEF of the hard block, for its outline in the top")
    parser.add_argument("--macro", default="clos_tile")
    parser.add_argument("--width", type=int, default=500)
    parser.add_argument("--squares", type=int, default=100, help="squares across the die")
    parser.add_argument("--max-mv", type=float, help="top of the colour scale; default from the worst drop")
    parser.add_argument("--caption", default="", help="line under the map, such as the run and commit")
    args = parser.parse_args()

    rail = os.path.basename(args.table).split(".")[0]
    if rail not in ("VDD", "VSS"):
        sys.exit(f"{args.table}: the file name does not give the rail")
    design, outline, places = read_def(args.def_file, args.macro if args.tile_def else None)
    blocks = []
    if args.tile_def:
        _, shape, _ = read_def(args.tile_def, None)
        blocks = [placed(shape, x, y, orient) for _, x, y, orient in places]
    volts = supply_volts(args.table)
    drops = read_drops(args.table, rail, volts, {name for name, _, _, _ in places})
    worst = max(drops, key=lambda entry: entry[2])

    die = outline.bbox()
    side = die.width() / args.squares
    squares = {}
    for x, y, drop, _ in drops:
        key = (int((x - die.left) // side), int((y - die.bottom) // side))
        squares[key] = max(squares.get(key, 0.0), drop)

    top = args.max_mv or worst[2]
    step = nice_step(top, 8)
    levels = max(1, math.ceil(top / step - 1e-9))
    colours = [RAMP[round(index * (len(RAMP) - 1) / max(levels - 1, 1))] for index in range(levels)]

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(design or "map")
    outline_layer = layout.layer(1, 0)
    block_layer = layout.layer(2, 0)
    text_layer = layout.layer(3, 0)
    level_layers = [layout.layer(10 + index, 0) for index in range(levels)]

    for (column, row), drop in squares.items():
        index = min(int(drop / step), levels - 1)
        x0, y0 = die.left + column * side, die.bottom + row * side
        cell.shapes(level_layers[index]).insert(db.DBox(x0, y0, x0 + side, y0 + side))
    cell.shapes(outline_layer).insert(outline)
    for block in blocks:
        cell.shapes(block_layer).insert(block)

    # colour scale right of the die, and the lines of text above and below it, sized in pixels
    line = 14
    margin = 8
    scale = (args.width - 2 * margin - 75) / die.width()
    height = round(die.height() * scale + 2 * margin + 4 * line)
    bar_left = die.right + 14 / scale
    bar_width = 16 / scale
    bar_step = die.height() * 0.85 / levels
    for index in range(levels):
        y0 = die.bottom + index * bar_step
        cell.shapes(level_layers[index]).insert(db.DBox(bar_left, y0, bar_left + bar_width, y0 + bar_step))
    every = 1 if bar_step * scale > line else 2
    for index in range(0, levels + 1, every):
        text(cell, text_layer, f"{index * step:g}", bar_left + bar_width + 4 / scale, die.bottom + index * bar_step, db.VAlign.VAlignCenter)
    text(cell, text_layer, "mV", bar_left, die.bottom + levels * bar_step + line / scale, db.VAlign.VAlignCenter)

    percent = 100 * worst[2] / 1000 / volts
    text(cell, text_layer, f"{design} {rail}, static drop, worst {worst[2]:.2f} mV ({percent:.2f}% of {volts:g} V)",
         die.left, die.top + line / scale, db.VAlign.VAlignCenter)
    text(cell, text_layer, f"worst at {worst[3]} ({worst[0]:.2f}, {worst[1]:.2f})", die.left, die.bottom - line / scale,
         db.VAlign.VAlignCenter)
    if args.caption:
        text(cell, text_layer, args.caption, die.left, die.bottom - 2 * line / scale, db.VAlign.VAlignCenter)

    view = lay.LayoutView()
    for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-visible", "true"), ("text-lazy-rendering", "false"), ("text-color", "#000000"),
                       ("text-point-mode", "false")]:
        view.set_config(key, value)
    index = view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    styles = [(layer, colour, True) for layer, colour in zip(level_layers, colours)]
    styles += [(outline_layer, 0x000000, False), (block_layer, 0x606060, False), (text_layer, 0xffffff, False)]
    for layer, colour, fill in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = 2 if layer == outline_layer else 1
        view.insert_layer(view.end_layers(), properties)
    left = die.left - margin / scale
    bottom = die.bottom - (margin + 2.5 * line) / scale
    view.zoom_box(db.DBox(left, bottom, left + args.width / scale, bottom + height / scale))
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {rail} worst {worst[2]:.3f} mV at {worst[3]} ({worst[0]:.3f}, {worst[1]:.3f}), "
          f"scale 0 to {levels * step:g} mV in {levels} steps")


if __name__ == "__main__":
    main()
