#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys

ROW = 0.27
SITE = 0.054
LANES = 8
COLUMNS = 4

TILE_UTILIZATION = 0.54
TILE_MARGIN = 2 * ROW
CHANNEL_TARGET = 8.0
CHANNEL_LIMIT = 10.0
SPINE_HALO = 2 * ROW
SPINE_UTILIZATION_LIMIT = 0.60
TAP_DISTANCE = 25.0

# half of the spine's free M4 and M6 tracks is left to local wiring and port fields
BUS_SHARE = 0.5
M7_BUS_SHARE = 0.5

BUMP_PITCH = 50.0
BUMP_PAD = 20.0

SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
CHAIN_LIMIT = 700

# grid, width spacing pitch offset in um
RAIL = {"width": 0.018}
TILE_M5 = {"width": 0.12, "spacing": 0.072, "pitch": 5.4, "offset": 0.3}
TILE_M6 = {"width": 0.288, "spacing": 0.096, "pitch": 5.4, "offset": 0.513}
SPINE_M5 = {"width": 0.12, "spacing": 0.072, "pitch": 5.4, "offset": 0.3}
SPINE_M6 = {"width": 0.288, "spacing": 0.096, "pitch": 10.8, "offset": 0.513}
M7_STRAP = {"width": 0.544, "spacing": 0.096}
FINGER = {"width": 1.8, "spacing": 1.0, "gap": 2.2}

# M4 tracks lost to each rail's via stack under an M5 strap: the track over the rail and its neighbour
M4_TRACKS_PER_STACK = 2


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


def read_lef_layers(path):
    layers = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
            layers.setdefault(name, {})
        elif len(words) == 2 and words[0] == "END" and words[1] == name:
            name = None
        elif name and len(words) >= 2 and words[0] in ("PITCH", "DIRECTION"):
            layers[name].setdefault(words[0].lower(), words[1] if words[0] == "DIRECTION" else float(words[1]))
    return layers


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_netlist(path, module):
    """Cell counts by master and port widths of one module of a flat netlist."""
    text = open(path).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        sys.exit(f"floorplan: module {module} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        for name in match.group(5).split(","):
            ports[name.strip()] = (match.group(1), width)
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\]]+)\s*\(", body, re.M):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[master] = cells.get(master, 0) + 1
    return cells, ports


def width_of(ports, prefix, direction=None):
    return sum(w for name, (d, w) in ports.items() if name.startswith(prefix) and (direction is None or d == direction))


def cell_area(cells, sizes, level):
    area = 0.0
    missing = []
    for master, count in cells.items():
        if master in sizes:
            area += sizes[master] * count
        elif not master.startswith("rename"):
            missing.append(master)
    if missing:
        sys.exit(f"floorplan: {level} uses cells without a LEF size: {' '.join(sorted(missing)[:8])}")
    return area


def scan_growth(cells, sizes):
    flops = 0
    growth = 0.0
    for master, count in cells.items():
        base = master.split("_ASAP7")[0]
        if base in SCAN_SWAP:
            flops += count
            growth += count * (sizes[master.replace(base, SCAN_SWAP[base])] - sizes[master])
    return flops, growth


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", default=os.path.join(root, "build/rename_tile/synth/rename_tile.v"))
    parser.add_argument("--top-netlist", default=os.path.join(root, "build/rename/synth/rename.v"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--out", default=os.path.join(root, "build/pnr/floorplan"))
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    layers = read_lef_layers(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
    sizes = read_lef_sizes([os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")])
    pitch = {name: layers[name]["pitch"] for name in ("M3", "M4", "M5", "M6", "M7")}

    tile_cells, tile_ports = read_netlist(args.tile_netlist, "rename_tile")
    top_cells, top_ports = read_netlist(args.top_netlist, "rename")
    print(f"tile netlist {args.tile_netlist}")
    print(f"top netlist  {args.top_netlist}")

    # tile
    tile_count = sum(tile_cells.values())
    tile_area = cell_area(tile_cells, sizes, "rename_tile")
    tile_flops, tile_scan = scan_growth(tile_cells, sizes)
    tile_logic = tile_area + tile_scan
    side_guess = math.sqrt(tile_logic / TILE_UTILIZATION)
    tile_taps = math.ceil(side_guess / ROW) * (2 + math.floor(side_guess / TAP_DISTANCE))
    tap_area = sizes["TAPCELL_ASAP7_75t_R"]
    tile_logic += tile_taps * tap_area
    core_side = math.sqrt(tile_logic / TILE_UTILIZATION)
    tile_rows = math.ceil(core_side / ROW)
    tile_rows += tile_rows % 2
    tile_core = tile_rows * ROW
    tile_side = tile_core + 2 * TILE_MARGIN
    tile_util = tile_logic / tile_core**2
    print()
    print("Tile")
    print(f"  cells {tile_count}, area {tile_area:.1f} um2, {tile_flops} flops")
    print(f"  scan swap adds {tile_scan:.1f} um2, about {tile_taps} taps add {tile_taps * tap_area:.1f} um2")
    print(f"  core side sqrt({tile_logic:.1f} / {TILE_UTILIZATION}) = {core_side:.2f} um")
    print(f"  rounded up to {tile_rows} rows (even) = {tile_core:.2f} um, utilization {100 * tile_util:.1f}%")
    print(f"  tile side = core + 2 x {TILE_MARGIN:.2f} um margin = {tile_side:.2f} um")

    # spine buses
    buses = [
        ("map and flag broadcast", width_of(tile_ports, "bc_")),
        ("wakeup", width_of(tile_ports, "wk_")),
        ("restore copy", width_of(tile_ports, "rs_")),
        ("map readout", width_of(tile_ports, "ro_index") + LANES * width_of(tile_ports, "ro_data")),
        ("retire frees", width_of(top_ports, "rt_") - width_of(top_ports, "rt_dst_tag")
         - width_of(top_ports, "rt_flags_tag") - width_of(top_ports, "rt_dst_index")),
        ("free-list heads", 3 * 8),
        ("tile scan chains and enable", LANES * width_of(tile_ports, "scan_") - (LANES - 1)),
        ("tile reset", width_of(tile_ports, "rst")),
    ]
    bus_signals = sum(count for _, count in buses)
    print()
    print("Spine buses along the spine")
    for name, count in buses:
        print(f"  {name:30s} {count:5d}")
    print(f"  {'total':30s} {bus_signals:5d}")

    rails_per_um = 1 / ROW
    m4_per_um = 1 / pitch["M4"]
    m4_lost = min(1.0, M4_TRACKS_PER_STACK * rails_per_um / m4_per_um)
    m6_per_um = 1 / pitch["M6"]
    m6_block = 2 * SPINE_M6["width"] + SPINE_M6["spacing"] + 2 * pitch["M6"]
    m6_lost = m6_block / SPINE_M6["pitch"]
    free_per_um = m4_per_um * (1 - m4_lost) + m6_per_um * (1 - m6_lost)
    track_height = bus_signals / (BUS_SHARE * free_per_um)
    print()
    print("Spine height")
    print(f"  M4 {m4_per_um:.2f} tracks/um, {100 * m4_lost:.0f}% under via stacks at the rails")
    print(f"  M6 {m6_per_um:.2f} tracks/um, {100 * m6_lost:.1f}% under straps at {SPINE_M6['pitch']} um pitch")
    print(f"  free {free_per_um:.2f} tracks/um, buses may take {100 * BUS_SHARE:.0f}%")
    print(f"  by tracks: {bus_signals} / ({BUS_SHARE} x {free_per_um:.2f}) = {track_height:.2f} um")

    top_count = sum(c for m, c in top_cells.items() if not m.startswith("rename"))
    top_area = cell_area(top_cells, sizes, "rename")
    top_flops, top_scan = scan_growth(top_cells, sizes)
    tiles_found = top_cells.get("rename_tile", 0)
    if tiles_found != LANES:
        sys.exit(f"floorplan: the top instantiates {tiles_found} tiles, not {LANES}")

    east_pins = width_of(top_ports, "wk_") + width_of(top_ports, "rt_") + width_of(top_ports, "fl_")
    pin_slots_per_um = (1 / pitch["M4"] + 1 / pitch["M6"]) / 2
    pin_height = east_pins / pin_slots_per_um
    print(f"  by east pins: {east_pins} pins on every other M4 and M6 track = {pin_height:.2f} um")

    channel = snap_near(CHANNEL_TARGET, 2 * ROW)
    die_width = COLUMNS * tile_side + (COLUMNS - 1) * channel
    spine_rows_area = top_area + top_scan
    cell_height = spine_rows_area / (SPINE_UTILIZATION_LIMIT * die_width) + 2 * SPINE_HALO
    print(f"  by cells: {top_count} cells, {spine_rows_area:.1f} um2 with scan, at most "
          f"{100 * SPINE_UTILIZATION_LIMIT:.0f}% of {die_width:.2f} um = {cell_height:.2f} um with halos")
    spine_height = snap_up(max(track_height, pin_height, cell_height), 2 * ROW)
    binding = max((track_height, "bus tracks"), (pin_height, "east pins"), (cell_height, "cells"))[1]
    spine_rows = round((spine_height - 2 * SPINE_HALO) / ROW)
    spine_util = spine_rows_area / (spine_rows * ROW * die_width)
    print(f"  spine {spine_height:.2f} um ({binding} bind), {spine_rows} rows, utilization {100 * spine_util:.1f}%")

    if channel > CHANNEL_LIMIT:
        sys.exit(f"floorplan: channel {channel} um exceeds {CHANNEL_LIMIT} um")
    die_height = 2 * tile_side + spine_height
    spine_low = tile_side
    spine_high = tile_side + spine_height
    tiles = {}
    for lane in range(LANES):
        column = lane % COLUMNS
        north = lane < COLUMNS
        x = column * (tile_side + channel)
        y = spine_high if north else 0.0
        tiles[str(lane)] = {"lane": lane, "x": round(x, 4), "y": round(y, 4), "orient": "MX" if north else "R0"}
    print()
    print("Die")
    print(f"  width  {COLUMNS} x {tile_side:.2f} + {COLUMNS - 1} x {channel:.2f} channel = {die_width:.2f} um")
    print(f"  height 2 x {tile_side:.2f} + {spine_height:.2f} spine = {die_height:.2f} um")
    print(f"  lanes 0 to 3 north (MX), 4 to 7 south (R0), west to east")

    # M7 over the die: widest crossing bus against the free tracks
    dec_wires = width_of(top_ports, "dec_")
    dsp_wires = width_of(top_ports, "dsp_")
    crossing = max(dec_wires, dsp_wires)
    m7_tracks = die_width / pitch["M7"]
    m7_block = 2 * M7_STRAP["width"] + M7_STRAP["spacing"] + 2 * pitch["M7"]
    m7_pitch = TILE_M6["pitch"]
    while crossing > M7_BUS_SHARE * m7_tracks * (1 - m7_block / m7_pitch):
        m7_pitch += TILE_M6["pitch"]
    m7 = dict(M7_STRAP, pitch=m7_pitch, offset=round(m7_pitch / 2 - M7_STRAP["width"], 3))
    print()
    print("Grid above the tiles")
    print(f"  decode {dec_wires} and dispatch {dsp_wires} wires cross the tile rows on M7 ({m7_tracks:.0f} tracks)")
    print(f"  M7 strap pairs take {m7_block:.2f} um each, pitch {m7_pitch} um leaves "
          f"{100 * (1 - m7_block / m7_pitch):.0f}% free, more than the {crossing} wires need")

    columns = int(die_width // BUMP_PITCH) + 1
    if (columns - 1) * BUMP_PITCH + BUMP_PAD > die_width:
        columns -= 1
    rows = int(die_height // BUMP_PITCH) + 1
    if (rows - 1) * BUMP_PITCH + BUMP_PAD > die_height:
        rows -= 1
    bump_x0 = (die_width - (columns - 1) * BUMP_PITCH) / 2
    bump_y0 = (die_height - (rows - 1) * BUMP_PITCH) / 2
    bumps = []
    for j in range(rows):
        for i in range(columns):
            bumps.append({"net": "VDD" if (i + j) % 2 == 0 else "VSS",
                          "x": round(bump_x0 + i * BUMP_PITCH, 3), "y": round(bump_y0 + j * BUMP_PITCH, 3)})
    pair = 2 * FINGER["width"] + FINGER["spacing"]
    pairs = int((BUMP_PAD + FINGER["gap"]) // (pair + FINGER["gap"]))
    group = pairs * pair + (pairs - 1) * FINGER["gap"]
    fingers = [round(k * (pair + FINGER["gap"]) - group / 2, 3) for k in range(pairs)]
    print(f"  bumps {columns} x {rows} at {BUMP_PITCH} um, first at ({bump_x0:.2f}, {bump_y0:.2f}), VDD and VSS alternate")
    print(f"  M8 under bump rows and M9 under bump columns: {pairs} VDD and VSS pairs of "
          f"{FINGER['width']} um within each {BUMP_PAD} um pad")

    top_chains = 10
    print()
    print("Scan")
    print(f"  tile: {tile_flops} flops in 2 chains, longest {math.ceil(tile_flops / 2)}")
    print(f"  top: {top_flops} flops in {top_chains} core-clock chains and one apb_pclk chain, "
          f"about {math.ceil(top_flops / top_chains)} each")
    for level, longest in (("tile", math.ceil(tile_flops / 2)), ("top", math.ceil(top_flops / top_chains))):
        if longest > CHAIN_LIMIT:
            sys.exit(f"floorplan: {level} chains of {longest} flops exceed {CHAIN_LIMIT}")

    plan = {
        "row": ROW, "site": SITE,
        "tile": {"side": round(tile_side, 4), "margin": TILE_MARGIN, "rows": tile_rows,
                 "core": [TILE_MARGIN, TILE_MARGIN, round(TILE_MARGIN + tile_core, 4), round(TILE_MARGIN + tile_core, 4)],
                 "cells": tile_count, "cell_area": round(tile_area, 2), "flops": tile_flops,
                 "utilization": TILE_UTILIZATION, "chains": 2,
                 "m5": TILE_M5, "m6": TILE_M6},
        "die": [0.0, 0.0, round(die_width, 4), round(die_height, 4)],
        "channel": channel, "channel_limit": CHANNEL_LIMIT,
        "spine": [0.0, round(spine_low, 4), round(die_width, 4), round(spine_high, 4)],
        "spine_halo": SPINE_HALO, "spine_rows": spine_rows,
        "spine_buses": bus_signals,
        "top": {"cells": top_count, "cell_area": round(top_area, 2), "flops": top_flops,
                "chains": top_chains, "apb_chains": 1,
                "m5": SPINE_M5, "m6": SPINE_M6, "m7": m7},
        "tiles": tiles,
        "bumps": bumps, "bump_pitch": BUMP_PITCH, "bump_pad": BUMP_PAD,
        "finger": dict(FINGER, offsets=fingers),
        "chain_limit": CHAIN_LIMIT,
        "scan_swap": SCAN_SWAP,
        "layers": {"rename_tile": ["M1", "M6"], "rename": ["M1", "M7"]},
        "clock_entry": [0.0, 0.0],
    }

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "floorplan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)

    tile_die = f"0 0 {tile_side:.3f} {tile_side:.3f}"
    tile_core_box = " ".join(f"{v:.3f}" for v in plan["tile"]["core"])
    top_die = f"0 0 {die_width:.3f} {die_height:.3f}"
    with open(os.path.join(args.out, "floorplan.mk"), "w") as handle:
        handle.write(f"TILE_DIE_AREA = {tile_die}\n")
        handle.write(f"TILE_CORE_AREA = {tile_core_box}\n")
        handle.write(f"TOP_DIE_AREA = {top_die}\n")
        handle.write(f"TOP_CORE_AREA = {top_die}\n")
        handle.write(f"TOP_SPINE_HALO = {SPINE_HALO:.3f}\n")

    with open(os.path.join(args.out, "floorplan.tcl"), "w") as handle:
        def put(name, value):
            handle.write(f"set floorplan({name}) {{{value}}}\n")
        put("row", ROW)
        put("tile_side", f"{tile_side:.3f}")
        put("tile_core", tile_core_box)
        put("die", top_die)
        put("spine", " ".join(f"{v:.3f}" for v in plan["spine"]))
        put("spine_halo", SPINE_HALO)
        put("channel", channel)
        for lane, tile in tiles.items():
            put(f"tile,{lane}", f"{tile['x']:.3f} {tile['y']:.3f} {tile['orient']}")
        put("lanes", " ".join(tiles))
        for key, grid in (("tile_m5", TILE_M5), ("tile_m6", TILE_M6), ("spine_m5", SPINE_M5),
                          ("spine_m6", SPINE_M6), ("m7", m7)):
            put(key, " ".join(str(grid[k]) for k in ("width", "spacing", "pitch", "offset")))
        put("rail_width", RAIL["width"])
        put("bump_pitch", BUMP_PITCH)
        put("bump_origin", f"{bump_x0:.3f} {bump_y0:.3f}")
        put("finger", f"{FINGER['width']} {FINGER['spacing']}")
        put("finger_offsets", " ".join(str(o) for o in fingers))
        put("tap_distance", TAP_DISTANCE)
        for level, (low, high) in plan["layers"].items():
            put(f"max_layer,{level}", high)
        put("top_chains", top_chains)
        put("tile_chains", 2)
        put("scan_swap", " ".join(f"{k} {v}" for k, v in SCAN_SWAP.items()))
    print()
    print(f"wrote {args.out}/floorplan.json, floorplan.mk and floorplan.tcl")


if __name__ == "__main__":
    main()
