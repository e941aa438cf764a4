#!/usr/bin/env python3
"""Spare cells of one placed or routed level: types, clusters, use, share of the placed cells and register reach."""

import argparse
import collections
import csv
import os
import re
import sys

SHARE_LOW = 0.01
SHARE_HIGH = 0.02
REACH_LIMIT_UM = 25.0

SPARE_NAME = re.compile(r"spare_(r\d+c\d\d)_\S+$")
REGISTER_MASTER = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)")
PHYSICAL_MASTER = re.compile(r"(TAPCELL|FILLER|DECAP)")
KIT_MASTER = re.compile(r".*_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*?);", re.M | re.S)
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
NET = re.compile(r"\s*- (\S+)((?:\s*\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*(.*)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")
NET_USE = re.compile(r"\+ USE (\w+)")


def fail(messages):
    for message in messages:
        print(f"FAIL spare report: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail([f"missing {path}"])
    with open(path) as stream:
        return stream.read()


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = read_text(path)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not design or not units or not section:
        fail([f"{path}: no DESIGN, UNITS or COMPONENTS section"])
    units = int(units.group(1))

    cells = []
    unparsed = []
    for match in COMPONENT.finditer(section.group(2)):
        place = PLACEMENT.search(match.group(3))
        if not place:
            unparsed.append(" ".join(match.group(0).split())[:100])
            continue
        cells.append({
            "name": plain(match.group(1)),
            "master": match.group(2),
            "x": int(place.group(2)) / units,
            "y": int(place.group(3)) / units,
            "orient": place.group(4),
        })

    # a statement that the pattern skips shows up as a short count
    declared = int(section.group(1))
    if unparsed or len(cells) != declared:
        fail([f"{path}: {declared} components declared, {len(cells)} placed and read"] +
             [f"{path}: no placement in '{line}'" for line in unparsed[:10]])
    if not cells:
        fail([f"{path}: the COMPONENTS section is empty"])
    return design.group(1), cells, read_nets(text, path)


def read_nets(text, path):
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail([f"{path}: no NETS section, so the spares' connections are unknown"])

    # only the nets that reach a spare are kept, with every pin on them
    statements = section.group(2).split(";")
    if statements[-1].strip():
        fail([f"{path}: NETS ends in '{' '.join(statements[-1].split())[:100]}' without a semicolon"])
    statements.pop()
    nets = {}
    errors = []
    for statement in statements:
        match = NET.match(statement)
        if not match or (match.group(3) and not match.group(3).startswith("+")):
            errors.append(f"{path}: cannot read the net '{' '.join(statement.split())[:100]}'")
            continue
        if "spare_" not in match.group(2):
            continue
        pins = [(plain(instance), pin) for instance, pin in CONNECTION.findall(match.group(2))]
        if any(instance == "*" for instance, _ in pins):
            errors.append(f"{path}: net {plain(match.group(1))} connects a pin of every component ( * pin )")
        use = NET_USE.search(match.group(3))
        nets[plain(match.group(1))] = {"pins": pins, "clock": bool(use) and use.group(1) == "CLOCK"}

    declared = int(section.group(1))
    if len(statements) != declared:
        errors.insert(0, f"{path}: {declared} nets declared, {len(statements)} read")
    if errors:
        fail(errors[:10])
    return nets


def read_lefs(paths):
    sizes = {}
    pins = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            pins[match.group(1)] = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", match.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[match.group(1)][pin.group(1)] = (direction.group(1) if direction else None,
                                                      use.group(1) if use else "SIGNAL")
    return sizes, pins


def spare_cluster(cell):
    match = SPARE_NAME.match(cell["name"])
    return match.group(1) if match else None


def spare_use(level, spares, nets, pins):
    on_net = {}
    for net, entry in nets.items():
        for instance, pin in entry["pins"]:
            if instance.startswith("spare_"):
                on_net[instance, pin] = net

    # pins of each spare, signal pins only
    errors = []
    signal_pins = {}
    for cell in spares:
        if cell["master"] not in pins:
            errors.append(f"{level}: no pins in the LEFs for {cell['master']} of {cell['name']}")
            continue
        signal_pins[cell["name"]] = [(name, direction, use) for name, (direction, use) in pins[cell["master"]].items()
                                     if use not in ("POWER", "GROUND")]
        for name, direction, _ in signal_pins[cell["name"]]:
            if direction not in ("INPUT", "OUTPUT"):
                errors.append(f"{level}: pin {name} of {cell['master']} is {direction or 'without a direction'}")
    names = {cell["name"] for cell in spares}
    for instance, pin in on_net:
        if instance in signal_pins and pin not in [name for name, _, _ in signal_pins[instance]]:
            errors.append(f"{level}: {instance} has no signal pin {pin} in the LEFs, but the DEF connects it")
        elif instance not in names and SPARE_NAME.match(instance):
            errors.append(f"{level}: net {on_net[instance, pin]} connects {instance}, which is not a component")
    if errors:
        fail(errors[:10])

    # the tie net of each cluster is the one on its tie cell's output
    tie_nets = {}
    for cell in spares:
        cluster = spare_cluster(cell)
        if cell["name"] != f"spare_{cluster}_tie":
            continue
        outputs = [on_net.get((cell["name"], name))
                   for name, direction, _ in signal_pins[cell["name"]] if direction == "OUTPUT"]
        if len(outputs) != 1 or outputs[0] is None:
            fail([f"{level}: the tie cell {cell['name']} does not drive one net"])
        tie_nets[cluster] = outputs[0]
    untied = sorted({spare_cluster(cell) for cell in spares} - set(tie_nets))
    if untied:
        fail([f"{level}: cluster {cluster} has no tie cell spare_{cluster}_tie" for cluster in untied[:10]])

    # an input off the tie net or an output with a load is use; a clock pin on a clock net is not
    used = {}
    for cell in spares:
        cluster = spare_cluster(cell)
        tie = cell["name"] == f"spare_{cluster}_tie"
        serves = False
        function = []
        for name, direction, pin_use in signal_pins[cell["name"]]:
            net = on_net.get((cell["name"], name))
            if direction == "INPUT":
                if net is None:
                    serves = True
                    function.append(f"{name}=open")
                elif net == tie_nets[cluster]:
                    function.append(f"{name}=tie")
                else:
                    serves = serves or not (pin_use == "CLOCK" and nets[net]["clock"])
                    function.append(f"{name}={net}")
                continue
            loads = [entry for entry in nets[net]["pins"] if entry != (cell["name"], name)] if net else []
            if tie:
                loads = [(instance, pin) for instance, pin in loads
                         if not (instance.startswith(f"spare_{cluster}_") and instance != cell["name"])]
            if loads:
                serves = True
                ports = sum(1 for instance, _ in loads if instance == "PIN")
                counts = [f"{count} {noun}{'s' if count > 1 else ''}"
                          for count, noun in ((len(loads) - ports, "load"), (ports, "port")) if count]
                where = " outside the cluster" if tie else ""
                function.append(f"{name}={net} ({' and '.join(counts)}{where})")
            else:
                function.append(f"{name}={net or 'open'}")
        if serves:
            used[cell["name"]] = " ".join(function)
    return used


def read_expected(path):
    if path is None:
        return set()
    # the instance is the first field, so that a list with the cell and function after it reads as well
    expected = set()
    for line in read_text(path).splitlines():
        fields = line.split("#")[0].replace(",", " ").split()
        if fields:
            expected.add(plain(fields[0]))
    return expected


def write_list(path, source, spares, used):
    with open(path, "w", newline="") as stream:
        if not os.path.relpath(source).startswith(".."):
            source = os.path.relpath(source)
        stream.write(f"# generated by flow/spare_report.py from {source}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["instance", "cell", "x_um", "y_um", "orientation", "state", "function"])
        for cell in sorted(spares, key=lambda cell: cell["name"]):
            state = "used" if cell["name"] in used else "unused"
            writer.writerow([cell["name"], cell["master"], f"{cell['x']:.3f}", f"{cell['y']:.3f}", cell["orient"],
                             state, used.get(cell["name"], "")])


def centre(cell, sizes):
    width, height = sizes[cell["master"]]
    if cell["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return cell["x"] + width / 2, cell["y"] + height / 2


def parse_groups(items, option):
    groups = []
    for item in items:
        label, _, prefix = item.partition("=")
        if not label or not prefix:
            fail([f"{option} {item} is not LABEL=PREFIX"])
        groups.append((label, prefix))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed or routed DEF of one level")
    parser.add_argument("--lef", nargs="+", default=[], help="the kit's cell LEFs")
    parser.add_argument("--clusters", type=int, help="number of clusters the level must have")
    parser.add_argument("--group", action="append", default=[], metavar="LABEL=PREFIX",
                        help="registers whose names begin with PREFIX, reported apart; some must exist")
    parser.add_argument("--absent", action="append", default=[], metavar="LABEL=PREFIX",
                        help="a register group that this level must not have")
    parser.add_argument("--used", metavar="FILE",
                        help="spares that an ECO uses, one instance a line (first field); without it no spare may be used")
    parser.add_argument("--csv", help="write the list of spare cells here and check nothing else")
    args = parser.parse_args()

    if not args.lef:
        fail(["the report needs --lef for the spares' pins"])
    level, cells, nets = read_def(args.def_file)
    spares = [cell for cell in cells if cell["name"].startswith("spare_")]
    if not spares:
        fail([f"{level}: no spare cells in {args.def_file}"])
    misnamed = [cell["name"] for cell in spares if not spare_cluster(cell)]
    if misnamed:
        fail([f"{level}: spare name without a cluster r<row>c<column>: {name}" for name in misnamed[:10]])
    sizes, pins = read_lefs(args.lef)
    used = spare_use(level, spares, nets, pins)
    unused = [cell for cell in spares if cell["name"] not in used]

    clusters = collections.defaultdict(list)
    for cell in unused:
        clusters[spare_cluster(cell)].append(cell)

    if args.csv:
        write_list(args.csv, args.def_file, spares, used)
        print(f"{level}: {len(unused)} unused and {len(used)} used spare cells in {len(clusters)} clusters "
              f"written to {args.csv}")
        return

    if args.clusters is None:
        fail(["the report needs --clusters"])
    groups = parse_groups(args.group, "--group")
    absent = parse_groups(args.absent, "--absent")
    expected = read_expected(args.used)
    unknown = sorted({cell["master"] for cell in cells if KIT_MASTER.match(cell["master"]) and cell["master"] not in sizes})
    if unknown:
        fail([f"{level}: no size in the LEFs for {', '.join(unknown[:10])}"])
    failures = []
    print(f"{level}: spare cells in {args.def_file}")

    # unused spares by type
    by_type = collections.Counter(cell["master"] for cell in unused)
    for master, count in sorted(by_type.items()):
        print(f"  {master:<24} {count:>5}")
    print(f"  {'total':<24} {len(unused):>5}")

    # used spares, which keep their names
    by_name = {cell["name"]: cell for cell in spares}
    if used:
        print(f"used: {len(used)} of {len(spares)} spares, left out of the figures here")
    else:
        print(f"used: none, {len(expected)} expected" if expected else "used: none, as expected")
    for name in sorted(used):
        print(f"  {name:<28} {by_name[name]['master']:<24} {spare_cluster(by_name[name])}  {used[name]}")
    for name in sorted(set(used) - expected):
        failures.append(f"{level}: {name} is used ({used[name]}) but not in the expected list")
    for name in sorted(expected - set(used)):
        state = "unused" if name in by_name else "not a spare cell of this level"
        failures.append(f"{level}: {name} is in the expected list but {state}")

    # clusters, which the flow lays out as a full grid of rows and columns
    positions = [re.match(r"r(\d+)c(\d+)", name).groups() for name in clusters]
    rows = max(int(row) for row, _ in positions) + 1
    columns = max(int(column) for _, column in positions) + 1
    grid = [f"r{row}c{column:02d}" for row in range(rows) for column in range(columns)]
    empty = [name for name in grid if name not in clusters]
    counts = sorted(len(members) for members in clusters.values())
    print(f"clusters: {len(clusters)} found in a grid of {columns} columns by {rows} rows, {args.clusters} expected, "
          f"{counts[0]} to {counts[-1]} cells each")
    if len(clusters) != args.clusters:
        failures.append(f"{level}: {len(clusters)} clusters, {args.clusters} expected")
    for name in empty:
        failures.append(f"{level}: cluster {name} of the grid is empty")

    # share of the placed cells, where a used spare counts as a design cell
    spares_noun = "unused spares" if used else "spares"
    macros = [cell for cell in cells if not KIT_MASTER.match(cell["master"])]
    physical = [cell for cell in cells if PHYSICAL_MASTER.match(cell["master"]) and not cell["name"].startswith("spare_")]
    design_cells = len(cells) - len(unused) - len(macros) - len(physical)
    share = len(unused) / design_cells if design_cells else 0.0
    print(f"share: {len(unused)} {spares_noun} against {design_cells} placed cells without {spares_noun}, taps, "
          f"fillers, decaps and macros is {100 * share:.2f}% (limits {100 * SHARE_LOW:g}% to {100 * SHARE_HIGH:g}%)")
    print(f"       {len(unused)} {spares_noun} of all {len(cells)} placed cells is {100 * len(unused) / len(cells):.2f}%")
    if not SHARE_LOW <= share <= SHARE_HIGH:
        failures.append(f"{level}: spare share {100 * share:.2f}% is outside {100 * SHARE_LOW:g}% to {100 * SHARE_HIGH:g}%")

    # reach from every register to its nearest cluster
    centroids = {}
    for name, members in clusters.items():
        points = [centre(cell, sizes) for cell in members]
        centroids[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    spare_names = {cell["name"] for cell in unused}
    registers = [cell for cell in cells if REGISTER_MASTER.match(cell["master"]) and cell["name"] not in spare_names]
    if not registers:
        fail(failures + [f"{level}: no flops or latches outside the spares"])
    reach = []
    for cell in registers:
        x, y = centre(cell, sizes)
        distance, cluster = min((abs(x - cx) + abs(y - cy), name) for name, (cx, cy) in centroids.items())
        reach.append((distance, cell["name"], cluster))
    print(f"reach: x plus y from the centre of each register (flop or latch, clock gates not counted) "
          f"to the centroid of the nearest cluster, limit {REACH_LIMIT_UM:g} um")
    distance, name, cluster = max(reach)
    print(f"  worst of {len(reach)} registers: {distance:.2f} um, {name} to {cluster}")
    for label, prefix in groups:
        members = [entry for entry in reach if entry[1].startswith(prefix)]
        if not members:
            failures.append(f"{level}: no {label} registers (names beginning {prefix})")
            continue
        distance, name, cluster = max(members)
        print(f"  worst of {len(members)} {label} registers ({prefix}*): {distance:.2f} um, {name} to {cluster}")
    for label, prefix in absent:
        members = [entry for entry in reach if entry[1].startswith(prefix)]
        if members:
            failures.append(f"{level}: {len(members)} {label} registers ({prefix}*), none expected in this level")
        else:
            print(f"  {label} registers ({prefix}*): none in this level")
    far = [entry for entry in reach if entry[0] > REACH_LIMIT_UM]
    for distance, name, cluster in sorted(far, reverse=True)[:10]:
        print(f"  too far: {name} {distance:.2f} um from {cluster}")
    if far:
        failures.append(f"{level}: {len(far)} of {len(reach)} registers are farther than {REACH_LIMIT_UM:g} um "
                        f"from every cluster (worst {max(far)[0]:.2f} um)")

    if failures:
        fail(failures)
    used_text = f" and {len(used)} used as expected" if used else ""
    print(f"PASS spare report: {level}, {len(unused)} {spares_noun} in {len(clusters)} clusters{used_text}, "
          f"share {100 * share:.2f}%, worst reach {max(reach)[0]:.2f} um")


if __name__ == "__main__":
    main()
