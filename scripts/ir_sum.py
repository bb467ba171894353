import argparse
import csv
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True, help="sign-off output folder of the tile, or its report.json")
parser.add_argument("--top", required=True, help="sign-off output folder of the top, or its report.json")
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--limit", type=float, default=3.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()

RAILS = ("VDD", "VSS")


class ReadError(Exception):
    pass


def from_report(path):
    with open(path) as report:
        checks = json.load(report).get("checks", {})
    items = checks.get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([\d.]+) %", item.get("text", ""))
        if not value:
            raise ReadError(f"{path}: unparsed ir item {item}")
        drops[match.group(1)] = float(value.group(1))
    return drops


def supply_volts(folder):
    with open(os.path.join(folder, "VDD.log")) as log:
        text = log.read()
    match = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
    if not match or float(match.group(1)) <= 0:
        raise ReadError(f"{folder}/VDD.log: no supply voltage")
    return float(match.group(1))


# worst drop of each rail from the voltage of every pin, against the supply of the VDD run
def from_ir_files(folder):
    volts = supply_volts(folder)
    drops = {}
    for rail in RAILS:
        with open(os.path.join(folder, f"{rail}.log")) as log:
            if "SCRIPT FINISHED" not in log.read():
                raise ReadError(f"{folder}/{rail}.log: the drop run did not finish")
        with open(os.path.join(folder, f"{rail}.voltage.csv")) as table:
            voltages = [float(row["Voltage"]) for row in csv.DictReader(table)]
        if not voltages:
            raise ReadError(f"{folder}/{rail}.voltage.csv: no pin")
        worst = volts - min(voltages) if rail == "VDD" else max(voltages)
        drops[rail] = 100.0 * worst / volts
    return drops


def level_drops(path):
    report = path if path.endswith(".json") else os.path.join(path, "report.json")
    if os.path.isfile(report):
        drops = from_report(report)
        if all(rail in drops for rail in RAILS):
            return drops, report
    folder = os.path.join(path, "ir")
    if not path.endswith(".json") and os.path.isdir(folder):
        return from_ir_files(folder), folder
    raise ReadError(f"{path}: no drop figure of {' and '.join(RAILS)} in report.json or ir/")


lines = []
try:
    tile, tile_source = level_drops(args.tile)
    top, top_source = level_drops(args.top)
except (OSError, ValueError, KeyError, ReadError) as error:
    text = f"error: {error}\nverdict ERROR\nfigure a level's drop could not be read\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="", file=sys.stderr)
    sys.exit(2)

lines += [
    f"tile figures from {tile_source}",
    f"top figures from {top_source}",
    "",
    "Sign-off's drop is static, at the power of its workload run at 1x (the power virus at the",
    f"signed-off period), so the sum of both levels is scaled by {args.scale:g} before the limit applies.",
    "",
    f"{'rail':<6}{'tile 1x':>9}{'top 1x':>9}{'sum 1x':>9}{f'sum {args.scale:g}x':>11}{'limit':>8}",
]
worst = 0.0
failed = []
for rail in RAILS:
    total = tile[rail] + top[rail]
    scaled = total * args.scale
    worst = max(worst, scaled)
    verdict = "PASS" if scaled <= args.limit else "FAIL"
    if verdict == "FAIL":
        failed.append(rail)
    lines.append(f"{rail:<6}{tile[rail]:>8.3f}%{top[rail]:>8.3f}%{total:>8.3f}%{scaled:>10.3f}%{args.limit:>7g}%  {verdict}")
lines.append("")
for rail in failed:
    lines.append(f"FAIL {rail} sum of both levels over {args.limit:g}% at {args.scale:g}x")
verdict = "FAIL" if failed else "PASS"
lines += [
    f"verdict {verdict}",
    f"figure {' '.join(f'{rail} {(tile[rail] + top[rail]) * args.scale:.2f}%' for rail in RAILS)} at {args.scale:g}x (limit {args.limit:g}%)",
]
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(verdict != "PASS")
