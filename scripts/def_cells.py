import re
import sys

PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ENDCAP", "ENDCAP"}


class ReadError(Exception):
    pass


def lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "width": 0.0, "height": 0.0}
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        raise ReadError(f"no MACRO in {' '.join(paths)}")
    return masters


def is_physical(masters, master):
    return masters[master]["class"] in PHYSICAL_CLASSES


def is_slvt(master):
    return master.endswith("_ASAP7_75t_SL")


def def_layout(path):
    units = None
    components = []
    rows = []
    declared = None
    pending = ""
    with open(path) as design:
        for line in design:
            if declared is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("ROW "):
                    rows.append(line.split())
                elif line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += " " + line.strip()
            if not pending.endswith(";"):
                continue
            words = pending.split()
            pending = ""
            if words[0] != "-":
                raise ReadError(f"{path}: unparsed component line: {' '.join(words)[:120]}")
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            components.append({
                "name": words[1],
                "master": words[2],
                "x": int(place.group(1)) if place else None,
                "y": int(place.group(2)) if place else None,
                "orient": place.group(3) if place else None,
            })
    if units is None:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    if declared is None:
        raise ReadError(f"{path}: no COMPONENTS section")
    if declared != len(components):
        raise ReadError(f"{path}: {len(components)} components read, {declared} declared")
    return units, components, rows


def def_nets(path):
    """Each signal net's connections, as a dict of net name to a list of (instance, pin); a port is
    ("PIN", port name). Routing after the first '+' of a net is not read."""
    nets = {}
    declared = None
    pending = ""
    with open(path) as design:
        for line in design:
            if declared is None:
                if line.startswith("NETS "):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END NETS"):
                break
            if pending or line.lstrip().startswith("- "):
                pending += " " + line.strip()
            if not pending.endswith(";"):
                continue
            statement = pending.strip()
            pending = ""
            if not statement.startswith("- "):
                raise ReadError(f"{path}: unparsed net line: {statement[:120]}")
            head = statement.split(" + ", 1)[0].rstrip(" ;")
            words = head.split()
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            if len(words) < 2 or head.count("(") != len(connections):
                raise ReadError(f"{path}: unparsed net: {statement[:120]}")
            nets[words[1]] = [(instance.replace("\\", ""), pin.replace("\\", "")) for instance, pin in connections]
    if declared is None:
        raise ReadError(f"{path}: no NETS section")
    if declared != len(nets):
        raise ReadError(f"{path}: {len(nets)} nets read, {declared} declared")
    return nets


def row_area(rows, units, sites):
    # ROW name site x y orient DO nx BY ny STEP sx sy ;
    area = 0.0
    for row in rows:
        if row[2] not in sites:
            raise ReadError(f"site {row[2]} of row {row[1]} not in the LEF files")
        if row[6] != "DO" or row[8] != "BY" or row[10] != "STEP" or row[9] != "1":
            raise ReadError(f"unparsed row: {' '.join(row)}")
        area += int(row[7]) * int(row[11]) / units * sites[row[2]]
    return area


def lef_sites(paths):
    sites = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sites[name] = float(words[3])
                elif name and words[0] == "END":
                    name = None
    return sites


def fail(message, out):
    text = f"error: {message}\nverdict ERROR\nfigure not counted: {message}\n"
    with open(out, "w") as summary:
        summary.write(text)
    print(text, end="", file=sys.stderr)
    sys.exit(2)
