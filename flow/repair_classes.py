#!/usr/bin/env python3
"""Repair buffers of the routed top by the step that added them and by what they serve.

Reads the table that flow/repair_buffers.tcl writes for the final database (one row a repair buffer, with its
root and its sinks) and the name lists that it writes for each earlier stage's database. A buffer belongs to the
first stage from which its name stands in every later database. Its class is the first rule of CLASS_RULES that
matches, so a buffer that serves several classes counts once. With --power, each class also gets the sign-off's
power of its buffers (the power check's table of instances).

Stops on a row it cannot read, a buffer that no stage holds, a root or sink of a kind it does not know, or a
buffer that no rule takes.
"""

import argparse
import collections
import csv
import re
import sys

STEPS = {
    "place": "placement: repair of slew, capacitance and fanout during and after global placement",
    "cts_setup": "setup repair after the clock tree",
    "cts_hold": "hold repair after the clock tree",
    "cts_design": "slew and capacitance repair after the clock tree",
    "grt_design": "slew, capacitance and length repair after global routing",
    "grt_setup": "setup repair after global routing",
    "grt_hold": "hold repair after global routing",
    "route_hold": "hold repair on the detailed routes",
    "route_setup": "setup repair on the detailed routes",
    "route_design": "slew and capacitance repair on the detailed routes",
    "coupled": "hold delay cells of the repairs under coupling on the routed top",
    "eco": "the clock ECO on the routed top",
}

# the kind of each step's buffers by the name that the repair command gives them
DESIGN_PREFIXES = ("load_slew", "max_cap", "max_length", "wire", "split", "gate_clone")
SETUP_PREFIXES = ("rebuffer",)
HOLD_PREFIXES = ("hold",)

TILE_BUSES = [
    ("map writes", ("bc_dst_valid", "bc_dst_class", "bc_dst_index", "bc_dst_tag")),
    ("flag writes", ("bc_flags_valid", "bc_flags_tag")),
    ("wakeups", ("wk_valid", "wk_class", "wk_tag", "wk_flags_valid", "wk_flags_tag")),
    ("restore", ("rs_valid", "rs_beat", "rs_tag", "rs_flags_tag")),
    ("readout", ("ro_index", "ro_data")),
    ("lane operands", ("op_src_class", "op_src_index", "op_dst_class", "op_dst_index",
                       "opd_src_tag", "opd_src_ready", "opd_flags_tag", "opd_flags_ready", "opd_old_tag",
                       "opd_old_ready")),
    ("tile control", ("lane_id", "rst", "scan_en", "clk")),
]
TILE_PINS = {pin: bus for bus, pins in TILE_BUSES for pin in pins}
SCAN_SINKS = {"si", "tile:scan_in", "port:scan_out"}
RETIRE_MODULES = {"u_events", "u_retire_map", "u_int_free_list", "u_vec_free_list", "u_flags_free_list"}
KINDS = {"port", "tile", "si", "reg", "cell", "tie"}

CLASSES = [
    "scan links",
    "scan enable",
    "hold at the tile boundary",
    "hold at the ports",
    "hold on spine register pairs",
    "decode port wires",
    "dispatch port wires",
    "retire, wakeup and flush port wires",
    "APB and other port wires",
] + ["spine bus: " + bus for bus, _ in TILE_BUSES] + [
    "retire frees and counts, retirement map",
    "other spine logic",
]

CLASS_RULES = """\
1. scan links: every sink is a scan input, a tile's scan_in or a scan_out port
2. scan enable: the root is the scan_en port
3. hold (the step's buffers are hold buffers): at the tile boundary if the root or a sink is a tile pin, else at
   the ports if the root or a sink is a port, else on spine register pairs
4. decode port wires: the root is a dec_* port; dispatch port wires: a sink is a dsp_* port
5. retire, wakeup and flush port wires: the root is an rt_*, wk_*, fl_* or dsp_credit port; other ports after that
6. spine bus: a sink or the root is a tile pin, the bus by the first in the order map writes, flag writes,
   wakeups, restore, readout, lane operands, tile control
7. retire frees and counts, retirement map: the root or a sink lies in the events unit, the retirement map or a
   free list
8. other spine logic: the rest"""


class ClassError(Exception):
    pass


def parse_term(term, where):
    kind, _, name = term.partition(":")
    if kind not in KINDS:
        raise ClassError(f"{where}: unknown kind in {term!r}")
    if kind == "tile" and name not in TILE_PINS and name not in ("scan_in", "scan_out"):
        raise ClassError(f"{where}: tile pin {name!r} is on no bus")
    return kind, name


def read_names(path):
    with open(path) as handle:
        lines = handle.read().split()
    if not lines or lines[0] != "name":
        raise ClassError(f"{path}: no header 'name'")
    return set(lines[1:])


def read_buffers(path):
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["name", "master", "x_um", "y_um", "root", "sinks"]:
            raise ClassError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise ClassError(f"{path} line {number}: {len(row)} fields, 6 expected")
            name, master, x, y, root, sinks = row
            where = f"{path} line {number} ({name})"
            if root in ("none", "loop"):
                raise ClassError(f"{where}: no root ({root})")
            root = parse_term(root, where)
            sinks = [parse_term(term, where) for term in sinks.split(",") if term]
            if not sinks:
                raise ClassError(f"{where}: no sink")
            rows.append({"name": name, "master": master, "x": float(x), "y": float(y), "root": root,
                         "sinks": sinks})
    if not rows:
        raise ClassError(f"{path}: no repair buffer")
    return rows


def prefix_of(name):
    return re.sub(r"[0-9]+$", "", name)


def step_of(name, stage, names):
    prefix = prefix_of(name)
    if stage == "place":
        kind = "place"
    elif stage in ("cts", "grt", "route"):
        if prefix in HOLD_PREFIXES:
            kind = stage + "_hold"
        elif prefix in SETUP_PREFIXES:
            kind = stage + "_setup"
        elif prefix in DESIGN_PREFIXES:
            kind = stage + "_design"
        else:
            raise ClassError(f"{name}: prefix {prefix!r} of a step that the table does not name")
    else:
        kind = stage
    return kind


def classify(row, step):
    root_kind, root_name = row["root"]
    sinks = row["sinks"]
    sink_terms = {f"{kind}:{name}" if name else kind for kind, name in sinks}
    if sink_terms <= SCAN_SINKS:
        return "scan links"
    if root_kind == "port" and root_name == "scan_en":
        return "scan enable"
    tile_touch = root_kind == "tile" or any(kind == "tile" for kind, _ in sinks)
    port_touch = root_kind == "port" or any(kind == "port" for kind, _ in sinks)
    if step.endswith("_hold"):
        if tile_touch:
            return "hold at the tile boundary"
        if port_touch:
            return "hold at the ports"
        return "hold on spine register pairs"
    if root_kind == "port" and root_name.startswith("dec_"):
        return "decode port wires"
    if any(kind == "port" and name.startswith("dsp_") for kind, name in sinks):
        return "dispatch port wires"
    if root_kind == "port" and (root_name.startswith(("rt_", "wk_", "fl_")) or root_name == "dsp_credit"):
        return "retire, wakeup and flush port wires"
    if port_touch:
        return "APB and other port wires"
    pins = [name for kind, name in sinks if kind == "tile"] + ([root_name] if root_kind == "tile" else [])
    for bus, bus_pins in TILE_BUSES:
        if any(pin in bus_pins for pin in pins):
            return "spine bus: " + bus
    modules = {name for kind, name in sinks if kind in ("reg", "cell")}
    if root_kind in ("reg", "cell"):
        modules.add(root_name)
    if modules & RETIRE_MODULES:
        return "retire frees and counts, retirement map"
    return "other spine logic"


def read_power(path):
    power = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
            raise ClassError(f"{path}: no columns instance and total_w")
        for row in reader:
            power[row["instance"]] = float(row["total_w"])
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--final", required=True, help="repair_buffers.tcl table of the final database")
    parser.add_argument("--stage", action="append", default=[], metavar="STEP=NAMES",
                        help="name list of a stage's database, earliest first; STEP is place, cts, grt, route, coupled or eco")
    parser.add_argument("--power", help="the sign-off power check's table of instances")
    parser.add_argument("--csv", help="write the class table here")
    parser.add_argument("--rules", action="store_true", help="print the class rules")
    args = parser.parse_args()
    try:
        buffers = read_buffers(args.final)
        stages = []
        for item in args.stage:
            step, _, path = item.partition("=")
            if step not in ("place", "cts", "grt", "route", "coupled", "eco") or not path:
                raise ClassError(f"--stage {item!r}: STEP=NAMES with STEP place, cts, grt, route, coupled or eco")
            stages.append((step, read_names(path)))
        if not stages:
            raise ClassError("no --stage given")
        final_names = {row["name"] for row in buffers}
        # a buffer belongs to the first stage from which its name stands in every later stage
        for row in buffers:
            first = None
            for index, (step, names) in enumerate(stages):
                if row["name"] in names:
                    if first is None:
                        first = index
                else:
                    first = None
            if first is None:
                raise ClassError(f"{row['name']}: in the final database but not in the last stage's list")
            row["stage"] = stages[first][0]
            row["step"] = step_of(row["name"], row["stage"], stages)
            row["class"] = classify(row, row["step"])
        power = read_power(args.power) if args.power else None
        if power is not None:
            missing = [row["name"] for row in buffers if row["name"] not in power]
            if missing:
                raise ClassError(f"{args.power}: {len(missing)} repair buffers have no power, {missing[:3]}")
    except (ClassError, OSError) as error:
        print(f"FAIL repair classes: {error}")
        return 1

    if args.rules:
        print(CLASS_RULES)
        print()
    steps = [step for step in STEPS if any(row["step"] == step for row in buffers)]
    table = collections.defaultdict(collections.Counter)
    power_of = collections.Counter()
    slvt = collections.Counter()
    for row in buffers:
        table[row["class"]][row["step"]] += 1
        if power is not None:
            power_of[row["class"]] += power[row["name"]]
        if row["master"].endswith("_SL"):
            slvt[row["class"]] += 1
    columns = ["class"] + steps + ["total", "slvt"] + (["power_uw"] if power is not None else [])
    lines = []
    for name in CLASSES:
        if name not in table:
            continue
        counts = table[name]
        line = [name] + [counts[step] for step in steps] + [sum(counts.values()), slvt[name]]
        if power is not None:
            line.append(round(power_of[name] * 1e6, 1))
        lines.append(line)
    total = ["total"] + [sum(table[name][step] for name in table) for step in steps] + [len(buffers),
                                                                                          sum(slvt.values())]
    if power is not None:
        total.append(round(sum(power_of.values()) * 1e6, 1))
    lines.append(total)
    widths = [max(len(str(line[index])) for line in lines + [columns]) for index in range(len(columns))]
    for line in [columns] + lines:
        print("  ".join(str(value).ljust(widths[index]) if index == 0 else str(value).rjust(widths[index])
                        for index, value in enumerate(line)))
    print()
    for step in steps:
        print(f"{step}: {STEPS[step]}")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(columns)
            writer.writerows(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
