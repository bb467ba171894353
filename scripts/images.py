#!/usr/bin/env python3
"""Picture of the congestion that a global route of clos_top left, drawn with KLayout.

The tiles are drawn as their L outlines from the abstract, and the overflow of the router's report
is summed in squares of a few microns, whose colour grows with it, so that single gcells show.
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def tile_shape(lef_file):
    text = open(lef_file).read()
    size = re.search(r"MACRO clos_tile.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    obstruction = text[text.index("OBS"):]
    m1 = re.search(r"LAYER M1 ;(.*?)LAYER", obstruction, re.S).group(1)
    boxes = [tuple(float(value) for value in found) for found in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", m1)]
    return float(size.group(1)), float(size.group(2)), boxes


def tile_places(def_file):
    places = []
    units = 1000
    die = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif " clos_tile " in line:
                found = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                places.append((int(found.group(1)) / units, int(found.group(2)) / units, found.group(3)))
            elif line.startswith("END COMPONENTS"):
                break
    return die, places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("def_file")
    parser.add_argument("lef_file", help="abstract of the tile")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--bin", type=float, default=3.0, help="side of the squares in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clos_top")
    die_layer = layout.layer(1, 0)
    tile_layer = layout.layer(2, 0)
    levels = [(1, layout.layer(10, 0)), (5, layout.layer(11, 0)), (15, layout.layer(12, 0))]

    die, places = tile_places(args.def_file)
    width, height, boxes = tile_shape(args.lef_file)
    top.shapes(die_layer).insert(db.DBox(0, 0, die[0], die[1]))
    for x, y, orient in places:
        for x0, y0, x1, y1 in boxes:
            if orient != "N":
                y0, y1 = height - y1, height - y0
            top.shapes(tile_layer).insert(db.DBox(x + x0, y + y0, x + x1, y + y1))

    pattern = r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    bins = {}
    for overflow, x0, y0, x1, y1 in re.findall(pattern, open(args.report).read()):
        key = (int((float(x0) + float(x1)) / 2 // args.bin), int((float(y0) + float(y1)) / 2 // args.bin))
        bins[key] = bins.get(key, 0) + int(overflow)
    for (column, row), overflow in bins.items():
        layer = [index for least, index in levels if overflow >= least][-1]
        top.shapes(layer).insert(db.DBox(column * args.bin, row * args.bin, (column + 1) * args.bin, (row + 1) * args.bin))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for layer, colour, fill in [(die_layer, 0x000000, False), (tile_layer, 0xb0b0b0, True),
                                (levels[0][1], 0xffc000, True), (levels[1][1], 0xff6000, True), (levels[2][1], 0xd00000, True)]:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(0, 0, die[0], die[1]))
    view.save_image(args.png, args.width, int(args.width * die[1] / die[0]))


if __name__ == "__main__":
    main()
