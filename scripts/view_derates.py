"""Compare a level's Liberty model written without derates and the same model written after the derates
were set. Every delay table (cell_rise, cell_fall, rise_transition, fall_transition) and every other
attribute must be equal, and every value of every constraint table (setup, hold, recovery, removal and the
clock's minimum pulse width and period) must be larger in the derated model.
"""
import argparse
import re
import sys

CONSTRAINTS = ("rise_constraint", "fall_constraint")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class ReadError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = []
        self.groups = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(path):
    try:
        with open(path) as handle:
            items = tokens(handle.read())
    except OSError as error:
        raise ReadError(f"{path}: {error}")
    root = Group("file", [])
    stack = [root]
    position = 0

    def take():
        nonlocal position
        if position >= len(items):
            raise ReadError(f"{path}: ends inside a group")
        position += 1
        return items[position - 1]

    while position < len(items):
        name = take()
        if name == "}":
            if len(stack) == 1:
                raise ReadError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        mark = take()
        if mark == ":":
            value = []
            while (item := take()) != ";":
                value.append(item)
            stack[-1].attributes.append((name, " ".join(value).strip('"')))
        elif mark == "(":
            args = []
            while (item := take()) != ")":
                if item != ",":
                    args.append(item.strip('"'))
            after = items[position] if position < len(items) else ";"
            if after == "{":
                position += 1
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if after == ";":
                    position += 1
                stack[-1].attributes.append((name, args))
        else:
            raise ReadError(f"{path}: unexpected '{mark}' after '{name}'")
    if len(stack) != 1:
        raise ReadError(f"{path}: ends inside a group")
    return root


def attribute(group, name, default=""):
    for key, value in group.attributes:
        if key == name:
            return value
    return default


def key_of(group):
    if group.kind == "timing":
        return ("timing", attribute(group, "related_pin"), attribute(group, "timing_type", "combinational"),
                attribute(group, "timing_sense"), attribute(group, "when"))
    return (group.kind, tuple(group.args))


def numbers(args):
    values = []
    for arg in args:
        values += [float(item) for item in arg.replace(",", " ").split()]
    return values


class Comparison:
    def __init__(self):
        self.delay_differences = []
        self.other_differences = []
        self.check_tables = 0
        self.check_failures = []
        self.shifts = {}
        self.worst = {}

    def walk(self, plain, derated, pin, timing):
        if plain.kind in ("pin", "bus", "bundle") and plain.args:
            pin = plain.args[0]
        if plain.kind == "timing":
            timing = plain
        where = f"{pin} {attribute(timing, 'related_pin')} {attribute(timing, 'timing_type', 'combinational')}" if timing else pin
        self.attributes(plain, derated, pin, timing, where)
        plain_groups, derated_groups = self.keyed(plain), self.keyed(derated)
        if list(plain_groups) != list(derated_groups):
            missing = set(plain_groups) ^ set(derated_groups)
            self.other_differences.append(f"{where or plain.kind}: groups differ {sorted(missing)[:3]}")
        for key in plain_groups:
            if key in derated_groups:
                self.walk(plain_groups[key], derated_groups[key], pin, timing)

    def keyed(self, group):
        found = {}
        for child in group.groups:
            key = key_of(child)
            count = 0
            while (key, count) in found:
                count += 1
            found[(key, count)] = child
        return found

    def attributes(self, plain, derated, pin, timing, where):
        check = timing is not None and plain.kind in CONSTRAINTS
        if [name for name, _ in plain.attributes] != [name for name, _ in derated.attributes]:
            self.other_differences.append(f"{where}: attributes of {plain.kind} differ")
            return
        for (name, value), (_, other) in zip(plain.attributes, derated.attributes):
            if check and name == "values":
                self.check_table(numbers(value), numbers(other), pin, timing, where)
            elif value != other:
                if name == "values" and isinstance(value, list) and len(numbers(value)) == len(numbers(other)):
                    shift = max(abs(a - b) for a, b in zip(numbers(value), numbers(other)))
                    self.delay_differences.append(f"{where} {plain.kind} by up to {shift:g}")
                else:
                    self.other_differences.append(f"{where} {plain.kind}.{name}: {value} / {other}")

    def check_table(self, plain, derated, pin, timing, where):
        self.check_tables += 1
        if len(plain) != len(derated):
            self.check_failures.append(f"{where}: table sizes differ")
            return
        shifts = [b - a for a, b in zip(plain, derated)]
        if min(shifts) <= 0:
            self.check_failures.append(f"{where}: moves by {min(shifts):g}")
        kind = re.sub(r"_(rising|falling)$", "", attribute(timing, "timing_type"))
        low, high = self.shifts.get(kind, (min(shifts), max(shifts)))
        self.shifts[kind] = (min(low, min(shifts)), max(high, max(shifts)))
        bus = re.sub(r"\[\d+\]$", "", pin)
        before, after = self.worst.get((bus, kind), (max(plain), max(derated)))
        self.worst[(bus, kind)] = (max(before, max(plain)), max(after, max(derated)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plain", help="model written without derates")
    parser.add_argument("derated", help="model written with the derates set")
    options = parser.parse_args()
    try:
        plain, derated = parse(options.plain), parse(options.derated)
    except (ReadError, ValueError) as error:
        print(f"FAIL  read: {error}")
        return 1
    comparison = Comparison()
    comparison.walk(plain, derated, "", None)

    for (bus, kind), (before, after) in sorted(comparison.worst.items()):
        print(f"note: {bus} worst {kind} {before:.2f} without derates, {after:.2f} with, {after - before:+.2f}")
    for kind, (low, high) in sorted(comparison.shifts.items()):
        print(f"note: {kind} tables move by {low:+.2f} to {high:+.2f}")

    failed = 0
    for ok, text, details in [
        (not comparison.delay_differences, f"delay arcs equal: {len(comparison.delay_differences)} tables differ",
         comparison.delay_differences),
        (not comparison.other_differences, f"other attributes equal: {len(comparison.other_differences)} differ",
         comparison.other_differences),
        (comparison.check_tables > 0, f"constraint tables found: {comparison.check_tables}", []),
        (not comparison.check_failures,
         f"every constraint table value grows with the derates: {len(comparison.check_failures)} tables do not",
         comparison.check_failures),
    ]:
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        for line in details[:10]:
            print(f"      {line}")
        failed += not ok
    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
