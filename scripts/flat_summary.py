import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--sessions", nargs="+", required=True, help="result files of the timing sessions")
parser.add_argument("--clocks", nargs="*", default=[], help="register clock arrivals of the func sessions")
parser.add_argument("--views", help="the top's own timing on the tile's views, where it exists")
parser.add_argument("--out", required=True)
args = parser.parse_args()

KEYS = ("mode", "corner", "tiles", "unannotated_loaded", "unannotated_unloaded", "partially_annotated",
        "setup_wns_ps", "setup_tns_ns", "setup_path", "hold_wns_ps", "hold_tns_ns", "hold_path")


class ReadError(Exception):
    pass


def session(path):
    values = {}
    with open(path) as result:
        for line in result:
            key, _, value = line.strip().partition(" ")
            values[key] = value
    missing = [key for key in KEYS if key not in values]
    if missing:
        raise ReadError(f"{path}: no {', '.join(missing)}")
    for key in KEYS[2:6] + ("setup_wns_ps", "setup_tns_ns", "hold_wns_ps", "hold_tns_ns"):
        values[key] = float(values[key])
    return values


def views(path):
    found = {}
    with open(path) as summary:
        header = summary.readline().split()
        for line in summary:
            row = dict(zip(header, line.split()))
            found[(row["mode"], row["corner"])] = {key: float(row[key]) for key in header[2:]}
    return found


def clock(path):
    arrivals = {"tile": [], "top": [], "falling": None}
    with open(path) as table:
        for line in table:
            if line.startswith("falling "):
                arrivals["falling"] = int(line.split()[1])
                continue
            level, early, late, _ = line.split(maxsplit=3)
            arrivals[level].append((float(early) + float(late)) / 2)
    if not arrivals["tile"] or not arrivals["top"] or arrivals["falling"] is None:
        raise ReadError(f"{path}: registers of a level are missing")
    return arrivals


def fail(message):
    text = f"error: {message}\nverdict ERROR\nfigure flat timing could not be read\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="", file=sys.stderr)
    sys.exit(2)


try:
    results = [session(path) for path in args.sessions]
    clocks = {os.path.basename(path).split(".")[1]: clock(path) for path in args.clocks}
    reference = views(args.views) if args.views and os.path.isfile(args.views) else None
except (OSError, ValueError, KeyError, ReadError) as error:
    fail(error)

failed = []
lines = [
    f"{'mode':<7}{'corner':<8}{'setup WNS':>11}{'TNS':>10}{'hold WNS':>10}{'TNS':>10}"
    f"{'views setup':>13}{'diff':>8}{'views hold':>12}{'diff':>8}",
]
for result in results:
    mode, corner = result["mode"], result["corner"]
    row = (f"{mode:<7}{corner:<8}{result['setup_wns_ps']:>9.1f}ps{result['setup_tns_ns']:>8.2f}ns"
           f"{result['hold_wns_ps']:>8.1f}ps{result['hold_tns_ns']:>8.2f}ns")
    if reference and (mode, corner) in reference:
        view = reference[(mode, corner)]
        row += (f"{view['setup_wns_ps']:>11.1f}ps{result['setup_wns_ps'] - view['setup_wns_ps']:>+8.1f}"
                f"{view['hold_wns_ps']:>10.1f}ps{result['hold_wns_ps'] - view['hold_wns_ps']:>+8.1f}")
    lines.append(row)
    if result["tiles"] < 1:
        failed.append(f"FAIL {mode} {corner}: no tile linked")
    if result["unannotated_loaded"] > 0:
        failed.append(f"FAIL {mode} {corner}: {result['unannotated_loaded']:.0f} loaded nets without parasitics")
    for check in ("setup", "hold"):
        if result[f"{check}_wns_ps"] < 0:
            failed.append(f"FAIL {check} {mode} {corner} {result[f'{check}_wns_ps']:.1f} ps")
if reference is None and args.views:
    lines.append(f"Not compared with the top's own timing on the tile's views: {args.views} does not exist.")

lines += ["", "Worst path of each session (slack in ps, start, end)"]
for result in results:
    for check in ("setup", "hold"):
        lines.append(f"  {result['mode']} {result['corner']} {check}: {result[f'{check}_path']}")

lines += ["", "Parasitics"]
for result in results:
    lines.append(f"  {result['mode']} {result['corner']}: {result['tiles']:.0f} tiles, "
                 f"{result['unannotated_loaded']:.0f} loaded and {result['unannotated_unloaded']:.0f} unloaded "
                 f"drivers without parasitics, {result['partially_annotated']:.0f} partially annotated")

lines += ["", "Arrival of core_clk at the register clock pins, midway between early and late, ps",
          f"  {'corner':<8}{'level':<7}{'registers':>10}{'min':>9}{'max':>9}{'mean':>9}{'skew':>9}"]
for corner, arrivals in clocks.items():
    everything = arrivals["tile"] + arrivals["top"]
    for level, values in (("tile", arrivals["tile"]), ("top", arrivals["top"]), ("both", everything)):
        lines.append(f"  {corner:<8}{level:<7}{len(values):>10,}{min(values):>9.1f}{max(values):>9.1f}"
                     f"{sum(values) / len(values):>9.1f}{max(values) - min(values):>9.1f}")
    gap = sum(arrivals["top"]) / len(arrivals["top"]) - sum(arrivals["tile"]) / len(arrivals["tile"])
    lines.append(f"  {corner:<8}the top's registers are clocked {gap:+.1f} ps from the tiles' on average, "
                 f"{arrivals['falling']} falling-edge registers left out")

lines.append("")
lines += failed
verdict = "FAIL" if failed else "PASS"
worst_setup = min(result["setup_wns_ps"] for result in results)
worst_hold = min(result["hold_wns_ps"] for result in results)
lines += [f"verdict {verdict}", f"figure setup WNS {worst_setup:.1f} ps, hold WNS {worst_hold:.1f} ps"]
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(verdict != "PASS")
