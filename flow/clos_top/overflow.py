#!/usr/bin/env python3
"""Overflow of a global route of clos_top by region of the floorplan.

Reads the router's congestion report and a DEF of the same layout, and sums the overflow of each
congested gcell into the region that holds its centre: the notches (with one gcell around them),
over the tiles, the spine, the channels between tiles and the edge rows.
"""

import argparse
import collections
import re


def read_tiles(def_file, lef_file):
    size = re.search(r"MACRO clos_tile.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef_file).read(), re.S)
    width, height = float(size.group(1)), float(size.group(2))
    units = 1000
    die = None
    tiles = []
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif " clos_tile " in line:
                match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                tiles.append((x, y, match.group(3)))
            elif line.startswith("END COMPONENTS"):
                break
    return die, width, height, tiles


def classify(x, y, width, height, tiles, margin):
    for tile_x, tile_y, orient in tiles:
        notch_x = tile_x + 0.75 * width
        if orient == "N":
            notch = (notch_x, tile_y + 0.75 * height, tile_x + width, tile_y + height)
        else:
            notch = (notch_x, tile_y, tile_x + width, tile_y + 0.25 * height)
        if notch[0] - margin <= x <= notch[2] + margin and notch[1] - margin <= y <= notch[3] + margin:
            return "notches"
        if tile_x <= x <= tile_x + width and tile_y <= y <= tile_y + height:
            return "over tiles"
    lows = [tile_y + height for tile_x, tile_y, orient in tiles if orient == "N"]
    highs = [tile_y for tile_x, tile_y, orient in tiles if orient != "N"]
    if max(lows) < y < min(highs):
        return "spine"
    if y < min(tile_y for _, tile_y, _ in tiles) or y > max(highs) + height:
        return "edge rows"
    return "channels"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("def_file")
    parser.add_argument("lef_file", help="abstract of the tile")
    parser.add_argument("--margin", type=float, default=0.6, help="band around each notch in um")
    args = parser.parse_args()

    die, width, height, tiles = read_tiles(args.def_file, args.lef_file)
    totals = collections.Counter()
    cells = collections.Counter()
    text = open(args.report).read()
    pattern = r"violation type: (\w+) congestion.*?congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for kind, overflow, x0, y0, x1, y1 in re.findall(pattern, text, re.S):
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        region = classify(x, y, width, height, tiles, args.margin)
        totals[(region, kind.lower())] += int(overflow)
        cells[region] += 1

    print("region horizontal vertical total gcells")
    for region in ("spine", "notches", "over tiles", "channels", "edge rows"):
        horizontal = totals[(region, "horizontal")]
        vertical = totals[(region, "vertical")]
        print(f"{region.replace(' ', '_')} {horizontal} {vertical} {horizontal + vertical} {cells[region]}")
    print(f"all {sum(value for (_, kind), value in totals.items() if kind == 'horizontal')} "
          f"{sum(value for (_, kind), value in totals.items() if kind == 'vertical')} {sum(totals.values())} {sum(cells.values())}")


if __name__ == "__main__":
    main()
