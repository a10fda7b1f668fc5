#!/usr/bin/env python3
"""Spare cells of the lane's layout: the cell histogram that sets their mix,
the check of the spares in a final DEF, and the count of nets whose wiring
differs between two DEFs.

    spares.py histogram --def DEF
    spares.py check --def DEF --mix MIX --used USED --lef LEF... [--bound UM]
    spares.py rerouted --start DEF --def DEF
    spares.py float-input --def DEF --out DEF      (the check's failing cases)
    spares.py uncover --def DEF --out DEF

The check reads the DEF alone, with the cells' pin directions from the LEFs.
It judges what the sign-off command does not: the spare count by function,
threshold voltage and cluster against the mix, the largest distance from a
register of the function to the nearest cluster, and, for every spare that
the list of used spares does not name, that each input is tied to its own
cluster's tie cell, that each output is unconnected, and that none of its
nets reaches a scan chain, a clock or a cell of the function.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Units of the data path; the rest of the block is control
DATA_UNITS = ("u_cmp_match", "u_cmp_size", "u_packer", "u_dcp_parse", "u_dcp_rebuild")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SPARE_NAME = re.compile(r"^spare_(c\d\d)_([a-z0-9]+?)(\d)$")
VT_SUFFIX = {"R": "RVT", "SL": "SLVT", "L": "LVT"}


def unescape(name):
    return name.replace("\\", "")


def function_of(master):
    """Cell function and threshold voltage of an ASAP7 master."""
    match = re.match(r"^(.*)_ASAP7_75t_(R|SL|L)$", master)
    if not match:
        return master, ""
    base, vt = match.groups()
    function = re.sub(r"x(p?\d+)(p\d+)?f?$", "", base)
    return function, VT_SUFFIX[vt]


def sections(path):
    """COMPONENTS and NETS statements of a DEF, each as one string."""
    result = {"COMPONENTS": [], "NETS": [], "SPECIALNETS": []}
    header = {}
    current = None
    statement = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if current is None:
                match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS)\s+(\d+)\s*;", stripped)
                if match:
                    current = match.group(1)
                    header[current] = int(match.group(2))
                    continue
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    header["dbu"] = int(match.group(1))
                continue
            if stripped.startswith("END " + current):
                if statement:
                    sys.exit(f"spares: {path}: {current} ends inside a statement")
                current = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                result[current].append(" ".join(statement))
                statement = []
    for name in ("COMPONENTS", "NETS"):
        if name not in header:
            sys.exit(f"spares: {path} has no {name} section")
        if len(result[name]) != header[name]:
            sys.exit(f"spares: {path}: {name} says {header[name]} and holds {len(result[name])}")
    if "dbu" not in header:
        sys.exit(f"spares: {path} gives no database units")
    return result, header["dbu"]


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?);$")
PLACED = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(statements):
    cells = {}
    for text in statements:
        match = COMPONENT.match(text)
        if not match:
            sys.exit(f"spares: unparsed component: {text[:120]}")
        name, master, rest = match.groups()
        place = PLACED.search(rest)
        location = (int(place.group(2)), int(place.group(3))) if place else None
        cells[unescape(name)] = (master, location)
    return cells


NET = re.compile(r"^-\s+(\S+)(.*)$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def nets(statements):
    """Each net's name, its (cell, pin) connections and its USE."""
    result = {}
    for text in statements:
        match = NET.match(text)
        if not match:
            sys.exit(f"spares: unparsed net: {text[:120]}")
        name, rest = match.groups()
        head, _, tail = rest.partition(" + ")
        pins = [(unescape(cell), pin) for cell, pin in PIN.findall(head)]
        use = re.search(r"\+\s+USE\s+(\w+)", " + " + tail)
        result[unescape(name)] = (pins, use.group(1) if use else "SIGNAL", text)
    return result


def read_lef_pins(paths):
    """Signal pin directions of each macro in the LEFs."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1].rstrip(";")
            elif macro and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") and "." in name else "(top level)"


def is_register(master):
    return re.match(r"^(SDF|DFF)", master) is not None


def histogram(args):
    data, _ = sections(args.def_file)
    cells = components(data["COMPONENTS"])
    block = Counter()
    control = Counter()
    vts = Counter()
    for name, (master, _) in cells.items():
        function, vt = function_of(master)
        if function.startswith(PHYSICAL) or not vt or name.startswith("spare_"):
            continue
        block[function] += 1
        vts[vt] += 1
        if unit_of(name) not in DATA_UNITS:
            control[function] += 1
    total = sum(block.values())
    control_total = sum(control.values())
    print(f"histogram: {args.def_file}: {total} logic cells, {control_total} outside the data path units "
          f"({', '.join(DATA_UNITS)}); physical cells and macros left out")
    print(f"histogram: threshold voltages {', '.join(f'{vt} {count}' for vt, count in sorted(vts.items()))}")
    print(f"{'function':<10} {'control':>8} {'share':>7} {'block':>8} {'share':>7}")
    for function, count in sorted(block.items(), key=lambda item: (-control[item[0]], -item[1]))[:args.rows]:
        print(f"{function:<10} {control[function]:>8} {100.0 * control[function] / control_total:>6.1f}% "
              f"{count:>8} {100.0 * count / total:>6.1f}%")


def read_mix(path):
    """Rows of the mix: function, master, count, the clusters that hold it and
    the tie of its inputs."""
    mix = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or words[3] not in ("all", "fast") or not words[2].isdigit() or words[4] not in ("lo", "hi", "-"):
            sys.exit(f"spares: {path}: unparsed line: {line}")
        mix.append((words[0], words[1], int(words[2]), words[3], words[4]))
    if not mix:
        sys.exit(f"spares: {path} holds no mix")
    return mix


def read_used(path):
    used = set()
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            if not SPARE_NAME.match(line):
                sys.exit(f"spares: {path}: '{line}' is not a spare's name")
            used.add(line)
    return used


def check(args):
    failures = []

    def fail(message):
        failures.append(message)
        print(f"spare-check: FAIL {message}")

    data, dbu = sections(args.def_file)
    cells = components(data["COMPONENTS"])
    connections = nets(data["NETS"])
    directions = read_lef_pins(args.lef)
    mix = read_mix(args.mix)
    used = read_used(args.used)
    print(f"spare-check: {args.def_file}, mix {args.mix}, {len(used)} used spares in {args.used}")

    # Spares by cluster
    clusters = defaultdict(dict)
    for name, (master, location) in cells.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"{name} does not follow spare_<cluster>_<function><n>")
            continue
        if location is None:
            fail(f"{name} is not placed")
            continue
        clusters[match.group(1)][name] = (master, location)
    for name in used:
        if name not in cells:
            fail(f"used spare {name} is not in the layout")
    if not clusters:
        fail("the layout holds no spare cells")

    # Count by function, threshold voltage and cluster, against the mix
    by_function = Counter()
    by_vt = Counter()
    fast = 0
    for cluster, members in sorted(clusters.items()):
        masters = Counter(master for master, _ in members.values())
        holds_fast = any(masters[master] for _, master, _, where, _ in mix if where == "fast")
        fast += holds_fast
        for function, master, count, where, _ in mix:
            wanted = count if where == "all" or holds_fast else 0
            if masters[master] != wanted:
                fail(f"cluster {cluster} holds {masters[master]} {master}, the mix gives {wanted}")
        for master in masters:
            if master not in {row[1] for row in mix}:
                fail(f"cluster {cluster} holds {master}, which the mix does not name")
        for master, _ in members.values():
            function, vt = function_of(master)
            by_function[function] += 1
            by_vt[vt] += 1
    spare_count = sum(len(members) for members in clusters.values())
    print(f"spare-check: {spare_count} spare cells in {len(clusters)} clusters, {fast} of them with the SLVT cells")
    print(f"spare-check: by threshold voltage: {', '.join(f'{vt} {n}' for vt, n in sorted(by_vt.items()))}")
    print(f"spare-check: by function: {', '.join(f'{f} {n}' for f, n in sorted(by_function.items()))}")
    for cluster, members in sorted(clusters.items()):
        vt_counts = Counter(function_of(master)[1] for master, _ in members.values())
        centre = cluster_centre(members)
        print(f"spare-check: cluster {cluster} at ({centre[0] / dbu:.2f}, {centre[1] / dbu:.2f}) um: {len(members)} cells, "
              f"{', '.join(f'{vt} {n}' for vt, n in sorted(vt_counts.items()))}")

    # Distance from each register of the function to the nearest cluster
    centres = {cluster: cluster_centre(members) for cluster, members in clusters.items()}
    registers = [(name, location) for name, (master, location) in cells.items()
                 if is_register(master) and (not name.startswith("spare_") or name in used)]
    if not registers:
        fail("the layout holds no registers")
    worst = (0.0, "", "")
    beyond = []
    for name, location in registers:
        if location is None:
            fail(f"register {name} is not placed")
            continue
        distance, cluster = min(((abs(location[0] - x) + abs(location[1] - y)) / dbu, cluster)
                                for cluster, (x, y) in centres.items()) if centres else (float("inf"), "none")
        if distance > worst[0]:
            worst = (distance, name, cluster)
        if distance > args.bound:
            beyond.append((distance, name, cluster))
    shown = sorted(beyond, reverse=True)[:args.show] if args.show > 0 else sorted(beyond, reverse=True)
    for distance, name, cluster in shown:
        fail(f"register {name} is {distance:.2f} um from the nearest cluster {cluster}, over {args.bound:g} um")
    if len(beyond) > len(shown):
        fail(f"{len(beyond)} registers in all are beyond {args.bound:g} um")
    print(f"spare-check: {len(registers)} registers; the farthest from a cluster is {worst[1]}, "
          f"{worst[0]:.2f} um from {worst[2]} (bound {args.bound:g} um)")

    # Connections of each unused spare
    pins_of = defaultdict(dict)
    for net, (pins, use, _) in connections.items():
        for cell, pin in pins:
            if cell.startswith("spare_"):
                pins_of[cell][pin] = net
    checked = 0
    for cluster, members in sorted(clusters.items()):
        ties = {name: master for name, (master, _) in members.items() if function_of(master)[0] in ("TIELO", "TIEHI")}
        tie_nets = {}
        for name, master in ties.items():
            out = [pin for pin, way in directions.get(master, {}).items() if way == "OUTPUT"]
            net = pins_of[name].get(out[0]) if out else None
            if net is not None:
                tie_nets[net] = "lo" if function_of(master)[0] == "TIELO" else "hi"
        tie_of = {master: tie for _, master, _, _, tie in mix}
        for name, (master, _) in sorted(members.items()):
            if name in used:
                continue
            checked += 1
            if master not in directions:
                fail(f"{name}: no LEF gives the pins of {master}")
                continue
            function = function_of(master)[0]
            for pin, way in sorted(directions[master].items()):
                net = pins_of[name].get(pin)
                if function in ("TIELO", "TIEHI"):
                    if way == "OUTPUT" and net is not None:
                        check_tie_net(fail, name, net, connections[net], cluster, used, directions, cells)
                    continue
                if way == "INPUT":
                    if net is None:
                        fail(f"{name} input {pin} is not connected")
                    elif net not in tie_nets:
                        fail(f"{name} input {pin} is on net {net}, not on a tie cell of cluster {cluster}")
                    elif tie_nets[net] != tie_of.get(master):
                        fail(f"{name} input {pin} is tied {tie_nets[net]}, the mix gives {tie_of.get(master)}")
                elif net is not None:
                    fail(f"{name} output {pin} is connected, to net {net}")
    print(f"spare-check: {checked} unused spares checked: inputs tied in their cluster, outputs unconnected")

    if failures:
        print(f"spare-check: {len(failures)} failures")
        sys.exit(1)
    print("spare-check: all checks passed")


def cluster_centre(members):
    points = [location for _, location in members.values()]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def check_tie_net(fail, tie, net, connection, cluster, used, directions, cells):
    """A tie cell's net reaches only unused spares of its own cluster, and no
    port, clock or scan chain."""
    pins, use, text = connection
    if use != "SIGNAL":
        fail(f"tie net {net} of {tie} is a {use} net")
    if re.search(r"\(\s*PIN\s", text.partition(" + ")[0]):
        fail(f"tie net {net} of {tie} reaches a port")
    for cell, pin in pins:
        if cell == tie:
            continue
        match = SPARE_NAME.match(cell)
        if not match or match.group(1) != cluster:
            fail(f"tie net {net} of {tie} reaches {cell}/{pin}, outside cluster {cluster}")
        elif cell in used:
            fail(f"tie net {net} of {tie} reaches the used spare {cell}")
        elif directions.get(cells[cell][0], {}).get(pin) != "INPUT":
            fail(f"tie net {net} of {tie} reaches {cell}/{pin}, which is not an input")


def rerouted(args):
    start, _ = sections(args.start)
    final, _ = sections(args.def_file)
    before = nets(start["NETS"])
    after = nets(final["NETS"])
    changed = []
    spare_nets = 0
    for name, (pins, use, text) in after.items():
        if any(cell.startswith("spare_") for cell, _ in pins):
            spare_nets += 1
            continue
        if name not in before:
            changed.append(f"new {name}")
        elif before[name][2] != text:
            changed.append(f"changed {name}")
    for name in before:
        if name not in after:
            changed.append(f"removed {name}")
    special = sum(1 for a, b in zip(start["SPECIALNETS"], final["SPECIALNETS"]) if a != b)
    special += abs(len(start["SPECIALNETS"]) - len(final["SPECIALNETS"]))
    print(f"rerouted: {spare_nets} nets of spares; {len(changed)} other nets differ from {args.start}; "
          f"{special} supply nets differ")
    for line in changed[:args.list]:
        print(f"rerouted: {line}")


def rewrite(path, out, drop_components=(), drop_nets=(), unpin=None):
    """Copy a DEF without some components and nets, or with one pin taken
    off its net; the counts of both sections follow."""
    text = Path(path).read_text().splitlines(keepends=True)
    result = []
    section = None
    statement = []
    kept = {"COMPONENTS": 0, "NETS": 0}
    starts = {}
    for line in text:
        stripped = line.strip()
        if section is None:
            match = re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;", stripped)
            if match:
                section = match.group(1)
                starts[section] = len(result)
                result.append(None)
                continue
            result.append(line)
            continue
        if stripped.startswith("END " + section):
            result.append(line)
            section = None
            continue
        statement.append(line)
        if not stripped.endswith(";"):
            continue
        body = "".join(statement)
        statement = []
        name = unescape(body.split()[1])
        if section == "COMPONENTS" and name in drop_components:
            continue
        if section == "NETS" and name in drop_nets:
            continue
        if section == "NETS" and unpin and name == unpin[2]:
            cell, pin = unpin[0], unpin[1]
            body, count = re.subn(r"\(\s*" + re.escape(cell) + r"\s+" + re.escape(pin) + r"\s*\)\s*", "", body, count=1)
            if count != 1:
                sys.exit(f"spares: {cell}/{pin} is not on net {name}")
        kept[section] += 1
        result.append(body)
    for name, index in starts.items():
        result[index] = f"{name} {kept[name]} ;\n"
    Path(out).write_text("".join(result))


def float_input(args):
    """Take the first input of the first unused logic spare off its tie net."""
    data, _ = sections(args.def_file)
    cells = components(data["COMPONENTS"])
    for net, (pins, _, _) in sorted(nets(data["NETS"]).items()):
        if not net.startswith("spare_"):
            continue
        for cell, pin in pins:
            if cell in cells and function_of(cells[cell][0])[0] not in ("TIELO", "TIEHI"):
                rewrite(args.def_file, args.out, unpin=(cell, pin, net))
                print(f"float-input: disconnected {cell} input {pin} from {net}, in {args.out}")
                return
    sys.exit("spares: no spare input to disconnect")


def uncover(args):
    """Take out every cluster within 30 um of the register nearest to the
    core's middle, so that the register lies beyond 25 um."""
    data, dbu = sections(args.def_file)
    cells = components(data["COMPONENTS"])
    clusters = defaultdict(dict)
    for name, (master, location) in cells.items():
        match = SPARE_NAME.match(name)
        if match and location:
            clusters[match.group(1)][name] = (master, location)
    xs = [location[0] for master, location in cells.values() if location]
    ys = [location[1] for master, location in cells.values() if location]
    middle = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    registers = [(abs(location[0] - middle[0]) + abs(location[1] - middle[1]), name, location)
                 for name, (master, location) in cells.items()
                 if is_register(master) and not name.startswith("spare_") and location]
    _, register, location = min(registers)
    gone = [cluster for cluster, members in clusters.items()
            if sum(abs(a - b) for a, b in zip(location, cluster_centre(members))) / dbu <= 30.0]
    drop = {name for cluster in gone for name in clusters[cluster]}
    drop_nets = {net for net, (pins, _, _) in nets(data["NETS"]).items() if any(cell in drop for cell, _ in pins)}
    rewrite(args.def_file, args.out, drop_components=drop, drop_nets=drop_nets)
    print(f"uncover: register {register} loses clusters {', '.join(sorted(gone))}, within 30 um of it, in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("histogram")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--rows", type=int, default=30)
    command = commands.add_parser("check")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--mix", required=True)
    command.add_argument("--used", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--bound", type=float, default=25.0)
    command.add_argument("--show", type=int, default=10, help="registers beyond the bound to name, 0 for all")
    command = commands.add_parser("rerouted")
    command.add_argument("--start", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--list", type=int, default=20)
    for name in ("float-input", "uncover"):
        command = commands.add_parser(name)
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--out", required=True)
    args = parser.parse_args()
    {"histogram": histogram, "check": check, "rerouted": rerouted, "float-input": float_input,
     "uncover": uncover}[args.command](args)


if __name__ == "__main__":
    main()
