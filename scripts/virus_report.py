#!/usr/bin/env python3
"""Figures of the power virus at both levels, from sign-off's outputs and the project checks.

An input that is missing or cannot be read ends the report with 2, a figure over its limit with 1.
"""

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
LEVELS = ("tile", "top")
PARTS = {"u_ingress": "ingress switch", "u_middle": "middle switch", "u_egress": "egress switch",
         "gen_ingress": "link stages", "u_apb_regs": "register block", "u_cfg_core": "configuration core"}
PHYSICAL = ("FILLER_", "TAP_", "PHY_")
# worst of the register and the port checks of each kind
TIMING = [("setup", "func", "SS"), ("hold", "func", "SS"), ("hold", "func", "FF"),
          ("setup", "shift", "SS"), ("hold", "shift", "SS"), ("hold", "shift", "FF")]


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")


def check_items(report, check, folder):
    items = report.get("checks", {}).get(check, {}).get("items")
    if not items:
        raise InputError(f"{folder}/report.json has no items of check {check}")
    return {item["name"]: item for item in items}


def figures(text, path):
    found = dict(re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
    for name in ("virus_accept_rate", "workload_start_ns", "workload_end_ns", "cycles"):
        if name not in found:
            raise InputError(f"{path} has no FIGURE {name}")
    return {name: float(value) for name, value in found.items()}


def limit_of(path, key):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    if key == "ir_drop_pct":
        value = data.get("limits", {}).get(key)
    else:
        value = next((goal.get("min") for goal in data.get("goal", []) if goal.get("figure") == key), None)
    if value is None:
        raise InputError(f"{path} gives no {key}")
    return float(value)


def read_ir_sum(path):
    text = read_text(path)
    rows = {}
    for rail, tile, top, total, scaled, limit in re.findall(
            r"^(VDD|VSS)\s+([\d.]+)%\s+([\d.]+)%\s+([\d.]+)%\s+([\d.]+)%\s+([\d.]+)%", text, re.M):
        rows[rail] = {"tile": float(tile), "top": float(top), "sum": float(total), "scaled": float(scaled),
                      "limit": float(limit)}
    scale = re.search(r"scaled by ([\d.]+)", text)
    verdict = re.search(r"^verdict (\w+)", text, re.M)
    if set(rows) != set(RAILS) or not scale or not verdict:
        raise InputError(f"{path}: no row of each rail, scale or verdict")
    return rows, float(scale.group(1)), verdict.group(1)


def read_toggles(path):
    text = read_text(path)
    rows = re.findall(r"^(\w[\w ]*?)\s{2,}([\d,]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)%\s+([\d.]+)%$",
                      text, re.M)
    verdict = re.search(r"^verdict (\w+)", text, re.M)
    if not rows or not verdict:
        raise InputError(f"{path}: no group rows or verdict")
    fails = re.findall(r"^FAIL (.*)$", text, re.M)
    return rows, verdict.group(1), fails


def read_flat(path):
    text = read_text(path)
    rows = re.findall(r"^(func|shift)\s+(slow|fast)\s+(-?[\d.]+)ps\s+(-?[\d.]+)ns\s+(-?[\d.]+)ps\s+(-?[\d.]+)ns", text, re.M)
    verdict = re.search(r"^verdict (\w+)", text, re.M)
    if len(rows) < 4 or not verdict:
        raise InputError(f"{path}: fewer than four sessions or no verdict")
    return rows, verdict.group(1)


def slack_ps(items, kind, mode, corner, folder):
    values = []
    for name in (f"{kind}/{mode}/{corner}", f"output_{kind}/{mode}/{corner}"):
        if name in items:
            found = re.match(r"\s*(-?[\d.e+-]+) ns", items[name]["text"])
            if not found:
                raise InputError(f"{folder}/report.json: unparsed slack item {name}")
            values.append((1000.0 * float(found.group(1)), items[name]["text"].split(", ", 1)[-1]))
    if not values:
        raise InputError(f"{folder}/report.json has no slack item {kind}/{mode}/{corner}")
    return min(values)


def ir_from_report(items, folder):
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        found = re.match(r"\s*([\d.]+) %", item["text"]) if item else None
        if not found:
            raise InputError(f"{folder}/report.json has no drop of {rail}")
        drops[rail] = float(found.group(1))
    return drops


def read_voltages(folder, rail):
    """Pins of the rail with their drop in mV; the supply comes from the VDD run's log."""
    log = read_text(os.path.join(folder, "ir", "VDD.log"))
    found = re.search(r"Supply voltage\s*:\s*(\S+) V", log)
    if not found or float(found.group(1)) <= 0:
        raise InputError(f"{folder}/ir/VDD.log: no supply voltage")
    volts = float(found.group(1))
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    read_text(path)
    pins = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = volts - voltage if rail == "VDD" else voltage
            pins.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]), 1000.0 * drop))
    if not pins:
        raise InputError(f"{path}: no pin")
    return volts, pins


def group(name):
    """The array or kind of cell that an instance belongs to."""
    if "." in name:
        plain = re.sub(r"\[\d+\]", "[*]", name)
        flop = "$_DFF" in plain
        plain = re.sub(r"(\[\*\])?\$_DFF.*$", "", plain)
        part = PARTS.get(plain.split(".")[0].split("[")[0], "")
        return f"{plain}{' flops' if flop else ''}{f' ({part})' if part else ''}"
    if name.startswith("_"):
        return "unnamed logic"
    stem = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
    return f"{stem.group(0) if stem else name}*"


def neighbours(pins, worst, radius, skip):
    counts = {}
    for name, x, y, _ in pins:
        if name in skip or name.startswith(PHYSICAL) or math.hypot(x - worst[1], y - worst[2]) > radius:
            continue
        key = group(name)
        counts[key] = counts.get(key, 0) + 1
    return sorted(counts.items(), key=lambda entry: -entry[1])


def read_def(path, macro):
    """Outline, copies of the macro, and the members of each net in which the given cells take part."""
    units = 1000
    outline = None
    copies = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = int(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [int(word) / units for word in re.findall(r"-?\d+", line)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
            elif macro and words[0] == "-" and len(words) > 2 and words[2] == macro:
                found = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                copies.append((words[1].replace("\\", ""), int(found.group(1)) / units, int(found.group(2)) / units,
                               found.group(3)))
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
    if outline is None:
        raise InputError(f"{path}: no DIEAREA")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return outline, copies


def nets_of(path, cells):
    """Members of every net that one of the cells is on, from the DEF's NETS section."""
    wanted = {cell for cell in cells}
    nets = {}
    in_nets = False
    name = None
    members = []
    open_net = False

    def close():
        if name and any(member in wanted for member, _ in members):
            nets[name] = list(members)

    with open(path) as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                close()
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                close()
                name = stripped.split()[1]
                members = []
                open_net = True
            if open_net:
                head = re.split(r"\s\+\s|;", stripped)[0]
                members += [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                if " + " in line or stripped.endswith(";") or stripped.startswith("+"):
                    open_net = False
    return nets


def inside(point, polygon):
    x, y = point
    result = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def placed_outline(shape, copy):
    _, px, py, orient = copy
    xs = [x for x, _ in shape]
    ys = [y for _, y in shape]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    points = []
    for x, y in shape:
        local_x = width - x if orient in ("S", "FN") else x
        local_y = height - y if orient in ("S", "FS") else y
        points.append((px + local_x, py + local_y))
    return points


def notch(shape):
    """The notch of an L-shaped outline, as the box between its outer corner and its inner one."""
    xs = [x for x, _ in shape]
    ys = [y for _, y in shape]
    box = (min(xs), min(ys), max(xs), max(ys))
    outer = [corner for corner in [(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])]
             if corner not in shape]
    inner = [point for point in shape if box[0] < point[0] < box[2] and box[1] < point[1] < box[3]]
    if not outer or not inner:
        return None
    (x0, y0), (x1, y1) = outer[0], inner[0]
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def distance(x, y, box):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def place_in_top(x, y, tiles):
    """Where a point of the top lies with respect to the tiles, and how far it is from the nearest notch."""
    boxes = {name: (min(p[0] for p in shape), min(p[1] for p in shape), max(p[0] for p in shape), max(p[1] for p in shape))
             for name, shape in tiles.items()}
    notches = {name: notch(shape) or boxes[name] for name, shape in tiles.items()}
    nearest = min(tiles, key=lambda name: distance(x, y, notches[name]))
    lowest = min(box[1] for box in boxes.values())
    lower = [box for box in boxes.values() if box[1] < lowest + 1]
    upper = [box for box in boxes.values() if box[1] >= lowest + 1]
    inside_box = [name for name, box in boxes.items() if distance(x, y, box) == 0]
    if inside_box:
        name = inside_box[0]
        return f"over {name}" if inside((x, y), tiles[name]) else f"in the notch of {name}"
    if lower and upper and max(box[3] for box in lower) < y < min(box[1] for box in upper):
        where = "in the spine"
    elif any(box[1] <= y <= box[3] for box in boxes.values()) and \
            min(box[0] for box in boxes.values()) < x < max(box[2] for box in boxes.values()):
        where = "in a channel between tiles"
    else:
        where = "in the edge strip"
    return f"{where}, {distance(x, y, notches[nearest]):.1f} um from the notch of {nearest}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", required=True, help="sign-off output folder of clos_tile")
    parser.add_argument("--top", required=True, help="sign-off output folder of clos_top")
    parser.add_argument("--checks", required=True, help="output folder of the project checks")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-limits", default="signoff/clos_tile.limits.toml")
    parser.add_argument("--top-limits", default="signoff/clos_top.limits.toml")
    parser.add_argument("--sum-limit", type=float, default=3.0, help="sum of both levels at the scaled power, %")
    parser.add_argument("--radius", type=float, default=3.0, help="neighbourhood of the worst pin, um")
    parser.add_argument("--ir-sum", help="summary of the IR sum check; default CHECKS/ir-sum/summary.txt")
    parser.add_argument("--toggles", help="summary of the toggle-rate check; default CHECKS/toggle-rates/summary.txt")
    parser.add_argument("--flat", help="summary of flat timing; default CHECKS/flat-timing/summary.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folders = {"tile": args.tile, "top": args.top}
    toggles_file = args.toggles or os.path.join(args.checks, "toggle-rates", "summary.txt")
    flat_file = args.flat or os.path.join(args.checks, "flat-timing", "summary.txt")
    defs = {"tile": args.tile_def, "top": args.top_def}
    lines = []
    failed = []

    def judge(ok, text):
        if not ok:
            failed.append(text)
        return "PASS" if ok else "FAIL"

    try:
        reports = {level: read_report(folders[level]) for level in LEVELS}
        bench_log = os.path.join(args.top, "bench", "run.test=workload.log")
        bench = figures(read_text(bench_log), bench_log)
        period = re.search(r"^SIGNOFF clock clk (\S+) (\d+)", read_text(os.path.join(args.top, "activity", "run.log")), re.M)
        if not period:
            raise InputError(f"{args.top}/activity/run.log has no clock line")
        power = {level: check_items(reports[level], "power", folders[level]) for level in LEVELS}
        power_figures = {level: reports[level]["checks"]["power"].get("figures", {}) for level in LEVELS}
        power_notes = {level: reports[level]["checks"]["power"].get("notes", []) for level in LEVELS}
        accept_goal = limit_of(args.top_limits, "bench_virus_accept_rate")
        shares = {"tile": limit_of(args.tile_limits, "ir_drop_pct"), "top": limit_of(args.top_limits, "ir_drop_pct")}
        toggles, toggle_verdict, toggle_fails = read_toggles(toggles_file)
        ir_sum, scale, ir_sum_verdict = read_ir_sum(args.ir_sum or os.path.join(args.checks, "ir-sum", "summary.txt"))
        flat, flat_verdict = read_flat(flat_file)
        drops = {level: ir_from_report(check_items(reports[level], "ir", folders[level]), folders[level]) for level in LEVELS}
        slack = {level: check_items(reports[level], "slack", folders[level]) for level in LEVELS}
        timing = {level: [(kind, mode, corner, *slack_ps(slack[level], kind, mode, corner, folders[level]))
                          for kind, mode, corner in TIMING] for level in LEVELS}
        tile_outline, _ = read_def(args.tile_def, None)
        _, copies = read_def(args.top_def, "clos_tile")
        if not copies:
            raise InputError(f"{args.top_def}: no copy of clos_tile")
        tiles = {copy[0]: placed_outline(tile_outline, copy) for copy in copies}
        voltages = {(level, rail): read_voltages(folders[level], rail) for level in LEVELS for rail in RAILS}
    except (InputError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        text = f"error: {error}\nverdict ERROR\n"
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
        print(text, end="", file=sys.stderr)
        sys.exit(2)

    # virus
    start, end = bench["workload_start_ns"], bench["workload_end_ns"]
    clock_ns = float(period.group(1))
    rate = bench["virus_accept_rate"]
    lines += [
        f"sign-off of clos_tile  {args.tile}",
        f"sign-off of clos_top   {args.top}",
        f"project checks         {args.checks}",
        "",
        "Power virus (the top's bench, +test=workload)",
        f"  accepted rate   {rate:.3f} flits per port and cycle, goal at least {accept_goal:g}  "
        + judge(rate >= accept_goal, f"virus accepted rate {rate:.3f} under {accept_goal:g}"),
        f"  window          {start:g} to {end:g} ns, {(end - start) / clock_ns:.0f} cycles of {clock_ns:g} ns "
        f"(the run: {bench['cycles']:.0f} cycles)",
    ]
    for level in LEVELS:
        counted = next((note for note in power_notes[level] if note.startswith("activity is counted")), None)
        window = counted.replace("activity is counted", "activity") if counted else \
            f"activity of the whole run, {power_figures[level].get('workload_ns', {}).get('value', 0):g} ns"
        total = power_figures[level].get("power_mw", {}).get("value")
        macro = power_figures[level].get("macro_power_mw", {}).get("value", 0.0)
        lines.append(f"  power, {level:<4}     {total:.2f} mW at the typical corner"
                     + (f" ({macro:.2f} mW in the tiles)" if macro else "") + f", {window}")
    lines.append("")

    # toggle rates
    lines.append(f"Stored-bit toggle rates, toggles per bit and cycle ({toggles_file})")
    lines.append(f"  {'group':<16}{'bits':>8}{'floor':>8}{'mean':>8}{'never':>8}")
    for name, bits, _, floor, mean, _, _, never in toggles:
        lines.append(f"  {name:<16}{bits:>8}{float(floor):>8.3f}{float(mean):>8.3f}{never:>7}%")
    lines.append(f"  verdict {toggle_verdict}")
    if toggle_verdict != "PASS":
        failed += [f"toggle rates: {text}" for text in toggle_fails] or ["toggle rates: check did not pass"]
    lines.append("")

    # drop
    lines += [f"Static drop at sign-off's power, % of the supply, and at {scale:g} times that power",
              f"  {'rail':<6}{'level':<7}{'1x':>8}{f'{scale:g}x':>8}{'limit':>18}"]
    for rail in RAILS:
        for level in LEVELS:
            value = drops[level][rail]
            if abs(value - ir_sum[rail][level]) > 0.001:
                failed.append(f"{rail} {level}: report.json gives {value:.3f}% and the IR sum {ir_sum[rail][level]:.3f}%")
            verdict = judge(value <= shares[level], f"{rail} {level} drop {value:.3f}% over its share {shares[level]:g}%")
            lines.append(f"  {rail:<6}{level:<7}{value:>7.3f}%{value * scale:>7.3f}%{f'{shares[level]:g}% at 1x':>18}  {verdict}")
        total = drops["tile"][rail] + drops["top"][rail]
        verdict = judge(total * scale <= args.sum_limit, f"{rail} sum {total * scale:.3f}% over {args.sum_limit:g}% at {scale:g}x")
        lines.append(f"  {rail:<6}{'sum':<7}{total:>7.3f}%{total * scale:>7.3f}%{f'{args.sum_limit:g}% at {scale:g}x':>18}  {verdict}")
    lines.append(f"  IR sum check: {ir_sum_verdict}")
    if ir_sum_verdict != "PASS":
        failed.append(f"IR sum check {ir_sum_verdict}")
    lines.append("")

    # where the worst drop of each rail sits
    copy_names = {copy[0] for copy in copies}
    lines.append(f"Where the worst drop sits (cells within {args.radius:g} um of the worst pin)")
    worst_cells = {}
    for level in LEVELS:
        for rail in RAILS:
            volts, pins = voltages[(level, rail)]
            worst = max((pin for pin in pins if pin[0] not in copy_names), key=lambda pin: pin[3])
            worst_cells[(level, rail)] = worst
    nets = {level: nets_of(defs[level], {worst_cells[(level, rail)][0] for rail in RAILS}) for level in LEVELS}
    for level in LEVELS:
        for rail in RAILS:
            volts, pins = voltages[(level, rail)]
            name, x, y, drop = worst_cells[(level, rail)]
            where = place_in_top(x, y, tiles) if level == "top" else \
                f"{max(p[1] for p in tile_outline) - y:.1f} um from the tile's spine edge"
            lines.append(f"  {level} {rail}: {drop:.2f} mV at {name} ({x:.2f}, {y:.2f}), {where}")
            for key, count in neighbours(pins, worst_cells[(level, rail)], args.radius, copy_names)[:5]:
                lines.append(f"    {count:>4}  {key}")
            driven = [members for members in nets[level].values() if (name, "Y") in members or (name, "GCLK") in members]
            if driven:
                sinks = {}
                for cell, _ in driven[0]:
                    if cell != name and cell != "PIN":
                        key = group(cell)
                        sinks[key] = sinks.get(key, 0) + 1
                top_sinks = sorted(sinks.items(), key=lambda entry: -entry[1])[:3]
                lines.append(f"    drives {sum(sinks.values())} cells: " + ", ".join(f"{count} {key}" for key, count in top_sinks))
    lines.append("")

    # timing
    lines += ["Slack from sign-off, worst of the register and port checks, ps",
              f"  {'level':<7}{'check':<7}{'mode':<7}{'corner':<8}{'slack':>9}"]
    for level in LEVELS:
        for kind, mode, corner, value, where in timing[level]:
            verdict = judge(value >= 0, f"{level} {kind} {mode} {corner} {value:+.1f} ps")
            lines.append(f"  {level:<7}{kind:<7}{mode:<7}{corner:<8}{value:>+8.1f}  {verdict}  {where[:90]}")
    lines += ["", f"Flat timing of both levels, ps ({flat_file})",
              f"  {'mode':<7}{'corner':<8}{'setup':>9}{'hold':>9}"]
    for mode, corner, setup, _, hold, _ in flat:
        setup_verdict = judge(float(setup) >= 0, f"flat setup {mode} {corner} {float(setup):+.1f} ps")
        hold_verdict = judge(float(hold) >= 0, f"flat hold {mode} {corner} {float(hold):+.1f} ps")
        lines.append(f"  {mode:<7}{corner:<8}{float(setup):>+8.1f} {float(hold):>+8.1f}   "
                     f"{'PASS' if setup_verdict == hold_verdict == 'PASS' else 'FAIL'}")
    lines.append(f"  flat timing check: {flat_verdict}")
    lines.append("")

    lines += [f"FAIL {text}" for text in failed]
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"verdict {verdict}")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
