import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top-activity", help="sign-off's activity.tcl of the top")
parser.add_argument("--tile-activity", help="sign-off's activity.tcl of the tile")
parser.add_argument("--saif", help="gate-level activity of the workload window, in place of sign-off's")
parser.add_argument("--scope", default="clos_top_tb/dut", help="instance path of the top in the SAIF")
parser.add_argument("--top-netlist", required=True, help="top netlist that the activity was written from")
parser.add_argument("--tile-netlist", required=True, help="tile netlist that the activity was written from")
parser.add_argument("--top-module", default="clos_top")
parser.add_argument("--tile-module", default="clos_tile")
parser.add_argument("--clock", default="clk", help="core clock port, whose rate must match the period")
parser.add_argument("--period", type=float, default=0.888, help="core clock period in ns")
parser.add_argument("--never-limit", type=float, default=5.0, help="largest share of a group's bits that never toggle, in %")
parser.add_argument("--out", required=True)
args = parser.parse_args()


class ReadError(Exception):
    pass


# workload figures behind the floors
ACCEPT_RATE = 0.8
QUEUE_DEPTH = 4
EGRESS_DEPTH = 6
PORTS = 4
TILES = 8
FLIT_BITS = 80
DATA_BITS = 64

# each cluster port accepts 0.8 flits per cycle into its four entries, so an entry is rewritten 0.2 times
# per cycle, and the phase inversion makes every rewrite invert the 64 data bits of the 80
QUEUE_EXPECTED = ACCEPT_RATE / QUEUE_DEPTH * DATA_BITS / FLIT_BITS

# a virus flit takes its preferred middle switch, so the 3.2 flits per cycle that leave an ingress switch
# spread evenly over its eight uplinks (0.4 each) and the egress FIFOs behind them, and successive words on
# a link or in a slot come from different ports, whose random patterns differ in about half the data bits
LINK_WRITES = ACCEPT_RATE * PORTS / TILES
LINK_EXPECTED = LINK_WRITES * 0.5 * DATA_BITS / FLIT_BITS
FIFO_EXPECTED = LINK_WRITES / EGRESS_DEPTH * 0.5 * DATA_BITS / FLIT_BITS

# name, level, flop instance pattern, expected mean rate per bit and cycle
GROUPS = [
    ("queue entries", "tile", r"u_ingress\.g_port\[\d+\]\.u_queue\.g_entry\[\d+\]\.flit\[(\d+)\]\$\w+", QUEUE_EXPECTED),
    ("FIFO slots", "tile", r"u_egress\.gen_fifo\[\d+\]\.u_fifo\.gen_entry\[\d+\]\.flit\[(\d+)\]\$\w+", FIFO_EXPECTED),
    ("link stages", "top", r"gen_ingress\[\d+\]\.gen_middle\[\d+\]\.u_link\.out_flit\[(\d+)\]\$\w+", LINK_EXPECTED),
]

TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\"])+')
STATES = ("T0", "T1", "TX", "TZ", "TB", "TC", "IG", "IK")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_tokens(path):
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            for token in TOKEN.findall(line):
                yield number, token
            if TOKEN.sub("", line).strip():
                raise ReadError(f"{path}:{number}: unparsed text {line.strip()[:60]}")


# toggle counts of every net, keyed by instance path, read in one pass
def read_saif(path):
    header = {}
    nets = {}
    stack = []
    tokens = saif_tokens(path)
    for number, token in tokens:
        if token == "(":
            number, label = next(tokens, (number, None))
            if label in (None, "(", ")"):
                raise ReadError(f"{path}:{number}: an entry without a keyword")
            stack.append((label, []))
        elif token == ")":
            if not stack:
                raise ReadError(f"{path}:{number}: unbalanced parenthesis")
            label, values = stack.pop()
            parent = stack[-1] if stack else None
            if parent and parent[0] in ("NET", "PORT"):
                counts = dict(values)
                if "TC" not in counts or len(counts["TC"]) != 1 or not counts["TC"][0].isdigit():
                    raise ReadError(f"{path}:{number}: net {label} has no toggle count")
                instance = tuple(unescape(frame[1][-1]) for frame in stack if frame[0] == "INSTANCE")
                nets.setdefault(instance, {})[unescape(label)] = int(counts["TC"][0])
            elif parent and label in STATES:
                parent[1].append((label, values))
            elif parent and parent[0] == "SAIFILE":
                header[label] = values
        elif stack:
            stack[-1][1].append(token)
        else:
            raise ReadError(f"{path}:{number}: text outside the SAIFILE entry")
    if stack:
        raise ReadError(f"{path}: ends inside an open entry")
    return header, nets


# sign-off's activity: one line per pin or port, rate in toggles per second and duty, then the loader
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    rates = {}
    depth = 0
    with open(path) as activity:
        for number, line in enumerate(activity, 1):
            text = line.strip()
            if depth or text.startswith("foreach "):
                depth += text.count("{") - text.count("}")
                continue
            if not text:
                continue
            match = ACTIVITY_LINE.fullmatch(text)
            if not match:
                raise ReadError(f"{path}:{number}: unparsed line {text[:60]}")
            name = unescape(match.group(1))
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise ReadError(f"{path}:{number}: rate or duty of {name} is not a number")
            if rate < 0 or not 0 <= duty <= 1:
                raise ReadError(f"{path}:{number}: rate {rate:g} or duty {duty:g} of {name} out of range")
            if name in rates:
                raise ReadError(f"{path}:{number}: {name} appears twice")
            rates[name] = rate
    if depth:
        raise ReadError(f"{path}: ends inside an open block")
    if not rates:
        raise ReadError(f"{path}: holds no activity")
    return rates


def saif_seconds(header, key, path):
    words = " ".join(header.get(key, []))
    match = re.fullmatch(r"([\d.]+)\s*(\w+)?", words)
    if not match:
        raise ReadError(f"{path}: no {key} in the header")
    return float(match.group(1)), match.group(2)


def expand(range_text, names):
    bits = []
    for name in names:
        if range_text:
            high, low = (int(value) for value in re.findall(r"-?\d+", range_text))
            step = 1 if high >= low else -1
            bits += [f"{name}[{index}]" for index in range(low, high + step, step)]
        else:
            bits.append(name)
    return bits


def identifier(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# declared nets and flops (output and data nets) of one module
def read_module(path, module):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise ReadError(f"{path}: no module {module}")
    body = match.group(1)
    nets = set()
    flops = {}
    instances = {}
    for statement in re.split(r";(?=\s)", body)[1:]:
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout|wire)\s+(\[[^\]]+\]\s*)?(.*)", statement, re.S)
        if declaration:
            names = [identifier(name) for name in declaration.group(3).split(",")]
            nets.update(expand(declaration.group(2), names))
            continue
        if not statement or statement.startswith("assign"):
            continue
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not cell:
            raise ReadError(f"{path}: unparsed statement {statement[:60]}")
        master, name = cell.group(1), identifier(cell.group(2))
        pins = {pin: identifier(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", cell.group(3))}
        instances[name] = master
        output = "QN" if "QN" in pins else "Q"
        if "CLK" in pins and output in pins and "D" in pins:
            flops[name] = (output, pins[output], pins["D"])
    if not nets:
        raise ReadError(f"{path}: module {module} declares no net")
    return nets, flops, instances


def same_nets(netlist_nets, saif_nets, where, netlist):
    missing = sorted(netlist_nets - set(saif_nets))
    extra = sorted(set(saif_nets) - netlist_nets)
    if missing or extra:
        raise ReadError(f"{where} in the SAIF does not match {netlist}: {len(missing)} nets only in the netlist "
                        f"({' '.join(missing[:3])}), {len(extra)} only in the SAIF ({' '.join(extra[:3])})")


# every pin in the activity must belong to an instance of the netlist, and every port to its ports
def same_pins(rates, nets, instances, path, netlist):
    unknown = []
    for name in rates:
        instance, _, pin = name.rpartition(".")
        if (instance and instance not in instances) or (not instance and pin not in nets):
            unknown.append(name)
    if unknown:
        raise ReadError(f"{path} does not match {netlist}: {len(unknown)} pins or ports not in the netlist "
                        f"({' '.join(sorted(unknown)[:3])})")


def check_clock(rates, path):
    if args.clock not in rates:
        raise ReadError(f"{path}: no rate for the clock {args.clock}")
    edges = rates[args.clock] * args.period * 1e-9
    if abs(edges - 2.0) > 0.02:
        raise ReadError(f"{path}: clock {args.clock} toggles {edges:.3f} times a cycle of {args.period:g} ns, not 2")


def fail(message):
    text = f"error: {message}\nverdict ERROR\nfigure not measured: {message}\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="", file=sys.stderr)
    sys.exit(2)


# toggles per cycle at a flop's output and data input; the SAIF counts whole toggles, the activity gives rates
def saif_level(counts, cycles, where):
    def rates(flop, output_pin, output, data):
        # an output that changes more often than its data input means a netlist mix-up
        if counts[output] > counts[data] + 1:
            raise ReadError(f"{where}/{flop}: output toggles {counts[output]} times, data input {counts[data]}")
        return counts[output] / cycles
    return rates


def activity_level(activity, path):
    def rates(flop, output_pin, output, data):
        for pin in (output_pin, "D"):
            if f"{flop}.{pin}" not in activity:
                raise ReadError(f"{path}: no rate for {flop}.{pin}")
        output_rate = activity[f"{flop}.{output_pin}"] * args.period * 1e-9
        data_rate = activity[f"{flop}.D"] * args.period * 1e-9
        if output_rate > data_rate * 1.01 + 1e-3:
            raise ReadError(f"{path}: {flop} output toggles {output_rate:.4f} times a cycle, data input {data_rate:.4f}")
        return output_rate
    return rates


try:
    if args.saif and (args.top_activity or args.tile_activity):
        raise ReadError("give either --saif or --top-activity with --tile-activity, not both")
    if not args.saif and not (args.top_activity and args.tile_activity):
        raise ReadError("no activity: give --top-activity and --tile-activity, or --saif")
    top_nets, top_flops, top_instances = read_module(args.top_netlist, args.top_module)
    tile_nets, tile_flops, tile_instances = read_module(args.tile_netlist, args.tile_module)
    copies = sorted(name for name, master in top_instances.items() if master == args.tile_module)
    if not copies:
        raise ReadError(f"{args.top_netlist}: no {args.tile_module} instance")

    if args.saif:
        header, saif_nets = read_saif(args.saif)
        duration, _ = saif_seconds(header, "DURATION", args.saif)
        scale, unit = saif_seconds(header, "TIMESCALE", args.saif)
        if unit not in TIME_UNITS or duration <= 0:
            raise ReadError(f"{args.saif}: timescale {scale} {unit} or duration {duration} unusable")
        cycles = duration * scale * TIME_UNITS[unit] / (args.period * 1e-9)
        top_path = tuple(args.scope.split("/"))
        if top_path not in saif_nets:
            raise ReadError(f"{args.saif}: no nets under {args.scope}")
        same_nets(top_nets, saif_nets[top_path], args.scope, args.top_netlist)
        levels = {"top": [(top_flops, saif_level(saif_nets[top_path], cycles, args.scope))], "tile": []}
        for copy in copies:
            where = f"{args.scope}/{copy}"
            if top_path + (copy,) not in saif_nets:
                raise ReadError(f"{args.saif}: no nets under {where}")
            same_nets(tile_nets, saif_nets[top_path + (copy,)], where, args.tile_netlist)
            levels["tile"].append((tile_flops, saif_level(saif_nets[top_path + (copy,)], cycles, where)))
        source = [f"activity {args.saif}, scope {args.scope}",
                  f"window {duration * scale:g} {unit}, {cycles:.1f} cycles of {args.period:g} ns",
                  f"top netlist {args.top_netlist}",
                  f"tile netlist {args.tile_netlist}, {len(copies)} copies, each with its own rates"]
    else:
        top_activity = read_activity(args.top_activity)
        tile_activity = read_activity(args.tile_activity)
        same_pins(top_activity, top_nets, top_instances, args.top_activity, args.top_netlist)
        same_pins(tile_activity, tile_nets, tile_instances, args.tile_activity, args.tile_netlist)
        check_clock(top_activity, args.top_activity)
        check_clock(tile_activity, args.tile_activity)
        levels = {"top": [(top_flops, activity_level(top_activity, args.top_activity))],
                  "tile": [(tile_flops, activity_level(tile_activity, args.tile_activity))]}
        source = [f"top activity {args.top_activity}",
                  f"tile activity {args.tile_activity}, the rates of the copy that sign-off's power runs",
                  f"rates per second taken per cycle of {args.period:g} ns",
                  f"top netlist {args.top_netlist}",
                  f"tile netlist {args.tile_netlist}"]

    results = []
    for name, level, pattern, expected in GROUPS:
        rates = []
        never = {}
        for flops, rate_of in levels[level]:
            for flop, (output_pin, output, data) in flops.items():
                match = re.fullmatch(pattern, flop)
                if not match:
                    continue
                rate = rate_of(flop, output_pin, output, data)
                rates.append(rate)
                if rate == 0:
                    never[int(match.group(1))] = never.get(int(match.group(1)), 0) + 1
        results.append((name, expected, rates, never))
except (OSError, KeyError, ReadError) as error:
    fail(error)

lines = source + [
    "",
    "Rates are toggles per bit and core clock cycle, at the output of each stored flit bit. The floor is",
    "half the expected mean of the group under the power virus. Each port accepts 0.8 flits per cycle into",
    "four queue entries, and each rewrite of an entry inverts its 64 data bits, so the 80 bits of an entry",
    f"are expected to toggle {QUEUE_EXPECTED:.2f} times per cycle on average. Each link and egress FIFO is written",
    f"{LINK_WRITES:.1f} times per cycle, a FIFO slot once in six of these, and a write there changes about half of",
    "the 64 data bits.",
    "",
    f"{'group':<15}{'bits':>7}{'expected':>10}{'floor':>8}{'mean':>8}{'minimum':>9}{'below floor':>13}{'never':>8}",
]
failed = []
for name, expected, rates, never in results:
    floor = expected / 2
    if not rates:
        lines.append(f"{name:<15}{0:>7}{expected:>10.4f}{floor:>8.4f}{'-':>8}{'-':>9}{'-':>13}{'-':>8}")
        failed.append(f"FAIL {name}: no stored bit found")
        continue
    mean = sum(rates) / len(rates)
    below = 100.0 * sum(rate < floor for rate in rates) / len(rates)
    silent = 100.0 * sum(never.values()) / len(rates)
    lines.append(f"{name:<15}{len(rates):>7,}{expected:>10.4f}{floor:>8.4f}{mean:>8.4f}{min(rates):>9.4f}"
                 f"{below:>12.1f}%{silent:>7.1f}%")
    if mean < floor:
        failed.append(f"FAIL {name}: mean rate {mean:.4f} under the floor {floor:.4f}")
    if silent > args.never_limit:
        failed.append(f"FAIL {name}: {silent:.1f}% of bits never toggle (at most {args.never_limit:g}%)")
lines.append("")
for name, expected, rates, never in results:
    if never:
        positions = " ".join(f"{bit}:{count}" for bit, count in sorted(never.items()))
        lines.append(f"{name} bits that never toggle, flit bit:count {positions}")
lines += [""] + failed
verdict = "FAIL" if failed else "PASS"
lines += [
    f"verdict {verdict}",
    "figure mean rate and never-toggled share, " + ", ".join(
        f"{name} {sum(rates) / len(rates):.3f} {100.0 * sum(never.values()) / len(rates):.1f}%" if rates
        else f"{name} not found" for name, _, rates, never in results),
]
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(verdict != "PASS")
