import argparse
import re
import sys

from def_cells import ReadError, def_layout, fail, is_physical, lef_masters, lef_sites, row_area

parser = argparse.ArgumentParser()
parser.add_argument("--settings", required=True, help="the tile flow's config.mk")
parser.add_argument("--floorplan-def", required=True)
parser.add_argument("--placed-def", required=True)
parser.add_argument("--final-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--tile-lef", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--utilization", type=float, default=52.0)
parser.add_argument("--tolerance", type=float, default=1.5)
parser.add_argument("--channel", type=float, default=12.0)
parser.add_argument("--planned-cells", type=int, default=230000)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def setting(path, name):
    with open(path) as settings:
        for line in settings:
            match = re.match(rf"\s*export\s+{name}\s*\??=\s*(\S+)", line)
            if match:
                return float(match.group(1))
    raise ReadError(f"{path}: no {name}")


def utilization(path, masters, sites):
    units, components, rows = def_layout(path)
    if not rows:
        raise ReadError(f"{path}: no ROW")
    area = 0.0
    for component in components:
        master = masters.get(component["master"])
        if master is None:
            raise ReadError(f"master {component['master']} of {component['name']} is in no LEF file")
        if not is_physical(masters, component["master"]):
            area += master["width"] * master["height"]
    return 100.0 * area / row_area(rows, units, sites), area


def plain(component):
    return component["name"].replace("\\", "")


def cell_counts(components, masters):
    logic = sum(1 for c in components if not is_physical(masters, c["master"]))
    return logic, len(components)


try:
    masters = lef_masters(args.lef)
    sites = lef_sites(args.lef)
    tile_outline = lef_masters([args.tile_lef])["clos_tile"]
    target = 100.0 * setting(args.settings, "TILE_UTILIZATION")
    start, start_area = utilization(args.floorplan_def, masters, sites)
    placed, placed_area = utilization(args.placed_def, masters, sites)
    final, final_area = utilization(args.final_def, masters, sites)
    _, tile_components, _ = def_layout(args.final_def)
    top_units, top_components, _ = def_layout(args.top_def)
    tiles = [c for c in top_components if c["master"] == "clos_tile"]
    if not tiles or any(c["x"] is None for c in tiles):
        raise ReadError(f"{args.top_def}: no placed clos_tile instance")
    for component in tile_components + top_components:
        if component["master"] not in masters and component["master"] != "clos_tile":
            raise ReadError(f"master {component['master']} of {component['name']} is in no LEF file")
except (OSError, ValueError, KeyError, IndexError, ReadError) as error:
    fail(error, args.out)

failed = []
lines = [
    "Tile utilization, cells that carry logic over the rows of the L-shaped core",
    f"  flow setting TILE_UTILIZATION   {target:.1f}%",
    f"  floorplan (start)               {start:.1f}%  ({start_area:,.1f} um2, {args.floorplan_def})",
    f"  placement, after repair         {placed:.1f}%  ({placed_area:,.1f} um2)",
    f"  routed                          {final:.1f}%  ({final_area:,.1f} um2)",
]
if abs(target - args.utilization) > 1e-6:
    failed.append(f"FAIL utilization setting {target:.1f}% is not {args.utilization:g}%")
if abs(start - args.utilization) > args.tolerance:
    failed.append(f"FAIL utilization start {start:.1f}% is over {args.tolerance:g} points from {args.utilization:g}%")

# channels between neighbours in a row, from the lower left corners and the outline
lines += ["", f"Channels between tiles in a row (at most {args.channel:g} um), tile {tile_outline['width']:g} x {tile_outline['height']:g} um"]
widths = []
for y in sorted({c["y"] for c in tiles}):
    row = sorted((c for c in tiles if c["y"] == y), key=lambda c: c["x"])
    for left, right in zip(row, row[1:]):
        turned = left["orient"] in ("E", "W", "FE", "FW")
        span = tile_outline["height"] if turned else tile_outline["width"]
        width = (right["x"] - left["x"]) / top_units - span
        widths.append(width)
        verdict = "PASS" if 0 <= width <= args.channel else "FAIL"
        lines.append(f"  {plain(left)} to {plain(right)}  {width:.3f} um  {verdict}")
        if verdict == "FAIL":
            failed.append(f"FAIL channel {plain(left)} to {plain(right)} {width:.3f} um")
if not widths:
    fail(f"{args.top_def}: no two tiles share a row", args.out)

tile_logic, tile_all = cell_counts(tile_components, masters)
top_logic, top_all = cell_counts([c for c in top_components if c["master"] != "clos_tile"], masters)
copies = len(tiles)
network_logic = copies * tile_logic + top_logic
network_all = copies * tile_all + top_all
lines += [
    "",
    f"Placed cells of the network ({copies} tiles and the top's own cells), against about {args.planned_cells:,}",
    "The requirement gives this number as an estimate, not a limit, so it is reported and not judged.",
    f"  {'':<30}{'without physical-only':>22}{'with':>10}",
    f"  {'tile, one copy':<30}{tile_logic:>22,}{tile_all:>10,}",
    f"  {'top, own cells':<30}{top_logic:>22,}{top_all:>10,}",
    f"  {'network':<30}{network_logic:>22,}{network_all:>10,}",
    f"  {'ratio to the estimate':<30}{network_logic / args.planned_cells:>22.2f}{network_all / args.planned_cells:>10.2f}",
    "",
]
lines += failed
verdict = "FAIL" if failed else "PASS"
lines += [
    f"verdict {verdict}",
    f"figure start {start:.1f}%, channels {min(widths):.3f} to {max(widths):.3f} um, "
    f"{network_logic:,} cells ({network_logic / args.planned_cells:.2f} x {args.planned_cells:,})",
]
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(verdict != "PASS")
