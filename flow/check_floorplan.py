#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import read_lef_sizes  # noqa: E402

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
FILLERS = ("FILLER", "DECAP")
TOLERANCE = 0.002
SCAN_ENABLE_FANOUT = 64
SLVT_SHARE = 0.25
REPEATERS = ("BUF", "INV", "HB", "CKINV", "CKBUF")


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.path = path
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.units for v in box.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x = (int(match.group(i)) for i in (2, 3, 4, 5, 6))
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units, match.group(1)))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            self.components[match.group(1)] = {
                "master": match.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": ORIENTATIONS.get(place.group(4)) if place else None,
            }
        self.pins = {}
        section = self.section(text, "PINS")
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
            body = match.group(3)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
            use = re.search(r"\+ USE (\S+)", body)
            pin = {"net": match.group(2), "use": use.group(1) if use else "SIGNAL",
                   "layer": layer.group(1) if layer else None, "x": None, "y": None, "box": None}
            if place and layer:
                x, y = int(place.group(2)), int(place.group(3))
                rect = [int(layer.group(i)) for i in range(2, 6)]
                pin["box"] = [(x + rect[0]) / self.units, (y + rect[1]) / self.units,
                              (x + rect[2]) / self.units, (y + rect[3]) / self.units]
                pin["x"], pin["y"] = x / self.units, y / self.units
            self.pins[match.group(1)] = pin
        self.stripes = []
        section = self.section(text, "SPECIALNETS")
        for match in re.finditer(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", section):
            layer, width, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            xs = sorted((int(x0), int(x1)))
            ys = sorted((int(y0), int(y1)))
            box = [xs[0] - (half if xs[0] == xs[1] else 0), ys[0] - (half if ys[0] == ys[1] else 0),
                   xs[1] + (half if xs[0] == xs[1] else 0), ys[1] + (half if ys[0] == ys[1] else 0)]
            self.stripes.append((layer, [v / self.units for v in box]))
        self.nets = {}
        self.net_of = {}
        section = self.section(text, "NETS")
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
            name = match.group(1)
            terms = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
            self.nets[name] = terms
            for inst, pin in terms:
                self.net_of[(inst, pin)] = name

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
            print(f"FAIL {message}")


def near(a, b):
    return abs(a - b) <= TOLERANCE


def read_make_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def inverts(master):
    return master.startswith(("INV", "CKINV", "SDFH"))


def reaches_chain(design, net, index, depth=6):
    """Whether a buffered branch leads to the next scan input or the chain's port, and its inversions."""
    for inst, pin in design.nets.get(net, []):
        master = design.components.get(inst, {}).get("master", "")
        if (inst, pin) == ("PIN", f"scan_out[{index}]") or (pin == "SI" and master.startswith("SDFH")):
            return 0
        if master == "rename_tile" and pin.startswith("scan_in"):
            return 0
        if depth and pin == "A" and master.startswith(REPEATERS):
            following = design.net_of.get((inst, "Y"))
            found = reaches_chain(design, following, index, depth - 1) if following else None
            if found is not None:
                return found + inverts(master)
    return None


def trace_chains(design, check, level, scan_in_names):
    """Follow each chain from its scan_in port through SI and QN to its scan_out port."""
    lengths = {}
    for port in scan_in_names:
        index = re.search(r"\[(\d+)\]", port).group(1)
        net = design.pins[port]["net"]
        flops = 0
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                check.expect(False, f"{level}: chain {index} loops at net {net}")
                break
            seen.add(net)
            terms = design.nets.get(net, [])
            if ("PIN", f"scan_out[{index}]") in terms:
                check.expect(inversions % 2 == 0, f"{level}: chain {index} inverts its data ({inversions} inversions)")
                break
            following = None
            for inst, pin in terms:
                master = design.components.get(inst, {}).get("master", "")
                if pin == "SI" and master.startswith("SDFH"):
                    flops += 1
                    inversions += 1
                    following = design.net_of.get((inst, "QN"))
                    break
                if master == "rename_tile" and pin.startswith("scan_in"):
                    following = "tile"
                    break
            if following is None:
                for inst, pin in terms:
                    master = design.components.get(inst, {}).get("master", "")
                    branch = design.net_of.get((inst, "Y"))
                    if pin == "A" and master.startswith(REPEATERS) and branch:
                        found = reaches_chain(design, branch, index)
                        if found is not None:
                            following = branch
                            inversions += inverts(master)
                            break
            if following == "tile":
                flops = None
                break
            if following is None:
                check.expect(False, f"{level}: chain {index} stops at net {net} after {flops} flops")
                flops = -1
                break
            net = following
        lengths[index] = flops
    return lengths


def tied_spares(design, level):
    """Spare flops whose D, SI and SE all sit on the tie net of their own cluster; they join no chain."""
    spares = set()
    for name in design.components:
        match = re.match(r"spare_(r\d+c\d+)_", name)
        tie = f"spare_{match.group(1)}_tie_lo" if match else None
        if tie and all(design.net_of.get((name, pin)) == tie for pin in ("D", "SI", "SE")):
            spares.add(name)
    print(f"{level}: {len(spares)} spare flops left out, each tied on its cluster's tie net")
    return spares


def check_scan_enable(design, check, level, spares):
    """scan_en must reach every SE pin over a buffer tree."""
    pin = design.pins.get("scan_en")
    if not pin:
        check.expect(False, f"{level}: no scan_en port")
        return
    level_nets = [pin["net"]]
    seen = set()
    reached = 0
    widest = 0
    while level_nets:
        following = []
        for net in level_nets:
            if net in seen:
                continue
            seen.add(net)
            terms = design.nets.get(net, [])
            widest = max(widest, len(terms))
            for inst, term in terms:
                master = design.components.get(inst, {}).get("master", "")
                if term == "A" and master.startswith(REPEATERS):
                    following.append(design.net_of.get((inst, "Y")))
                elif term == "SE":
                    reached += 1
        level_nets = [net for net in following if net]
    enabled = sum(1 for n, c in design.components.items() if c["master"].startswith(("SDFH", "ICG")) and n not in spares)
    print(f"{level}: scan_en reaches {reached} of {enabled} scan flops and clock gates, widest net {widest} pins")
    check.expect(reached == enabled, f"{level}: scan_en reaches {reached} of {enabled} scan flops and clock gates")
    check.expect(widest <= SCAN_ENABLE_FANOUT, f"{level}: a scan_en net has {widest} pins, no tree below {SCAN_ENABLE_FANOUT}")


def check_vt_mix(design, check, level):
    cells = [c["master"] for c in design.components.values()
             if c["master"].endswith(("_R", "_L", "_SL")) and not c["master"].startswith(FILLERS + ("TAPCELL",))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 0.0
    print(f"{level}: SLVT on {slvt} of {len(cells)} cells ({100 * share:.1f}%)")
    check.expect(share <= SLVT_SHARE, f"{level}: SLVT on {100 * share:.1f}% of cells, limit {100 * SLVT_SHARE:.0f}%")


def check_tile(design, plan, check):
    tile = plan["tile"]
    side = tile["side"]
    check.expect(near(design.die[2] - design.die[0], side) and near(design.die[3] - design.die[1], side),
                 f"tile: die {design.die} is not the floorplan's {side} um square")
    core = tile["core"]
    check.expect(len(design.rows) == tile["rows"],
                 f"tile: {len(design.rows)} rows, the floorplan has {tile['rows']}")
    check.expect(tile["rows"] % 2 == 0, f"tile: {tile['rows']} rows is not an even number")
    outside = [r for r in design.rows if r[0] < core[0] - TOLERANCE or r[2] > core[2] + TOLERANCE
               or r[1] < core[1] - TOLERANCE or r[1] + plan["row"] > core[3] + TOLERANCE]
    check.expect(not outside, f"tile: {len(outside)} rows outside the core {core}")

    sizes = read_lef_sizes(plan_lefs())
    area = sum(sizes.get(c["master"], 0.0) for c in design.components.values() if not c["master"].startswith(FILLERS))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    print(f"tile: placed utilization {100 * utilization:.1f}% (floorplan {100 * tile['utilization']:.0f}% before repair)")
    check.expect(tile["utilization"] - 0.03 <= utilization <= tile["utilization"] + 0.10,
                 f"tile: placed utilization {100 * utilization:.1f}% is off the {100 * tile['utilization']:.0f}% target")
    unplaced = [n for n, c in design.components.items() if c["status"] == "UNPLACED"]
    check.expect(not unplaced, f"tile: {len(unplaced)} cells unplaced, such as {unplaced[:3]}")

    signals = {n: p for n, p in design.pins.items() if p["use"] not in ("POWER", "GROUND")}
    off_edge = [n for n, p in signals.items() if p["box"] is None or not near(p["box"][3], design.die[3])]
    check.expect(not off_edge, f"tile: {len(off_edge)} pins off the north edge, such as {off_edge[:4]}")
    wrong_layer = [n for n, p in signals.items() if p["layer"] != "M3"]
    check.expect(not wrong_layer, f"tile: {len(wrong_layer)} pins not on M3, such as {wrong_layer[:4]}")
    if "clk" in signals and signals["clk"]["x"] is not None:
        check.expect(abs(signals["clk"]["x"] - side / 2) < 0.1,
                     f"tile: clk at x {signals['clk']['x']} is not at the centre of the edge ({side / 2:.2f})")

    scan_in = sorted((n for n in signals if n.startswith("scan_in[")), key=lambda n: int(n[8:-1]))
    lengths = trace_chains(design, check, "tile", scan_in)
    check.expect(len(lengths) == tile["chains"], f"tile: {len(lengths)} chains, the plan has {tile['chains']}")
    spares = tied_spares(design, "tile")
    flops = sum(1 for n, c in design.components.items() if c["master"].startswith("SDFH") and n not in spares)
    chained = sum(v for v in lengths.values() if v and v > 0)
    check.expect(chained == flops, f"tile: {chained} flops on chains, {flops} scan flops placed")
    for index, length in lengths.items():
        print(f"tile: chain {index} has {length} flops")
        check.expect(length is not None and 0 < length <= plan["chain_limit"],
                     f"tile: chain {index} has {length} flops, limit {plan['chain_limit']}")
    plain = [n for n, c in design.components.items() if re.match(r"DFFH", c["master"])]
    check.expect(not plain, f"tile: {len(plain)} flops without scan, such as {plain[:3]}")
    check_scan_enable(design, check, "tile", spares)
    check_pin_layers(design, plan, check, "tile", "rename_tile")
    check_vt_mix(design, check, "tile")


def check_top(design, plan, check):
    die = plan["die"]
    check.expect(all(near(a, b) for a, b in zip(design.die, die)), f"top: die {design.die} is not the floorplan's {die}")
    spine = plan["spine"]
    halo = plan["spine_halo"]

    tiles = {n: c for n, c in design.components.items() if c["master"] == "rename_tile"}
    check.expect(len(tiles) == len(plan["tiles"]), f"top: {len(tiles)} tiles placed, the floorplan has {len(plan['tiles'])}")
    spots = {(t["x"], t["y"]): t for t in plan["tiles"].values()}
    for name, component in sorted(tiles.items()):
        spot = spots.get((component["x"], component["y"]))
        check.expect(spot is not None, f"top: {name} at ({component['x']}, {component['y']}) is on no tile site of the floorplan")
        if spot:
            check.expect(component["orient"] == spot["orient"],
                         f"top: {name} is {component['orient']}, its row needs {spot['orient']} "
                         f"(pins must face the spine)")
        check.expect(component["status"] == "FIXED", f"top: {name} is {component['status']}, not fixed")
    columns = sorted({c["x"] for c in tiles.values()})
    for left, right in zip(columns, columns[1:]):
        gap = right - left - plan["tile"]["side"]
        check.expect(gap <= plan["channel_limit"] + TOLERANCE, f"top: channel of {gap:.2f} um exceeds {plan['channel_limit']} um")

    low, high = spine[1] + halo, spine[3] - halo
    outside = [r for r in design.rows if r[1] < low - TOLERANCE or r[1] + plan["row"] > high + TOLERANCE]
    check.expect(not outside, f"top: {len(outside)} rows outside the spine less its halo ({low:.2f} to {high:.2f})")
    cells = {n: c for n, c in design.components.items() if c["master"] != "rename_tile"}
    strays = [n for n, c in cells.items()
              if c["y"] is None or c["y"] < low - TOLERANCE or c["y"] + plan["row"] > high + TOLERANCE]
    check.expect(not strays, f"top: {len(strays)} cells outside the spine, such as {strays[:3]}")

    stray_grid = [box for layer, box in design.stripes
                  if layer in ("M5", "M6") and (box[1] < spine[1] - TOLERANCE or box[3] > spine[3] + TOLERANCE)]
    check.expect(not stray_grid, f"top: {len(stray_grid)} M5 or M6 straps outside the spine, such as {stray_grid[:2]}")
    for layer in ("M7", "M8", "M9"):
        count = sum(1 for name, box in design.stripes if name == layer)
        check.expect(count > 0, f"top: no {layer} straps")

    sizes = read_lef_sizes(plan_lefs())
    area = sum(sizes.get(c["master"], 0.0) for c in cells.values() if not c["master"].startswith(FILLERS))
    rows_area = sum((r[2] - r[0]) * plan["row"] for r in design.rows)
    if rows_area:
        print(f"top: spine utilization {100 * area / rows_area:.1f}%")
        check.expect(area / rows_area <= 0.75, f"top: spine utilization {100 * area / rows_area:.1f}% exceeds 75%")

    signals = {n: p for n, p in design.pins.items() if p["use"] not in ("POWER", "GROUND")}
    sides = {"dec_": "north", "dsp_": "south", "wk_": "east", "rt_": "east", "fl_": "east", "apb_": "west", "scan_": "west"}
    misplaced = {}
    for name, pin in signals.items():
        box = pin["box"]
        if name in ("clk", "rst_n"):
            side = "southwest corner"
            good = box is not None and box[0] < 5.0 and near(box[1], die[1])
        else:
            side = next((s for p, s in sides.items() if name.startswith(p)), "no interface")
            good = box is not None and {
                "north": near(box[3], die[3]), "south": near(box[1], die[1]),
                "east": near(box[2], die[2]) and spine[1] <= box[1] and box[3] <= spine[3],
                "west": near(box[0], die[0]) and spine[1] <= box[1] and box[3] <= spine[3],
            }.get(side, False)
        if not good:
            misplaced.setdefault(side, []).append(name)
    for side in ("north", "south", "east", "west", "southwest corner", "no interface"):
        names = misplaced.get(side, [])
        where = f"the {side} edge" + (" within the spine" if side in ("east", "west") else "")
        if side == "southwest corner":
            where = "the southwest corner"
        check.expect(not names, f"top: {len(names)} pins off {where}, such as {names[:4]}")

    scan_in = sorted((n for n in signals if n.startswith("scan_in[")), key=lambda n: int(n[8:-1]))
    lengths = trace_chains(design, check, "top", scan_in)
    own = {i: v for i, v in lengths.items() if v is not None}
    wanted = plan["top"]["chains"] + plan["top"]["apb_chains"]
    check.expect(len(own) == wanted, f"top: {len(own)} chains through the spine's flops, the plan has {wanted}")
    to_tiles = len(lengths) - len(own)
    check.expect(to_tiles == len(plan["tiles"]) * plan["tile"]["chains"],
                 f"top: {to_tiles} scan ports lead to tiles, the plan has {len(plan['tiles']) * plan['tile']['chains']}")
    for index, length in sorted(own.items(), key=lambda item: int(item[0])):
        print(f"top: chain {index} has {length} flops")
        check.expect(0 < length <= plan["chain_limit"], f"top: chain {index} has {length} flops, limit {plan['chain_limit']}")
    spares = tied_spares(design, "top")
    flops = sum(1 for n, c in cells.items() if c["master"].startswith("SDFH") and n not in spares)
    chained = sum(v for v in own.values() if v > 0)
    check.expect(chained == flops, f"top: {chained} flops on chains, {flops} scan flops placed")
    check_scan_enable(design, check, "top", spares)
    check_pin_layers(design, plan, check, "top", "rename")
    check_vt_mix(design, check, "top")


def check_pin_layers(design, plan, check, level, name):
    top = plan["layers"][name][1]
    high = [n for n, p in design.pins.items() if p["use"] not in ("POWER", "GROUND") and p["layer"]
            and int(p["layer"][1:]) > int(top[1:])]
    check.expect(not high, f"{level}: {len(high)} signal pins above {top}, such as {high[:4]}")


def check_settings(root, plan, check):
    for level, (low, high) in plan["layers"].items():
        settings = read_make_settings(os.path.join(root, "flow", level, "config.mk"))
        check.expect(settings.get("MAX_ROUTING_LAYER") == high,
                     f"{level}: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the plan allows {high}")
        limits_path = os.path.join(root, "signoff", f"{level}.limits.toml")
        if os.path.exists(limits_path):
            with open(limits_path, "rb") as handle:
                limits = tomllib.load(handle)
            top_layer = limits.get("routing", {}).get("top_layer")
            check.expect(top_layer == high, f"{level}: sign-off top layer {top_layer}, the flow routes up to {high}")
        else:
            check.expect(False, f"{level}: no sign-off limits at {limits_path}")
        check.expect(settings.get("CORNERS") == "slow fast", f"{level}: CORNERS is {settings.get('CORNERS')}, not slow and fast")
    tile = read_make_settings(os.path.join(root, "flow", "rename_tile", "config.mk"))
    top = read_make_settings(os.path.join(root, "flow", "rename", "config.mk"))
    check.expect(tile.get("DIE_AREA") == "$(TILE_DIE_AREA)" and top.get("DIE_AREA") == "$(TOP_DIE_AREA)",
                 "die areas in the configurations do not come from the floorplan")


def plan_lefs():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    return [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tile-def")
    parser.add_argument("--top-def")
    args = parser.parse_args()

    plan = json.load(open(args.floorplan))
    check = Check()
    check_settings(root, plan, check)
    for path, level, function in ((args.tile_def, "tile", check_tile), (args.top_def, "top", check_top)):
        if not path:
            continue
        if not os.path.exists(path):
            check.expect(False, f"{level}: no placed design at {path}")
            continue
        function(Design(path), plan, check)

    print(f"{check.passes} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
