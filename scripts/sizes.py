import argparse
import re
import sys
import tomllib

from def_cells import ReadError, def_layout, def_nets, fail, is_physical, lef_masters, lef_sites, row_area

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
parser.add_argument("--targets", required=True, help="the project's own targets (targets.toml)")
parser.add_argument("--pending", required=True, help="the pending list, whose rows turn a missed target into an open item")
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


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
BOUNDARY_PORTS = ("cl_flit", "eg_flit")


def hold_cell(name):
    return name.startswith(("hold", "entry_hold"))


def hold_sources(components, nets):
    """Hold cells of the tile by what drives the first cell of each string: the input port behind it
    (through the port's buffer) or 'register or logic'."""
    by_instance = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                by_instance.setdefault(instance, {})[pin] = net

    def driver(net):
        cells = [(i, p) for i, p in nets[net] if i != "PIN" and p in OUTPUT_PINS]
        if len(cells) == 1:
            return cells[0]
        ports = [(i, p) for i, p in nets[net] if i == "PIN"]
        if not cells and len(ports) == 1:
            return ports[0]
        raise ReadError(f"net {net}: no single driver among {nets[net][:6]}")

    sources = {}
    for component in components:
        name = plain(component)
        if not hold_cell(name):
            continue
        instance = name
        for _ in range(1000):
            pins = by_instance.get(instance)
            if pins is None or "A" not in pins:
                raise ReadError(f"hold cell {instance} has no input net A")
            source, pin = driver(pins["A"])
            if source == "PIN":
                source = re.sub(r"\[\d+\]$", "", pin)
                break
            if hold_cell(source) or source.startswith("input"):
                instance = source
                continue
            source = "register or logic"
            break
        else:
            raise ReadError(f"hold cell {name}: no end to its string")
        sources[source] = sources.get(source, 0) + 1
    return sources


def pending_keys(path):
    keys = set()
    with open(path) as rows:
        for line in rows:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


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
    tile_nets = def_nets(args.final_def)
    with open(args.targets, "rb") as handle:
        targets = tomllib.load(handle)["size"]
    max_cells = int(targets["max_cells"])
    max_boundary_holds = int(targets["max_boundary_holds"])
    pending = pending_keys(args.pending)
    top_units, top_components, _ = def_layout(args.top_def)
    tiles = [c for c in top_components if c["master"] == "clos_tile"]
    if not tiles or any(c["x"] is None for c in tiles):
        raise ReadError(f"{args.top_def}: no placed clos_tile instance")
    for component in tile_components + top_components:
        if component["master"] not in masters and component["master"] != "clos_tile":
            raise ReadError(f"master {component['master']} of {component['name']} is in no LEF file")
    sources = hold_sources(tile_components, tile_nets)
except (OSError, ValueError, KeyError, IndexError, ReadError, tomllib.TOMLDecodeError) as error:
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
]

# the project's own targets (args.targets); a missed one whose key has a row in the pending list is open
opened = []


def judge(key, met, text):
    if met and key in pending:
        failed.append(f"FAIL {key}: met ({text}), but the pending list still has a row for it")
    elif met:
        lines.append(f"  PASS {key}: {text}")
    elif key in pending:
        opened.append(f"OPEN {key}: {text}, on the pending list")
    else:
        failed.append(f"FAIL {key}: {text}")


boundary = sum(sources.get(port, 0) for port in BOUNDARY_PORTS)
lines += ["", f"Hold cells of the tile (hold* and entry_hold*) by what drives the first of each string, one copy"]
for source in sorted(sources, key=lambda key: -sources[key]):
    lines.append(f"  {source:<30}{sources[source]:>8,}")
lines += ["", f"Targets ({args.targets})"]
judge("cells", network_logic <= max_cells, f"{network_logic:,} cells of the network, target at most {max_cells:,}")
judge("tile-boundary-holds", boundary <= max_boundary_holds,
      f"{boundary:,} hold cells behind {' and '.join(BOUNDARY_PORTS)} in the tile, target at most {max_boundary_holds:,}")
lines += [""]
lines += opened + failed
verdict = "FAIL" if failed else "OPEN" if opened else "PASS"
lines += [
    f"verdict {verdict}",
    f"figure start {start:.1f}%, channels {min(widths):.3f} to {max(widths):.3f} um, "
    f"{network_logic:,} cells ({network_logic / args.planned_cells:.2f} x {args.planned_cells:,}), "
    f"{boundary:,} tile hold cells behind {' and '.join(BOUNDARY_PORTS)}",
]
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(verdict == "FAIL")
