#!/usr/bin/env python3
"""Draw the ECO's wires, the spare gates that it uses and the cells that it joins on a picture of its region."""
import argparse
import re
import subprocess
import sys

LAYER_COLOURS = {"M1": "#808080", "M2": "#00a0ff", "M3": "#00d000", "M4": "#ff8000", "M5": "#ff00ff", "M6": "#ffff00",
                 "M7": "#00ffff"}


def fail(message):
    print(f"FAIL ECO marks: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return [line.strip() for line in open(path) if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def net_statement(text, name):
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        fail("the DEF has no NETS section")
    escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
    match = re.search(rf"^\s*- (?:{re.escape(name)}|{escaped}) (.*?);\s*$", nets.group(1), re.M | re.S)
    if not match:
        fail(f"no net {name} in the DEF")
    return match.group(1)


def segments(statement):
    """Wire segments of a routed net as (layer, x0, y0, x1, y1) in database units."""
    routed = statement.split("+ ROUTED", 1)
    if len(routed) != 2:
        fail("a changed net has no wires")
    found = []
    for path in re.split(r"\bNEW\b", routed[1]):
        tokens = path.split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        for start, end in zip(points, points[1:]):
            found.append((layer, *start, *end))
    return found


def cell_boxes(text, names, units):
    boxes = {}
    for name in names:
        escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
        match = re.search(rf"^\s*- (?:{re.escape(name)}|{escaped}) (\S+) .*?\( (-?\d+) (-?\d+) \)", text, re.M)
        if not match:
            fail(f"no placed cell {name} in the DEF")
        boxes[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture", help="PNG of exactly the area")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--spares", required=True, help="used spares, instance first on each line")
    parser.add_argument("--cells", nargs="*", default=[], help="other cells to mark")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = args.area
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True)
    if size.returncode != 0:
        fail(f"cannot read {args.picture}: {size.stderr.strip()}")
    width, height = (int(value) for value in size.stdout.split())
    column = lambda x: round((x - x0) / (x1 - x0) * width)
    row = lambda y: round((y1 - y) / (y1 - y0) * height)

    draws = []
    count = 0
    for name in read_lines(args.nets):
        if name.endswith("_tie_lo"):
            continue
        for layer, ax, ay, bx, by in segments(net_statement(text, name)):
            colour = LAYER_COLOURS.get(layer, "white")
            draws += ["-stroke", colour, "-draw",
                      f"line {column(ax / units)},{row(ay / units)} {column(bx / units)},{row(by / units)}"]
            count += 1
    spares = [line.split(",")[0] for line in read_lines(args.spares)]
    for colour, names in (("red", spares), ("#4080ff", args.cells)):
        for name, (x, y) in cell_boxes(text, names, units).items():
            draws += ["-stroke", colour, "-draw", f"rectangle {column(x - 0.6)},{row(y + 0.9)} {column(x + 1.2)},{row(y - 0.6)}"]
    command = ["convert", args.picture, "-fill", "none", "-strokewidth", "3", *draws, args.out]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"convert failed: {result.stderr.strip()}")
    print(f"{count} wire segments, {len(spares)} spares and {len(args.cells)} cells marked on {args.out}")


if __name__ == "__main__":
    main()
