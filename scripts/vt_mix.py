import argparse
import sys

from def_cells import ReadError, def_layout, fail, is_physical, is_slvt, lef_masters

parser = argparse.ArgumentParser()
parser.add_argument("--tile-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit", type=float, default=32.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def count(components, masters):
    counts = {"logic": 0, "logic_slvt": 0, "physical": 0, "physical_slvt": 0}
    for component in components:
        master = component["master"]
        if master not in masters:
            raise ReadError(f"master {master} of {component['name']} is in no LEF file")
        kind = "physical" if is_physical(masters, master) else "logic"
        counts[kind] += 1
        if is_slvt(master):
            counts[kind + "_slvt"] += 1
    return counts


try:
    masters = lef_masters(args.lef)
    tile_units, tile_components, _ = def_layout(args.tile_def)
    top_units, top_components, _ = def_layout(args.top_def)
    tiles = [c for c in top_components if c["master"] == "clos_tile"]
    if not tiles:
        raise ReadError(f"{args.top_def}: no clos_tile instance")
    tile = count(tile_components, masters)
    top = count([c for c in top_components if c["master"] != "clos_tile"], masters)
except (OSError, ReadError) as error:
    fail(error, args.out)

total = {key: len(tiles) * tile[key] + top[key] for key in tile}
if total["logic"] == 0:
    fail("no logic instance counted", args.out)
logic_share = 100.0 * total["logic_slvt"] / total["logic"]
all_share = 100.0 * (total["logic_slvt"] + total["physical_slvt"]) / (total["logic"] + total["physical"])
verdict = "PASS" if logic_share <= args.limit else "FAIL"

lines = [
    f"tile layout {args.tile_def}",
    f"top layout {args.top_def}",
    f"tile copies {len(tiles)}",
    "",
    f"{'level':<22}{'instances':>11}{'SLVT':>9}{'physical':>10}{'SLVT':>8}",
    f"{'tile, one copy':<22}{tile['logic']:>11,}{tile['logic_slvt']:>9,}{tile['physical']:>10,}{tile['physical_slvt']:>8,}",
    f"{'top, own cells':<22}{top['logic']:>11,}{top['logic_slvt']:>9,}{top['physical']:>10,}{top['physical_slvt']:>8,}",
    f"{'network':<22}{total['logic']:>11,}{total['logic_slvt']:>9,}{total['physical']:>10,}{total['physical_slvt']:>8,}",
    "",
    "Instances are the cells that carry logic, as in the requirement's size estimate. Fillers, decaps and",
    "taps (LEF class CORE SPACER or CORE WELLTAP) are physical only and are left out of the judged share.",
    "",
    f"SLVT share of instances {logic_share:.1f}% (at most {args.limit:g}%)",
    f"SLVT share with physical-only cells {all_share:.1f}%",
    f"{verdict} SLVT share {logic_share:.1f}% against at most {args.limit:g}%",
    f"verdict {verdict}",
    f"figure {logic_share:.1f}% SLVT (limit {args.limit:g}%), {all_share:.1f}% with physical-only cells",
]
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(verdict != "PASS")
