#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

LEVELS = ("rename_tile", "rename")
TILES = 8
SLVT_SHARE = 0.25
TILE_UTILIZATION = 0.54
# the core is rounded up to whole rows, so the floorplan lands a little under the target
UTILIZATION_BAND = 0.01
CHANNEL_LIMIT_UM = 10.0
INSERTION_LIMIT_PS = 600.0
SKEW_LIMIT_PS = 100.0
IR_LIMIT_PCT = 3.0
IR_POWER_SCALE = 1.25
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SUPPLY_USES = ("POWER", "GROUND")


def verdict(passed, name, text, details=()):
    for line in details:
        print(f"  {line}")
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    return passed


def missing(name, paths):
    absent = [path for path in paths if not path or not os.path.exists(path)]
    if absent:
        verdict(False, name, f"cannot run, missing {', '.join(p or '(not given)' for p in absent)}")
        sys.exit(1)


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


class Def:
    def __init__(self, path):
        with open(path) as stream:
            self.text = stream.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        self.components = []
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(self.text, "COMPONENTS"), re.M | re.S):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
            self.components.append({
                "name": match.group(1), "master": match.group(2),
                "x": int(place.group(1)) / self.units if place else None,
                "y": int(place.group(2)) / self.units if place else None,
            })

    def rows_area(self, row_height):
        area = 0.0
        for match in re.finditer(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", self.text, re.M):
            count_x, count_y, step_x = (int(match.group(i)) for i in (1, 2, 3))
            area += count_x * count_y * step_x / self.units * row_height
        return area


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def logic_cells(design):
    return [c["master"] for c in design.components
            if c["master"].endswith(("_R", "_L", "_SL")) and not c["master"].startswith(PHYSICAL)]


def vt_mix(args):
    missing("SLVT share", [args.tile_def, args.top_def])
    tile = logic_cells(Def(args.tile_def))
    top = logic_cells(Def(args.top_def))
    tile_slvt = sum(m.endswith("_SL") for m in tile)
    top_slvt = sum(m.endswith("_SL") for m in top)
    rows = [("rename_tile", tile_slvt, len(tile)), ("rename", top_slvt, len(top)),
            ("placed total", TILES * tile_slvt + top_slvt, TILES * len(tile) + len(top))]
    details = [f"{name:<13} SLVT {slvt:>7} of {cells:>7} cells ({100 * slvt / max(cells, 1):.1f}%)" for name, slvt, cells in rows]
    details += [f"from {args.tile_def} and {args.top_def}"]
    worst = max(slvt / max(cells, 1) for _, slvt, cells in rows)
    ok = all(cells for _, _, cells in rows) and worst <= SLVT_SHARE
    sys.exit(0 if verdict(ok, "SLVT share", f"at most {100 * worst:.1f}% of cells (limit {100 * SLVT_SHARE:.0f}%)", details) else 1)


def utilization(args):
    missing("tile utilization", [args.floorplan_def, args.placed_def] + args.lef)
    sizes = lef_sizes(args.lef)
    figures = []
    for path in (args.floorplan_def, args.placed_def):
        design = Def(path)
        cells = [c["master"] for c in design.components if not c["master"].startswith(("FILLER", "DECAP"))]
        unknown = sorted({m for m in cells if m not in sizes})
        if unknown:
            verdict(False, "tile utilization", f"cannot run, no LEF size for {', '.join(unknown[:3])}")
            sys.exit(1)
        core = design.rows_area(args.row_height)
        figures.append((path, sum(sizes[m][0] * sizes[m][1] for m in cells), core))
    (frozen_path, frozen_area, core), (placed_path, placed_area, placed_core) = figures
    frozen = frozen_area / core
    details = [
        f"floorplan: {frozen_area:.1f} um2 of synthesized cells, scan flops and taps on {core:.1f} um2 of rows, "
        f"{100 * frozen:.2f}% ({frozen_path})",
        f"latest stage: {placed_area:.1f} um2 after placement, repair and clock tree, "
        f"{100 * placed_area / placed_core:.2f}% (not judged, {placed_path})",
    ]
    low = TILE_UTILIZATION - UTILIZATION_BAND
    ok = low - 5e-4 <= frozen <= TILE_UTILIZATION + 5e-4
    text = f"{100 * frozen:.1f}% at the floorplan of the frozen netlist (target {100 * TILE_UTILIZATION:.0f}%, " \
           f"accepted {100 * low:.0f} to {100 * TILE_UTILIZATION:.0f}% as rows round the core up)"
    sys.exit(0 if verdict(ok, "tile utilization", text, details) else 1)


def channels(args):
    missing("tile channels", [args.top_def, args.tile_lef])
    width = lef_sizes([args.tile_lef]).get("rename_tile", (0.0, 0.0))[0]
    tiles = [c for c in Def(args.top_def).components if c["master"] == "rename_tile"]
    if len(tiles) != TILES or not width:
        verdict(False, "tile channels", f"cannot run, {len(tiles)} tiles in {args.top_def}, tile width {width:.2f} um")
        sys.exit(1)
    rows = {}
    for tile in tiles:
        rows.setdefault(tile["y"], []).append(tile)
    gaps = []
    details = []
    for y, row in sorted(rows.items()):
        row.sort(key=lambda c: c["x"])
        for left, right in zip(row, row[1:]):
            gap = right["x"] - left["x"] - width
            gaps.append(gap)
            details.append(f"{left['name']} to {right['name']}: {gap:.2f} um")
    details.append(f"tile width {width:.2f} um from {args.tile_lef}, placement from {args.top_def}")
    widest = max(gaps) if gaps else float("inf")
    ok = bool(gaps) and widest <= CHANNEL_LIMIT_UM + 1e-6 and min(gaps) >= -1e-6
    sys.exit(0 if verdict(ok, "tile channels", f"widest {widest:.2f} um between neighbouring tiles "
                          f"(limit {CHANNEL_LIMIT_UM:g} um)", details) else 1)


def via_layers(design_text, lef_paths):
    layers = {}
    for path in lef_paths:
        with open(path) as stream:
            for match in re.finditer(r"^VIA (\S+)(.*?)^END \1", stream.read(), re.M | re.S):
                layers[match.group(1)] = set(re.findall(r"LAYER (M\d+)", match.group(2)))
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(design_text, "VIAS"), re.M | re.S):
        layers[match.group(1)] = set(re.findall(r"\b(M\d+)\b", match.group(2)))
    return layers


def used_layers(body, vias):
    """Metal layers of a net's wires and vias."""
    found = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", body))
    for name in re.findall(r"\)\s+(\w+)(?=\s|$)", body):
        found |= vias.get(name, set())
    return found


def layer_number(layer):
    return int(layer[1:])


def layers(args):
    missing("layer use", [args.tile_def, args.top_def, args.tech_lef])
    failures = []
    details = []
    for level, path, top_signal in (("rename_tile", args.tile_def, 6), ("rename", args.top_def, 7)):
        text = Def(path).text
        vias = via_layers(text, [args.tech_lef])
        routed_nets = 0
        signal = set()
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
            found = used_layers(match.group(2), vias)
            routed_nets += bool(found)
            signal |= found
            high = sorted(layer for layer in found if layer_number(layer) > top_signal)
            if high:
                failures.append(f"{level}: signal net {match.group(1)} on {', '.join(high)}")
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
            if re.search(r"\+ USE (POWER|GROUND)", match.group(3)):
                continue
            high = sorted({l for l in re.findall(r"LAYER (M\d+)", match.group(3)) if layer_number(l) > top_signal})
            if high:
                failures.append(f"{level}: signal pin {match.group(1)} on {', '.join(high)}")
        supply = {}
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "SPECIALNETS"), re.M | re.S):
            found = used_layers(match.group(2), vias)
            use = re.search(r"\+ USE (\w+)", match.group(2))
            supply[match.group(1)] = found
            above = sorted(l for l in found if layer_number(l) > (6 if level == "rename_tile" else 9))
            if above:
                failures.append(f"{level}: special net {match.group(1)} on {', '.join(above)}")
            if (not use or use.group(1) not in SUPPLY_USES) and any(layer_number(l) >= 8 for l in found):
                failures.append(f"{level}: special net {match.group(1)}, not a supply, on M8 or M9")
        if not routed_nets:
            failures.append(f"{level}: {path} holds no routed signal net")
        order = sorted(signal, key=layer_number)
        details.append(f"{level}: {routed_nets} routed signal nets on {', '.join(order) or 'no layer'}; supplies on "
                       + "; ".join(f"{net} {', '.join(sorted(ls, key=layer_number))}" for net, ls in supply.items())
                       + f" ({path})")
    details += failures[:10]
    sys.exit(0 if verdict(not failures, "layer use", f"{len(failures)} nets or pins off their layers "
                          "(tile M1 to M6, top signals M1 to M7, M8 and M9 supplies only)", details) else 1)


def clock(args):
    missing("clock tree", [args.clock])
    with open(args.clock) as stream:
        figures = json.load(stream)
    sessions = figures.get("sessions", {})
    if not sessions or any("insertion_max_ps" not in s for s in sessions.values()):
        verdict(False, "clock tree", f"cannot run, {args.clock} has no insertion figures for every session")
        sys.exit(1)
    details = [f"{name}: insertion {s['insertion_min_ps']:.1f} to {s['insertion_max_ps']:.1f} ps, "
               f"skew {s['skew_ps']:.1f} ps, {int(s['registers'])} registers, latest {s['insertion_max_pin']}"
               for name, s in sorted(sessions.items())]
    details += [f"parasitics: {source}" for source in figures.get("sources", [])]
    insertion = max(s["insertion_max_ps"] for s in sessions.values())
    skew = max(s["skew_ps"] for s in sessions.values())
    ok = insertion <= INSERTION_LIMIT_PS and skew <= SKEW_LIMIT_PS
    text = f"insertion {insertion:.1f} ps (limit {INSERTION_LIMIT_PS:g}), skew {skew:.1f} ps (limit {SKEW_LIMIT_PS:g}) " \
           f"from clk to every register of both levels, late arrivals on flat timing"
    sys.exit(0 if verdict(ok, "clock tree", text, details) else 1)


def ir(args):
    missing("IR drop", args.reports)
    drops = {}
    details = []
    problems = []
    levels = []
    for path in args.reports:
        with open(path) as stream:
            report = json.load(stream)
        # an ECO's run has a name of its own, so the level is the run's top design
        name = report.get("name", path)
        level = report.get("top", name)
        levels.append(level)
        items = report.get("checks", {}).get("ir", {}).get("items", [])
        power = report.get("figures", {}).get("power_mw")
        power = power.get("value") if isinstance(power, dict) else power
        found = {}
        for item in items:
            match = re.match(r"drop/(\S+)$", item["name"])
            value = re.match(r"([\d.eE+-]+) %", item.get("text", ""))
            if match and value and item["status"] in ("pass", "fail"):
                found[match.group(1)] = float(value.group(1))
        if not found:
            reason = "; ".join(f"{item['name']}: {item.get('text', '')}" for item in items[:2]) or "no ir check"
            problems.append(f"{name}: no drop per rail in {path} ({reason})")
            continue
        for net, share in found.items():
            drops.setdefault(net, {})[level] = share
        details.append(f"{name}: " + ", ".join(f"{net} {share:.3f}%" for net, share in sorted(found.items()))
                       + f" at the workload's {f'{power:.3g} mW' if power is not None else 'unknown power'} ({path})")
    if sorted(levels) != sorted(LEVELS):
        problems.append(f"reports of {', '.join(levels)}, where {' and '.join(LEVELS)} are needed")
    rails = {}
    for net, shares in drops.items():
        if set(shares) != set(LEVELS):
            problems.append(f"{net}: no figure from {', '.join(sorted(set(LEVELS) - set(shares)))}")
            continue
        rails[net] = IR_POWER_SCALE * sum(shares.values())
        details.append(f"{net}: {' + '.join(f'{v:.3f}' for v in shares.values())} = {sum(shares.values()):.3f}% "
                       f"at the workload, {rails[net]:.3f}% at {IR_POWER_SCALE:g} times its power")
    details += problems
    if problems or not rails:
        verdict(False, "IR drop", "cannot run, the figures of a level or rail are missing", details)
        sys.exit(1)
    worst = max(rails.values())
    ok = worst <= IR_LIMIT_PCT
    sys.exit(0 if verdict(ok, "IR drop", f"{worst:.3f}% on the worst rail, tile and top summed at "
                          f"{IR_POWER_SCALE:g} times the peak-workload power (limit {IR_LIMIT_PCT:g}%)", details) else 1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="target", required=True)

    command = commands.add_parser("vt")
    command.add_argument("--tile-def")
    command.add_argument("--top-def")
    command.set_defaults(run=vt_mix)

    command = commands.add_parser("utilization")
    command.add_argument("--floorplan-def")
    command.add_argument("--placed-def")
    command.add_argument("--row-height", type=float, default=0.27)
    command.add_argument("--lef", nargs="+", default=[])
    command.set_defaults(run=utilization)

    command = commands.add_parser("channels")
    command.add_argument("--top-def")
    command.add_argument("--tile-lef")
    command.set_defaults(run=channels)

    command = commands.add_parser("layers")
    command.add_argument("--tile-def")
    command.add_argument("--top-def")
    command.add_argument("--tech-lef")
    command.set_defaults(run=layers)

    command = commands.add_parser("clock")
    command.add_argument("--clock")
    command.set_defaults(run=clock)

    command = commands.add_parser("ir")
    command.add_argument("--reports", nargs="+", default=[], help="sign-off reports of the tile and the top")
    command.set_defaults(run=ir)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
