#!/usr/bin/env python3
"""Draws the static drop of one rail from the sign-off's voltage.csv as a small binned map."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tempfile

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# ten steps of viridis from no drop to the worst drop
RAMP = ["440154", "482878", "3e4989", "31688e", "26828e", "1f9e89", "35b779", "6ece58", "b5de2b", "fde725"]
# the mid grey only takes the smoothed edges of the text
WHITE, BLACK, EMPTY, MARK, BLOCK, GREY = range(len(RAMP), len(RAMP) + 6)
PALETTE = [bytes.fromhex(colour) for colour in RAMP] + [
    bytes.fromhex(colour) for colour in ("ffffff", "000000", "d9d9d9", "e41a1c", "404040", "808080")
]

MARGIN = 10
MAP_WIDTH = 380
BAR_HEIGHT = 10
FONT = "DejaVu-Sans-Condensed"
POINT_SIZE = 11
LINE_HEIGHT = 15


def fail(message):
    sys.exit(f"FAIL ir map: {message}")


def read_voltages(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)} in the header")
        index = {name: header.index(name) for name in COLUMNS}

        points = []
        for row in reader:
            if not row:
                continue
            try:
                points.append((
                    row[index["Instance"]],
                    float(row[index["X location"]]),
                    float(row[index["Y location"]]),
                    float(row[index["Voltage"]]),
                ))
            except (IndexError, ValueError):
                fail(f"{path}:{reader.line_num}: cannot read the row {','.join(row)}")
    if not points:
        fail(f"{path}: no rows below the header")
    return points


def def_statements(path, section=None):
    """Statements of a DEF file ended by ';', from one section only if one is named."""
    inside = section is None
    buffer = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is not None:
                if words[0] == section:
                    inside = True
                    continue
                if words[:2] == ["END", section]:
                    return
            if not inside:
                continue
            buffer.extend(words)
            if buffer[-1] == ";" or line.rstrip().endswith(";"):
                yield buffer
                buffer = []


def read_outline(path):
    """Design name and die box of a DEF, in microns."""
    design, units, box = None, 1000.0, None
    for words in def_statements(path):
        if words[0] == "DESIGN":
            design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / units for word in words if word.lstrip("-").replace(".", "", 1).isdigit()]
            xs, ys = numbers[0::2], numbers[1::2]
            box = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            break
    if box is None:
        fail(f"{path}: no DIEAREA")
    return design, units, box


def read_blocks(path, units, macro, size):
    """Boxes of every instance of macro in a DEF, in microns."""
    width, height = size
    boxes = []
    for words in def_statements(path, "COMPONENTS"):
        if len(words) < 3 or words[0] != "-" or words[2] != macro:
            continue
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                x = float(words[position + 2]) / units
                y = float(words[position + 3]) / units
                turned = words[position + 5] in ("E", "W", "FE", "FW")
                across, up = (height, width) if turned else (width, height)
                boxes.append((x, y, x + across, y + up))
                break
    return boxes


def bin_drops(points, box, bin_size):
    """Worst drop of each bin, None where a bin holds no point."""
    columns = math.ceil((box[2] - box[0]) / bin_size - 1e-9)
    rows = math.ceil((box[3] - box[1]) / bin_size - 1e-9)
    bins = [[None] * columns for _ in range(rows)]
    for _, x, y, drop in points:
        column = min(max(int((x - box[0]) / bin_size), 0), columns - 1)
        row = min(max(int((y - box[1]) / bin_size), 0), rows - 1)
        if bins[row][column] is None or drop > bins[row][column]:
            bins[row][column] = drop
    return bins


def draw(bins, box, bin_size, worst, worst_at, blocks):
    """Palette indices of the map and the colour bar, and the rows left free below for the text."""
    scale = MAP_WIDTH / (box[2] - box[0])
    map_height = round((box[3] - box[1]) * scale)
    bar_top = MARGIN + map_height + 10
    text_top = bar_top + BAR_HEIGHT + 4
    width = MAP_WIDTH + 2 * MARGIN
    height = text_top + 3 * LINE_HEIGHT + MARGIN
    pixels = bytearray([WHITE]) * (width * height)

    def put(x, y, colour):
        if 0 <= x < width and 0 <= y < height:
            pixels[y * width + x] = colour

    def place(x_um, y_um):
        return MARGIN + round((x_um - box[0]) * scale), MARGIN + map_height - round((y_um - box[1]) * scale)

    def level(drop):
        if worst <= 0:
            return 0
        return min(len(RAMP) - 1, max(0, int(drop / worst * len(RAMP))))

    # binned drop
    rows, columns = len(bins), len(bins[0])
    for py in range(map_height):
        row = min(int(((map_height - py - 0.5) / scale) / bin_size), rows - 1)
        for px in range(MAP_WIDTH):
            column = min(int(((px + 0.5) / scale) / bin_size), columns - 1)
            drop = bins[row][column]
            pixels[(MARGIN + py) * width + MARGIN + px] = EMPTY if drop is None else level(drop)

    # block and level outlines
    def rectangle(left, bottom, right, top, colour):
        x0, y1 = place(left, bottom)
        x1, y0 = place(right, top)
        x1, y1 = x1 - 1, y1 - 1
        for x in range(x0, x1 + 1):
            put(x, y0, colour)
            put(x, y1, colour)
        for y in range(y0, y1 + 1):
            put(x0, y, colour)
            put(x1, y, colour)

    for block in blocks:
        rectangle(*block, BLOCK)
    x0, y1 = place(box[0], box[1])
    x1, y0 = place(box[2], box[3])
    for x in range(x0 - 1, x1 + 1):
        put(x, y0 - 1, BLACK)
        put(x, y1, BLACK)
    for y in range(y0 - 1, y1 + 1):
        put(x0 - 1, y, BLACK)
        put(x1, y, BLACK)

    # worst point, a red ring with a black edge so that it shows on the lightest step
    centre_x, centre_y = place(*worst_at)
    for dy in range(-9, 10):
        for dx in range(-9, 10):
            radius = math.hypot(dx, dy)
            if 5.5 <= radius <= 7.5:
                put(centre_x + dx, centre_y + dy, MARK)
            elif 4.5 <= radius < 5.5 or 7.5 < radius <= 8.5:
                put(centre_x + dx, centre_y + dy, BLACK)

    # colour bar
    for px in range(MAP_WIDTH):
        colour = min(len(RAMP) - 1, px * len(RAMP) // MAP_WIDTH)
        for py in range(BAR_HEIGHT):
            put(MARGIN + px, bar_top + py, colour)
    for x in range(MARGIN - 1, MARGIN + MAP_WIDTH + 1):
        put(x, bar_top - 1, BLACK)
        put(x, bar_top + BAR_HEIGHT, BLACK)
    for y in range(bar_top - 1, bar_top + BAR_HEIGHT + 1):
        put(MARGIN - 1, y, BLACK)
        put(MARGIN + MAP_WIDTH, y, BLACK)

    return width, height, pixels, text_top


def write_ppm(path, width, height, pixels, palette):
    with open(path, "wb") as handle:
        handle.write(b"P6\n%d %d\n255\n" % (width, height))
        handle.write(b"".join(palette[index] for index in pixels))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltage", help="voltage.csv of one rail from the sign-off's ir check")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--def", dest="layout", help="DEF of the level, for its name and outline")
    parser.add_argument("--block-def", help="DEF of a block placed in the level, whose instances are outlined")
    parser.add_argument("--level", help="level name, if not taken from the DEF")
    parser.add_argument("--rail", help="rail name, if not taken from the file name")
    parser.add_argument("--ground", nargs="+", default=["VSS"], help="rails that are ground")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--convert", default="convert", help="ImageMagick command")
    args = parser.parse_args()

    rail = args.rail or os.path.basename(args.voltage).split(".")[0]
    ground = rail in args.ground
    points = [
        (instance, x, y, voltage if ground else args.supply - voltage)
        for instance, x, y, voltage in read_voltages(args.voltage)
    ]

    if args.layout:
        design, units, box = read_outline(args.layout)
    else:
        design, units = None, 1000.0
        box = (0.0, 0.0, max(x for _, x, _, _ in points), max(y for _, _, y, _ in points))
    level = args.level or design
    if not level:
        fail("no level name, give --level or --def")

    blocks = []
    if args.block_def:
        macro, _, block_box = read_outline(args.block_def)
        size = (block_box[2] - block_box[0], block_box[3] - block_box[1])
        if not args.layout:
            fail("--block-def needs --def")
        blocks = read_blocks(args.layout, units, macro, size)

    worst_instance, worst_x, worst_y, worst = max(points, key=lambda point: point[3])
    percent = worst / args.supply * 100
    bins = bin_drops(points, box, args.bin)
    width, height, pixels, text_top = draw(bins, box, args.bin, worst, (worst_x, worst_y), blocks)

    # text is set by ImageMagick and the result is remapped to the fixed palette, which keeps it at 16 colours
    scale_line = text_top
    caption_line = text_top + LINE_HEIGHT
    instance_line = caption_line + LINE_HEIGHT
    # the name without its DEF escapes
    instance = re.sub(r"\\(.)", r"\1", worst_instance)
    texts = {
        "low": "0 mV",
        "middle": f"worst in {args.bin:g} um bins, grey without cells",
        "high": f"{worst * 1000:.2f} mV",
        "caption": f"{level} {rail}: worst {worst * 1000:.2f} mV ({percent:.3f} %) at ({worst_x:g}, {worst_y:g}) um",
        "instance": f"instance {instance}",
    }

    # ImageMagick reads percent signs and backslashes in text as escapes
    texts = {key: text.replace("\\", "\\\\").replace("%", "%%") for key, text in texts.items()}
    with tempfile.TemporaryDirectory() as scratch:
        picture = os.path.join(scratch, "map.ppm")
        palette = os.path.join(scratch, "palette.ppm")
        write_ppm(picture, width, height, pixels, PALETTE)
        write_ppm(palette, len(PALETTE), 1, bytes(range(len(PALETTE))), PALETTE)
        command = [
            args.convert, picture, "-font", FONT, "-pointsize", str(POINT_SIZE), "-fill", "black",
            "-gravity", "NorthWest", "-annotate", f"+{MARGIN}+{scale_line}", texts["low"],
            "-gravity", "North", "-annotate", f"+0+{scale_line}", texts["middle"],
            "-gravity", "NorthEast", "-annotate", f"+{MARGIN}+{scale_line}", texts["high"],
            "-gravity", "NorthWest", "-annotate", f"+{MARGIN}+{caption_line}", texts["caption"],
            "-annotate", f"+{MARGIN}+{instance_line}", texts["instance"],
            "+dither", "-remap", palette, "-strip", "-define", "png:exclude-chunks=date,time",
            f"PNG8:{args.out}",
        ]
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{args.convert} failed: {result.stderr.strip()}")

    print(f"{level} {rail}: worst {worst * 1000:.3f} mV ({percent:.5f} %) at {worst_instance} "
          f"({worst_x:g}, {worst_y:g}), {len(points)} points, {args.out} {os.path.getsize(args.out)} bytes")


if __name__ == "__main__":
    main()
