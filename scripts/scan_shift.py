#!/usr/bin/env python3
"""Scan shift bench of a gate-level netlist: its setup from the chain reports, and the verdict on
what it records."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

PERIOD_NS = 10
MARGIN = 20
WALK = 8


class ScanError(Exception):
    pass


def read_report(path):
    """Chains of a scan report: chain flops inversions first last."""
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "flops", "inversions", "first", "last"]:
        raise ScanError(f"{path}: not a scan chain report")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not all(field.isdigit() for field in fields[:3]):
            raise ScanError(f"{path}:{number}: unparsed line: {line}")
        chain, flops, inversions = (int(field) for field in fields[:3])
        if flops == 0:
            raise ScanError(f"{path}:{number}: chain {chain} has no flops")
        if chain in chains:
            raise ScanError(f"{path}:{number}: chain {chain} given twice")
        chains[chain] = {
            "length": flops,
            "inversions": inversions,
            "first": fields[3].replace("\\", ""),
            "last": fields[4].replace("\\", ""),
            "report": str(path),
        }
    return chains


def read_ports(netlist, module):
    """Ports of a module in a netlist: name -> (direction, width)."""
    text = Path(netlist).read_text()
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise ScanError(f"{netlist}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    if "scan_in" not in ports or "scan_out" not in ports:
        raise ScanError(f"{netlist}: module {module} has no scan ports")
    return ports, body


def escaped(name):
    return "\\" + name + " "


def chain_map(args):
    """Every chain of the level: its report entry and the path of its flops under the bench's DUT."""
    tile_chains = read_report(args.tile_report)
    tile_ports, _ = read_ports(args.tile_netlist or args.netlist, "clos_tile")
    per_tile = tile_ports["scan_in"][1]
    unknown = sorted(set(tile_chains) - set(range(per_tile)))
    if unknown:
        raise ScanError(f"{args.tile_report}: chains {unknown} are not the tile's")
    if args.level == "tile":
        return tile_ports, per_tile, {chain: (tile_chains.get(chain), "") for chain in range(per_tile)}

    ports, body = read_ports(args.netlist, "clos_top")
    tiles = sorted(int(tile) for tile in re.findall(r"^\s*clos_tile\s+\\gen_tile\[(\d+)\]\.u_tile\s", body, re.M))
    if tiles != list(range(len(tiles))) or not tiles:
        raise ScanError(f"{args.netlist}: tile instances {tiles}")
    count = ports["scan_in"][1]
    own_chains = {}
    if args.top_report and Path(args.top_report).exists():
        own_chains = read_report(args.top_report)
    unknown = sorted(set(own_chains) - set(range(len(tiles) * per_tile, count)))
    if unknown:
        raise ScanError(f"{args.top_report}: chains {unknown} are not the top's own")
    chains = {}
    for chain in range(count):
        tile, index = divmod(chain, per_tile)
        if tile < len(tiles):
            chains[chain] = (tile_chains.get(index), escaped(f"gen_tile[{tile}].u_tile") + ".")
        else:
            chains[chain] = (own_chains.get(chain), "")
    return ports, count, chains


def stream(chain, longest):
    """A walking one, a walking zero and a pseudo-random run, different for every chain."""
    bits = [0] * WALK + [1] + [0] * WALK + [1] * WALK + [0] + [1] * WALK
    draw = random.Random(1000003 * (chain + 1))
    bits += [draw.randint(0, 1) for _ in range(longest + MARGIN)]
    return bits


def bench(args):
    ports, count, chains = chain_map(args)
    known = [entry["length"] for entry, _ in chains.values() if entry]
    longest = max(known + [1])
    streams = [stream(chain, longest) for chain in range(count)]
    cycles = len(streams[0]) + longest + 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "patterns.mem", "w") as patterns:
        for cycle in range(cycles):
            row = [streams[chain][cycle] if cycle < len(streams[chain]) else 0 for chain in range(count)]
            patterns.write("".join(str(bit) for bit in reversed(row)) + "\n")

    setup = [f"localparam int CHAINS = {count};", f"localparam int CYCLES = {cycles};",
             f"localparam real PERIOD_NS = {PERIOD_NS};"]
    (out / "scan_setup.svh").write_text("\n".join(setup) + "\n")

    # the netlist under test, every input other than the clocks and scan controls held low
    driven = {"clk": "clock", "pclk": "clock", "scan_en": "1'b1", "test_mode": "1'b1",
              "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for name, (direction, width) in ports.items():
        if name in driven:
            connections.append(f"    .{name}({driven[name]})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'b0)")
    module = "clos_tile" if args.level == "tile" else "clos_top"
    lines = [f"{module} dut (", ",\n".join(connections), ");", ""]
    for chain, (entry, path) in sorted(chains.items()):
        if entry:
            lines.append(f"assign first_stage[{chain}] = dut.{path}{escaped(entry['first'])}.QN;")
            lines.append(f"assign last_stage[{chain}] = dut.{path}{escaped(entry['last'])}.QN;")
        else:
            lines.append(f"assign first_stage[{chain}] = 1'bx;")
            lines.append(f"assign last_stage[{chain}] = 1'bx;")
    (out / "scan_dut.svh").write_text("\n".join(lines) + "\n")

    table = {str(chain): entry for chain, (entry, _) in chains.items()}
    (out / "chains.json").write_text(json.dumps({"level": args.level, "chains": table, "cycles": cycles},
                                                indent=1) + "\n")
    print(f"scan bench {args.level}: {count} chains, {len(known)} in reports, longest {longest}, {cycles} cycles")


def check(args):
    out = Path(args.out)
    setup = json.loads((out / "chains.json").read_text())
    chains = {int(chain): entry for chain, entry in setup["chains"].items()}
    count = len(chains)
    cycles = setup["cycles"]
    rows = (out / "patterns.mem").read_text().split()
    if len(rows) != cycles or any(len(row) != count for row in rows):
        raise ScanError(f"{out}/patterns.mem does not match chains.json")

    # one record a cycle: scan_out, the first flops' and the last flops' outputs, chain 0 rightmost
    records = []
    for number, line in enumerate(Path(args.responses).read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) != 3 or any(len(field) != count or set(field) - set("01xzXZ") for field in fields):
            raise ScanError(f"{args.responses}:{number}: unparsed line: {line[:80]}")
        records.append([field.lower() for field in fields])
    if len(records) != cycles:
        raise ScanError(f"{args.responses}: {len(records)} records, expected {cycles}")

    results = []
    for chain in range(count):
        entry = chains[chain]
        column = count - 1 - chain
        if entry is None:
            seen = "".join(sorted({record[0][column] for record in records}))
            results.append((chain, "-", "FAIL", f"in no scan report, scan_out took only {seen}"))
            continue
        pattern = [int(row[column]) for row in rows]
        length = entry["length"]

        # The record of cycle r follows clock edge r + 1: the first flop then holds the inverted input
        # of cycle r, and the chain's end the input of cycle r + 1 - length.
        shifted = range(length - 1, cycles)
        checks = (
            ("scan_out", 0, shifted, lambda r: pattern[r + 1 - length] ^ entry["inversions"] % 2),
            ("first flop " + entry["first"], 1, range(cycles), lambda r: pattern[r] ^ 1),
            ("last flop " + entry["last"], 2, shifted, lambda r: pattern[r + 1 - length] ^ length % 2),
        )
        faults = []
        for name, field, window, expected in checks:
            wrong = [r for r in window if records[r][field][column] != str(expected(r))]
            if wrong:
                faults.append(f"{name}: {len(wrong)} of {len(window)} cycles wrong, first at cycle {wrong[0]}")
        results.append((chain, length, "FAIL" if faults else "PASS", "; ".join(faults)))

    passed = sum(1 for result in results if result[2] == "PASS")
    with open(out / "summary.txt", "w") as summary:
        for chain, length, verdict, reason in results:
            summary.write(f"{chain} {length} {verdict}" + (f" {reason}" if reason else "") + "\n")
        summary.write(f"scan {args.level}: {count} chains, {passed} pass\n")
    for chain, length, verdict, reason in results:
        if verdict != "PASS":
            print(f"{chain} {length} {verdict} {reason}")
    print(f"scan {args.level}: {count} chains, {passed} pass")
    return passed == count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["bench", "check"])
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--out", required=True, help="folder of the bench's setup and results")
    parser.add_argument("--netlist", help="netlist of the level")
    parser.add_argument("--tile-netlist", help="netlist of the tile, for the top")
    parser.add_argument("--tile-report", help="scan report of the tile")
    parser.add_argument("--top-report", help="scan report of the top's own chains")
    parser.add_argument("--responses", help="records of the shift")
    args = parser.parse_args()
    needed = ["netlist", "tile_report"] if args.action == "bench" else ["responses"]
    if args.level == "top" and args.action == "bench":
        needed.append("tile_netlist")
    for name in needed:
        if getattr(args, name) is None:
            parser.error(f"{args.action} needs --{name.replace('_', '-')}")
    try:
        if args.action == "bench":
            bench(args)
            return 0
        return 0 if check(args) else 1
    except (ScanError, OSError, ValueError) as error:
        print(f"scan {args.level}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
