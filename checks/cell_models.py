#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")


def used_cells(paths):
    """Cell names instantiated in the netlists, with whether any instance connects a pin."""
    used = {}
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in pattern.finditer(text):
            used[match.group(1)] = used.get(match.group(1), False) or bool(match.group(3).strip())
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT behavioural models")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="*")
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        print(f"FAIL cell models: no models under {args.kit}")
        sys.exit(1)

    # flops get 10 ps on their output, so that in a zero-delay netlist no capture depends on the
    # order in which the simulator takes clock leaves that are buffered to different depths
    modelled = set()
    parts = []
    for path in sources:
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #0.01 (\2, \3);", text, flags=re.M)
        for flavour in FLAVOURS:
            parts.append(f"// {os.path.basename(path)}, flavour {flavour}\n")
            parts.append(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))
            modelled.update(name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                            for name in re.findall(r"^module (\w+)", text, re.M))

    # physical cells without pins, such as taps
    missing = []
    for name, connected in sorted(used_cells(args.netlists).items()):
        if name in modelled:
            continue
        if connected:
            missing.append(name)
            continue
        parts.append(f"module {name};\nendmodule\n")
    if missing:
        print(f"FAIL cell models: no model for {', '.join(missing)}")
        sys.exit(1)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("".join(parts))
    print(f"cell models: {len(modelled)} cells from {len(sources)} files in {args.out}")


if __name__ == "__main__":
    main()
