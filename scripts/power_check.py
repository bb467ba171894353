"""Power of both levels by group of cells, under the power virus and under uniform traffic, against the
project's own targets (targets.toml).

Sign-off's power check gives each level's power and power/instances.tsv from a run of the top's bench:
the power virus (test=workload, sign-off's own run) and uniform traffic (test=uniform, the same check run
again with -D power=uniform). The top counts each tile with the tile's own run under the power virus
(its note says so), so under uniform traffic the top's total is taken here as the top's own cells plus
the tiles, each with the tile's own uniform run.

Groups go by the cell and by the name that the flow gave the instance:
  registers        flip-flops and latches (scan flops and lockup latches among them)
  clock gates      ICG cells
  clock tree       the tree builder's clkbuf* and clkload* cells and the top's own trunk, columns, drops
                   and balance cells (clk_*)
  hold cells       the hold repair's hold* cells and the tile's entry_hold* cells
  repeaters        buffers and inverters that the flow put on signal wires: port buffers (input*,
                   output*, port*), link repeaters and drivers (link_*), repair buffers (rebuffer*,
                   max_length*, load_slew*, split*, wire*) and the scan enable and test mode trees (test*)
  other logic      every other cell of the kit: the synthesized logic, ties included
  tiles            the hardened tiles at the top, each with the tile's own run
  physical         taps, fillers and decaps
A file or figure that cannot be read, or a cell that is neither the kit's nor the tile, ends the check
with verdict ERROR.
"""
import argparse
import csv
import json
import re
import sys
import tomllib

GROUPS = ["registers", "clock gates", "clock tree", "hold cells", "repeaters", "other logic", "tiles", "physical"]
REPEATER_NAMES = re.compile(r"^(input|output|port|link_|rebuffer|max_length|load_slew|split|wire|test)")
BUFFER_CELLS = re.compile(r"^(BUF|INV|HB)")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")


class ReadError(Exception):
    pass


def group_of(name, cell):
    leaf = name.split("/")[-1]
    if cell == "clos_tile":
        return "tiles"
    if not KIT_CELL.search(cell):
        raise ReadError(f"{name}: cell {cell} is neither the kit's nor clos_tile")
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if leaf.startswith(("clkbuf", "clkload", "clk_")):
        return "clock tree"
    if leaf.startswith(("hold", "entry_hold")):
        return "hold cells"
    if REPEATER_NAMES.match(leaf) and BUFFER_CELLS.match(cell):
        return "repeaters"
    return "other logic"


def power_figure(report_path, name):
    with open(report_path) as handle:
        report = json.load(handle)
    power = report["checks"]["power"]
    if power.get("status") != "pass":
        raise ReadError(f"{report_path}: the power check did not pass ({power.get('status')})")
    return float(power["figures"][name]["value"])


def breakdown(instances_path, tile_mw):
    """mW and cell count of each group; the tiles count tile_mw each."""
    power = {group: 0.0 for group in GROUPS}
    count = {group: 0 for group in GROUPS}
    with open(instances_path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise ReadError(f"{instances_path}: no header with instance, cell and total_w")
        for row in reader:
            group = group_of(row["instance"], row["cell"])
            power[group] += tile_mw if group == "tiles" else 1e3 * float(row["total_w"])
            count[group] += 1
    if not sum(count.values()):
        raise ReadError(f"{instances_path}: no instance")
    return power, count


def table(title, power, count):
    total = sum(power.values())
    lines = [title, f"  {'group':<16}{'cells':>10}{'mW':>10}{'share':>8}"]
    for group in GROUPS:
        lines.append(f"  {group:<16}{count[group]:>10,}{power[group]:>10.3f}{100 * power[group] / total:>7.1f}%")
    lines.append(f"  {'total':<16}{sum(count.values()):>10,}{total:>10.3f}")
    return lines, total


def pending_keys(path):
    keys = set()
    with open(path) as rows:
        for line in rows:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for run in ("virus", "uniform"):
        for level in ("tile", "top"):
            parser.add_argument(f"--{run}-{level}", required=True, help=f"sign-off's {level} folder of the {run} run")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    totals = {}
    try:
        with open(args.targets, "rb") as handle:
            targets = tomllib.load(handle)["power"]
        pending = pending_keys(args.pending)
        for run in ("virus", "uniform"):
            tile_dir = getattr(args, f"{run}_tile")
            top_dir = getattr(args, f"{run}_top")
            tile_mw = power_figure(f"{tile_dir}/report.json", "power_mw")
            top_mw = power_figure(f"{top_dir}/report.json", "power_mw")
            macro_mw = power_figure(f"{top_dir}/report.json", "macro_power_mw")
            tile_power, tile_count = breakdown(f"{tile_dir}/power/instances.tsv", tile_mw)
            tile_lines, tile_sum = table(f"Tile, one copy, {run} ({tile_dir})", tile_power, tile_count)
            if abs(tile_sum - tile_mw) > 0.01 * tile_mw:
                raise ReadError(f"{tile_dir}: the instances add up to {tile_sum:.3f} mW, the figure is {tile_mw:.3f}")
            top_power, top_count = breakdown(f"{top_dir}/power/instances.tsv", tile_mw)
            own_mw = top_mw - macro_mw
            own_sum = sum(top_power[g] for g in GROUPS if g != "tiles")
            if abs(own_sum - own_mw) > 0.01 * own_mw:
                raise ReadError(f"{top_dir}: the top's own instances add up to {own_sum:.3f} mW, the figure is {own_mw:.3f}")
            top_lines, top_total = table(f"Top, {run} ({top_dir}), tiles at the tile's own {run} run", top_power, top_count)
            totals[run] = top_total
            lines += tile_lines + [""] + top_lines + [
                f"  sign-off's figure of the top: {top_mw:.3f} mW, of which {macro_mw:.3f} mW in the tiles at their "
                f"own virus run", ""]
    except (OSError, ValueError, KeyError, TypeError, ReadError, tomllib.TOMLDecodeError) as error:
        text = f"error: {error}\nverdict ERROR\nfigure power not read: {error}\n"
        with open(args.out, "w") as out:
            out.write(text)
        print(text, end="", file=sys.stderr)
        return 2

    failed, opened = [], []
    lines.append(f"Targets ({args.targets})")
    for run in ("virus", "uniform"):
        key = f"power-{run}"
        limit = float(targets[f"{run}_below_mw"])
        met = totals[run] < limit
        text = f"the top under the {run} run {totals[run]:.2f} mW, target below {limit:.2f} mW"
        if met and key in pending:
            failed.append(f"FAIL {key}: met ({text}), but the pending list still has a row for it")
        elif met:
            lines.append(f"  PASS {key}: {text}")
        elif key in pending:
            opened.append(f"OPEN {key}: {text}, on the pending list")
        else:
            failed.append(f"FAIL {key}: {text}")
    lines += [""] + opened + failed
    verdict = "FAIL" if failed else "OPEN" if opened else "PASS"
    lines += [f"verdict {verdict}",
              f"figure top {totals['virus']:.2f} mW under the virus, {totals['uniform']:.2f} mW under uniform traffic"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
