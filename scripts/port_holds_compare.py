"""Compare the tables of scripts/port_holds.tcl for two layouts of the tile, grouped by the module
instance of each bit's worst hold endpoint (the first generate index in its name, e.g. gen_fifo[3]).

  python3 scripts/port_holds_compare.py LABEL=TABLE LABEL=TABLE [--stage LABEL=STAGE:COUNT ...]

Per group and layout: bits, hold cells, bits with a hold cell, and the means of the nearest sink's
distance, the capture clock's delay, the arrival at the port, the delay from the port to the endpoint
less the hold cells' delay, and the slack less the hold cells' delay. Any line that does not parse stops the script with an error."""
import re
import statistics
import sys

COLUMNS = ["port", "holds", "sinks", "nearest_um", "slack_ps", "port_arrival_ps", "arrival_ps", "capture_clock_ps",
           "hold_cell_delay_ps", "endpoint"]


def read(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"{path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            try:
                for name in COLUMNS[1:3]:
                    row[name] = int(row[name])
                for name in COLUMNS[3:9]:
                    row[name] = float(row[name])
            except ValueError as error:
                sys.exit(f"{path}:{number}: {error}")
            match = re.search(r"(\w+\[\d+\])", row["endpoint"])
            if not match:
                sys.exit(f"{path}:{number}: no generate index in endpoint {row['endpoint']}")
            row["group"] = match.group(1)
            rows.append(row)
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def summary(rows):
    mean = lambda key: statistics.mean(key(row) for row in rows)
    return (f"{len(rows):4d} {sum(r['holds'] for r in rows):5d} {sum(1 for r in rows if r['holds']):4d} "
            f"{mean(lambda r: r['nearest_um']):7.1f} {mean(lambda r: r['capture_clock_ps']):7.1f} "
            f"{mean(lambda r: r['port_arrival_ps']):7.1f} "
            f"{mean(lambda r: r['arrival_ps'] - r['port_arrival_ps'] - r['hold_cell_delay_ps']):7.1f} "
            f"{mean(lambda r: r['slack_ps'] - r['hold_cell_delay_ps']):7.1f}")


layouts = []
for argument in sys.argv[1:]:
    label, _, path = argument.partition("=")
    if not path:
        sys.exit(f"argument {argument}: expected LABEL=TABLE")
    layouts.append((label, read(path)))
if len(layouts) < 1:
    sys.exit(__doc__)
print("group        layout bits holds with nearest  clock    port path-hc slack-hc")
groups = sorted({row["group"] for _, rows in layouts for row in rows},
                key=lambda g: (g.split("[")[0], int(g.split("[")[1][:-1])))
for group in groups + ["all"]:
    for label, rows in layouts:
        chosen = rows if group == "all" else [r for r in rows if r["group"] == group]
        if chosen:
            print(f"{group:12s} {label:6s} {summary(chosen)}")
