#!/usr/bin/env python3
"""Draw a box around each spare-cell cluster on a picture of the whole die."""
import argparse
import re
import subprocess
import sys


def fail(message):
    print(f"FAIL spare marks: {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    clusters = {}
    for name, x, y in re.findall(r"^\s*- (spare_(?:r\d+c\d+)_\S*) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                 text, re.M):
        cluster = name.split("_")[1]
        clusters.setdefault(cluster, []).append((int(x) / scale, int(y) / scale))
    if not clusters:
        fail(f"{path} holds no placed spare cell")
    return die, clusters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture", help="PNG of exactly the die area")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=1.5, help="um around each cluster's cells")
    parser.add_argument("--convert", default="convert", help="ImageMagick command")
    args = parser.parse_args()

    (x0, y0, x1, y1), clusters = read_def(args.def_path)
    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True)
    if size.returncode != 0:
        fail(f"cannot read {args.picture}: {size.stderr.strip()}")
    width, height = (int(value) for value in size.stdout.split())

    draws = []
    for cluster, points in sorted(clusters.items()):
        left = min(x for x, _ in points) - args.margin
        right = max(x for x, _ in points) + args.margin + 1.0
        bottom = min(y for _, y in points) - args.margin
        top = max(y for _, y in points) + args.margin + 0.27
        column = lambda x: round((x - x0) / (x1 - x0) * width)
        row = lambda y: round((y1 - y) / (y1 - y0) * height)
        draws += ["-draw", f"rectangle {column(left)},{row(top)} {column(right)},{row(bottom)}"]
    command = [args.convert, args.picture, "-fill", "none", "-stroke", "red", "-strokewidth", "3", *draws, args.out]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{args.convert} failed: {result.stderr.strip()}")
    print(f"{len(clusters)} clusters marked on {args.out}")


if __name__ == "__main__":
    main()
