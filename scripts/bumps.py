#!/usr/bin/env python3
"""Supply bumps of clos_top and the feed points that they give the grid.

The bumps form a checkerboard of VDD and VSS at a fixed pitch over the whole die. Each bump feeds
its rail where the rail's straps on the top layer pass under its pad. The script reads the die and
those straps from a DEF of the top and writes the sources for the flow's drop analysis and the
[power] sources of the sign-off configuration.
"""

import argparse
import re
import sys


def read_def(path, layer):
    units = 1000
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = int(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                in_special = False
            elif in_special:
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)", line)
                if match and match.group(1) == layer and net in straps:
                    width = int(match.group(2)) / units
                    x0, y0 = float(match.group(3)) / units, float(match.group(4)) / units
                    x1 = x0 if match.group(5) == "*" else float(match.group(5)) / units
                    y1 = y0 if match.group(6) == "*" else float(match.group(6)) / units
                    straps[net].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), width))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, straps


def bump_grid(die, pitch):
    width, height = die[2] - die[0], die[3] - die[1]
    columns, rows = int(width // pitch), int(height // pitch)
    x_start = die[0] + (width - (columns - 1) * pitch) / 2
    y_start = die[1] + (height - (rows - 1) * pitch) / 2
    for row in range(rows):
        for column in range(columns):
            rail = "VDD" if (row + column) % 2 == 0 else "VSS"
            yield rail, x_start + column * pitch, y_start + row * pitch


def feed_points(straps, x, y, pad, step):
    """Points along each strap of the rail that passes under the pad, across the pad's full height."""
    half = pad / 2
    points = []
    for x0, y0, x1, y1, width in straps:
        vertical = abs(x1 - x0) < abs(y1 - y0)
        if vertical:
            centre = x0
            if centre + width / 2 <= x - half or centre - width / 2 >= x + half:
                continue
            low, high = max(y - half, y0), min(y + half, y1)
            count = int((high - low) // step) + 1
            points += [(centre, low + index * (high - low) / max(count - 1, 1)) for index in range(count)]
        else:
            centre = y0
            if centre + width / 2 <= y - half or centre - width / 2 >= y + half:
                continue
            low, high = max(x - half, x0), min(x + half, x1)
            count = int((high - low) // step) + 1
            points += [(low + index * (high - low) / max(count - 1, 1), centre) for index in range(count)]
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9", help="top supply layer")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um, one rail to the next")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width in um")
    parser.add_argument("--step", type=float, default=2.0, help="spacing of feed points along a strap in um")
    parser.add_argument("--volts", type=float, default=0.7, help="VDD at the bumps")
    parser.add_argument("--vsrc", help="prefix of the analysis source files, NET.vsrc is added")
    parser.add_argument("--sources", help="sign-off file with the [power] sources")
    parser.add_argument("--command", default="make bump-sources", help="command named in the sources file's first line")
    parser.add_argument("--table", help="file for the bump table")
    args = parser.parse_args()

    die, straps = read_def(args.def_file, args.layer)
    bumps = list(bump_grid(die, args.pitch))
    sources = {"VDD": [], "VSS": []}
    for rail, x, y in bumps:
        points = feed_points(straps[rail], x, y, args.pad, args.step)
        if not points:
            sys.exit(f"no {rail} strap on {args.layer} under the bump at ({x:.3f}, {y:.3f})")
        sources[rail].append((x, y, points))

    area = (die[2] - die[0]) * (die[3] - die[1])
    for rail in ("VDD", "VSS"):
        count = len(sources[rail])
        points = sum(len(entry[2]) for entry in sources[rail])
        print(f"{rail}: {count} bumps, one per {area / count:.0f} um2, {points} feed points on {args.layer}")

    if args.vsrc:
        for rail in ("VDD", "VSS"):
            volts = args.volts if rail == "VDD" else 0.0
            with open(f"{args.vsrc}{rail}.vsrc", "w") as handle:
                for x, y, _ in sources[rail]:
                    handle.write(f"{x:.3f}, {y:.3f}, {args.pad:.1f}, {volts}\n")
    if args.sources:
        with open(args.sources, "w") as handle:
            handle.write(f"# Generated by `{args.command}` from the floorplan of clos_top, do not edit.\n")
            handle.write("[power]\n")
            for rail in ("VDD", "VSS"):
                entries = [f'["{args.layer}", {px:.3f}, {py:.3f}]' for _, _, points in sources[rail] for px, py in points]
                handle.write(f"sources.{rail} = [\n  " + ",\n  ".join(entries) + ",\n]\n")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("rail x_um y_um feed_points\n")
            for rail, x, y in bumps:
                count = next(len(p) for bx, by, p in sources[rail] if bx == x and by == y)
                handle.write(f"{rail} {x:.3f} {y:.3f} {count}\n")


if __name__ == "__main__":
    main()
