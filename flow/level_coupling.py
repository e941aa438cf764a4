#!/usr/bin/env python3
"""Coupling between the top and each tile that neither level's extraction sees, from the routed DEF of both levels
and the floorplan's tile places."""

import argparse
import json
import re
import sys

SEGMENT = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\w+)(?: TAPER| TAPERRULE \S+| STYLE \d+)* ((?:\( [^)]* \) ?)+)")
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def wires(path, layers):
    """Straight signal wire segments on the layers, as (layer, x0, y0, x1, y1) in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    found = []
    for statement in nets.split(";"):
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        for layer, points in SEGMENT.findall(statement):
            if layer not in layers or "RECT" in points:
                continue
            previous = None
            for x, y in POINT.findall(points):
                if previous is None:
                    current = (float(x), float(y))
                else:
                    current = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    if current != previous:
                        found.append((layer, previous[0] / units, previous[1] / units, current[0] / units, current[1] / units))
                previous = current
    return found


def overlap(a0, a1, b0, b1):
    return max(0.0, min(max(a0, a1), max(b0, b1)) - max(min(a0, a1), min(b0, b1)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--reach", type=float, default=0.2, help="distance within which wires beside each other count, um")
    args = parser.parse_args()

    floorplan = json.load(open(args.floorplan))
    side = floorplan["tile"]["side"]
    tile_wires = wires(args.tile_def, {"M4", "M6"})
    top_wires = wires(args.top_def, {"M4", "M6", "M7"})
    if not tile_wires or not top_wires:
        print("FAIL level coupling: no wires read")
        return 1
    # the tile's own wires along its spine edge (its top edge, y = side, before the tile's orientation)
    edge_wires = [w for w in tile_wires if w[2] == w[4] and side - args.reach - 1.0 <= w[2] <= side]
    total_m7 = total_cross = total_beside = 0.0
    for name, tile in sorted(floorplan["tiles"].items(), key=lambda item: int(item[0])):
        x0, y0, mirrored = tile["x"], tile["y"], tile["orient"] == "MX"

        def place(x, y):
            return x0 + x, (y0 + side - y) if mirrored else (y0 + y)

        m7 = 0.0
        crossings = 0
        m6_tile = [w for w in tile_wires if w[0] == "M6" and w[2] == w[4]]
        for layer, ax, ay, bx, by in top_wires:
            if layer != "M7" or ax != bx or not x0 <= ax <= x0 + side:
                continue
            m7 += overlap(ay, by, y0, y0 + side)
            for _, cx, cy, dx, dy in m6_tile:
                px, py = place(cx, cy)
                qx, _ = place(dx, dy)
                if min(px, qx) <= ax <= max(px, qx) and min(ay, by) <= py <= max(ay, by):
                    crossings += 1
        beside = 0.0
        for layer, cx, cy, dx, dy in edge_wires:
            px, py = place(cx, cy)
            qx, _ = place(dx, dy)
            for top_layer, ax, ay, bx, by in top_wires:
                if top_layer != layer or ay != by or abs(ay - py) > args.reach:
                    continue
                beside += overlap(ax, bx, px, qx)
        total_m7 += m7
        total_cross += crossings
        total_beside += beside
        print(f"level coupling: tile {name}: top M7 over the tile {m7:.1f} um, {crossings} crossings with its M6 signal wires; "
              f"top M4/M6 beside its spine-edge wires within {args.reach} um: {beside:.1f} um")
    print(f"level coupling: all tiles: top M7 over tiles {total_m7:.1f} um, {int(total_cross)} crossings with tile M6 "
          f"signal wires, top M4/M6 beside tile edge wires {total_beside:.1f} um; {len(edge_wires)} tile wires lie within "
          f"{args.reach + 1.0:.1f} um of the spine edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
