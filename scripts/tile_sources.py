#!/usr/bin/env python3
"""Feed points of the tile's supply pins at the top, for the sign-off of clos_tile.

The top joins each tile's M6 supply pins only where its M7 straps cross them, through a via at
each crossing. The script finds these crossings for every copy of the tile in a DEF of the top, in
the tile's own coordinates, keeps those that carry a via, and writes the [power] sources of the
tile's sign-off configuration from the copy with the fewest feed points.
"""

import argparse
import re
import sys

RAILS = ("VDD", "VSS")
NUMBER = r"-?\d+"


def die_box(line, units):
    numbers = [int(word) for word in re.findall(NUMBER, line)]
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units


def read_top(path, macro, strap_layer, via_prefix):
    units = 1000
    copies = []
    straps = {rail: [] for rail in RAILS}
    vias = {rail: [] for rail in RAILS}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = int(words[words.index("MICRONS") + 1])
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] == macro:
                found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not found:
                    sys.exit(f"{path}: {words[1]} is not placed")
                copies.append((words[1].replace("\\", ""), int(found.group(1)) / units, int(found.group(2)) / units,
                               found.group(3)))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                if net not in straps:
                    continue
                wire = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)", line)
                if wire and wire.group(1) == strap_layer:
                    width = int(wire.group(2)) / units
                    x0, y0 = int(wire.group(3)) / units, int(wire.group(4)) / units
                    x1 = x0 if wire.group(5) == "*" else int(wire.group(5)) / units
                    y1 = y0 if wire.group(6) == "*" else int(wire.group(6)) / units
                    if x0 != x1:
                        sys.exit(f"{path}: a {strap_layer} strap of {net} is not vertical: {line.strip()}")
                    straps[net].append((x0, min(y0, y1), max(y0, y1), width))
                via = re.search(r"\( (-?\d+) (-?\d+) \) (" + via_prefix + r"\S*)", line)
                if via:
                    vias[net].append((int(via.group(1)) / units, int(via.group(2)) / units))
    return copies, straps, vias


def read_tile(path, layer):
    units = 1000
    size = None
    pins = {rail: [] for rail in RAILS}
    in_pins = False
    rail = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = int(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                box = die_box(line, units)
                size = (box[2] - box[0], box[3] - box[1])
            elif words[0] == "PINS":
                in_pins = True
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            elif in_pins and words[0] == "-":
                rail = words[1] if words[1] in pins and "SPECIAL" in words else None
                boxes = []
            elif in_pins and rail and words[:3] == ["+", "LAYER", layer]:
                boxes.append([int(word) for word in re.findall(NUMBER, line.split(layer, 1)[1])])
            elif in_pins and rail and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                origin = [int(word) for word in re.findall(NUMBER, line)]
                if words[-2] != "N":
                    sys.exit(f"{path}: pin {rail} has orientation {words[-2]}, only N is read")
                for x0, y0, x1, y1 in boxes:
                    pins[rail].append(((origin[0] + x0) / units, (origin[1] + y0) / units,
                                       (origin[0] + x1) / units, (origin[1] + y1) / units))
                rail = None
    if size is None:
        sys.exit(f"{path}: no DIEAREA")
    for name in RAILS:
        if not pins[name]:
            sys.exit(f"{path}: no {layer} shape of pin {name}")
    return size, pins


def to_tile(x, y, copy, size):
    _, px, py, orient = copy
    width, height = size
    local_x, local_y = x - px, y - py
    if orient in ("S", "FN"):
        local_x = width - local_x
    if orient in ("S", "FS"):
        local_y = height - local_y
    if orient not in ("N", "S", "FN", "FS"):
        sys.exit(f"{copy[0]}: orientation {orient} is not handled")
    return local_x, local_y


def crossings(copy, size, straps, vias, pins, tolerance=0.002):
    """Points where a strap of the rail overlaps one of the rail's pins and the top has put a via."""
    points = []
    missing = []
    width, height = size
    rows = {}
    for x, y in vias:
        local_x, local_y = to_tile(x, y, copy, size)
        if 0 <= local_x <= width and 0 <= local_y <= height:
            rows.setdefault(round(local_y, 3), []).append(local_x)
    for x, y0, y1, width in straps:
        left = to_tile(x - width / 2, y0, copy, size)[0]
        right = to_tile(x + width / 2, y1, copy, size)[0]
        low, high = min(left, right), max(left, right)
        bottom, top = sorted((to_tile(x, y0, copy, size)[1], to_tile(x, y1, copy, size)[1]))
        for px0, py0, px1, py1 in pins:
            centre_y = (py0 + py1) / 2
            if high <= px0 or low >= px1 or not bottom <= centre_y <= top:
                continue
            overlap = (max(low, px0), min(high, px1))
            centre_x = (overlap[0] + overlap[1]) / 2
            if any(overlap[0] - tolerance <= vx <= overlap[1] + tolerance for vx in rows.get(round(centre_y, 3), [])):
                points.append((round(centre_x, 3), round(centre_y, 3)))
            else:
                missing.append((round(centre_x, 3), round(centre_y, 3)))
    return sorted(set(points)), missing


def worst_gap(points, pins):
    """Longest distance along a pin from any of its points to the nearest feed point on it."""
    worst = 0.0
    for x0, y0, x1, y1 in pins:
        centre_y = round((y0 + y1) / 2, 3)
        xs = sorted(x for x, y in points if y == centre_y)
        if not xs:
            return float("inf")
        gaps = [xs[0] - x0, x1 - xs[-1]] + [(b - a) / 2 for a, b in zip(xs, xs[1:])]
        worst = max(worst, *gaps)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top_def")
    parser.add_argument("tile_def")
    parser.add_argument("--macro", default="clos_tile")
    parser.add_argument("--strap-layer", default="M7")
    parser.add_argument("--pin-layer", default="M6")
    parser.add_argument("--copy", help="instance whose crossings are written; default: the one with the fewest")
    parser.add_argument("--sources", help="sign-off file with the [power] sources")
    parser.add_argument("--command", default="make tile-sources", help="command named in the sources file's first line")
    args = parser.parse_args()

    copies, straps, vias = read_top(args.top_def, args.macro, args.strap_layer, f"via{args.pin_layer[1:]}_{args.strap_layer[1:]}")
    size, pins = read_tile(args.tile_def, args.pin_layer)
    if not copies:
        sys.exit(f"{args.top_def}: no instance of {args.macro}")
    for rail in RAILS:
        if not straps[rail]:
            sys.exit(f"{args.top_def}: no {args.strap_layer} strap of {rail}")

    found = {}
    failed = False
    print(f"{'copy':<22}{'orient':>7}" + "".join(f"{rail + ' points':>12}{'longest run':>13}{'no via':>8}" for rail in RAILS))
    for copy in copies:
        entry = {}
        for rail in RAILS:
            points, missing = crossings(copy, size, straps[rail], vias[rail], pins[rail])
            gap = worst_gap(points, pins[rail])
            if gap == float("inf"):
                print(f"{copy[0]}: a {rail} pin has no crossing", file=sys.stderr)
                failed = True
            entry[rail] = (points, gap, missing)
        found[copy[0]] = entry
        print(f"{copy[0]:<22}{copy[3]:>7}" + "".join(f"{len(entry[rail][0]):>12}{entry[rail][1]:>11.3f}um{len(entry[rail][2]):>8}" for rail in RAILS))
    if failed:
        sys.exit(1)

    # fewest points first, and of those the longest run of pin from a point to its feed
    def sparseness(name):
        return (sum(len(found[name][rail][0]) for rail in RAILS), -max(found[name][rail][1] for rail in RAILS))

    chosen = args.copy or min(found, key=sparseness)
    if chosen not in found:
        sys.exit(f"{args.top_def}: no copy {chosen}")
    print(f"sources from {chosen}: " + ", ".join(
        f"{rail} {len(found[chosen][rail][0])} points on {len(pins[rail])} pins" for rail in RAILS))

    if args.sources:
        with open(args.sources, "w") as handle:
            handle.write(f"# Generated by `{args.command}` from the routed top ({chosen}), do not edit.\n")
            handle.write("[power]\n")
            for rail in RAILS:
                entries = [f'["{args.pin_layer}", {x:.3f}, {y:.3f}]' for x, y in found[chosen][rail][0]]
                handle.write(f"sources.{rail} = [\n  " + ",\n  ".join(entries) + ",\n]\n")


if __name__ == "__main__":
    main()
