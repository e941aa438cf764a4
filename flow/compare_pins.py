#!/usr/bin/env python3
"""Pins of a level against a reference build, from the abstract LEF of the tile or the routed DEF of the top."""

import argparse
import collections
import decimal
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"


class Unparsed(Exception):
    pass


def number(text):
    return format(decimal.Decimal(text).normalize(), "f")


def read_text(path):
    if not os.path.isfile(path):
        raise Unparsed(f"missing {path}")
    with open(path) as stream:
        return stream.read()


# abstract LEF

LEF_LINES = [
    ("direction", re.compile(r"DIRECTION (\w+) ;$")),
    ("use", re.compile(r"USE (\w+) ;$")),
    ("shape", re.compile(r"SHAPE (\w+) ;$")),
    ("port", re.compile(r"PORT$")),
    ("end", re.compile(r"END$")),
    ("layer", re.compile(r"LAYER (\S+) ;$")),
    ("rect", re.compile(r"RECT (?:MASK (\d+) )?(%s) (%s) (%s) (%s) ;$" % ((NUMBER,) * 4))),
]


def read_lef(path):
    text = read_text(path)
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        raise Unparsed(f"{path}: {len(macros)} macros, one expected")
    body = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    size = re.search(r"^\s*SIZE (%s) BY (%s) ;" % (NUMBER, NUMBER), body.group(2) if body else "", re.M)
    if not body or not size:
        raise Unparsed(f"{path}: no SIZE in macro {macros[0]}")

    pins = {}
    blocks = list(re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(2), re.M | re.S))
    declared = len(re.findall(r"^\s*PIN \S+", body.group(2), re.M))
    if declared != len(blocks):
        raise Unparsed(f"{path}: {declared} PIN statements, {len(blocks)} read to their END")
    for block in blocks:
        pin = {"direction": None, "use": None, "shape": None, "ports": []}
        layer = None
        for line in block.group(2).strip().splitlines():
            line = " ".join(line.split())
            kind, match = next(((kind, pattern.match(line)) for kind, pattern in LEF_LINES if pattern.match(line)),
                               (None, None))
            if kind in ("direction", "use", "shape"):
                pin[kind] = match.group(1)
            elif kind == "port":
                pin["ports"].append({"shapes": [], "location": None})
                layer = None
            elif kind == "layer" and pin["ports"]:
                layer = match.group(1)
            elif kind == "rect" and layer:
                mask = f" MASK {match.group(1)}" if match.group(1) else ""
                pin["ports"][-1]["shapes"].append(f"{layer}{mask} RECT " + " ".join(number(v) for v in match.groups()[1:]))
            elif kind != "end":
                raise Unparsed(f"{path}: pin {block.group(1)}: cannot read '{line}'")
        if block.group(1) in pins:
            raise Unparsed(f"{path}: pin {block.group(1)} twice")
        pins[block.group(1)] = pin
    return f"SIZE {number(size.group(1))} BY {number(size.group(2))}", pins


# routed DEF

def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise Unparsed(f"{path}: no UNITS, DIEAREA or PINS section")

    pins = {}
    statements = [s for s in section.group(2).split(";") if s.strip()]
    for statement in statements:
        clauses = [" ".join(c.split()) for c in re.split(r"\s\+\s", " " + statement.strip() + " ")]
        head = clauses[0].split()
        if len(head) != 2 or head[0] != "-":
            raise Unparsed(f"{path}: cannot read the pin statement '{clauses[0][:80]}'")
        name = head[1]
        pin = {"net": None, "special": "no", "direction": None, "use": None, "ports": []}
        port = None
        for clause in clauses[1:]:
            words = clause.split()
            if words[0] in ("NET", "DIRECTION", "USE") and len(words) == 2:
                pin[words[0].lower()] = words[1]
                continue
            if clause == "SPECIAL":
                pin["special"] = "yes"
                continue

            # a pin written without PORT has exactly one port
            if clause == "PORT" or port is None:
                port = {"shapes": [], "location": None}
                pin["ports"].append(port)
            if clause == "PORT":
                continue
            if re.fullmatch(r"LAYER \S+ (MASK \d+ )?\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)", clause):
                port["shapes"].append(clause)
            elif re.fullmatch(r"(PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) (N|S|E|W|FN|FS|FE|FW)", clause) and not port["location"]:
                port["location"] = clause
            else:
                raise Unparsed(f"{path}: pin {name}: cannot read '+ {clause[:80]}'")
        if name in pins:
            raise Unparsed(f"{path}: pin {name} twice")
        pins[name] = pin

    declared = int(section.group(1))
    if declared != len(pins):
        raise Unparsed(f"{path}: {declared} pins declared, {len(pins)} read")
    return f"UNITS {units.group(1)} DIEAREA {die.group(1).strip()}", pins


# comparison

def port_order(port):
    return port["location"] or "", sorted(port["shapes"])


def compare(reference, current):
    differences = []
    for name in sorted(set(reference) - set(current)):
        differences.append(f"pin {name} only in the reference")
    for name in sorted(set(current) - set(reference)):
        differences.append(f"pin {name} only in this build")

    for name in sorted(set(reference) & set(current)):
        before, after = reference[name], current[name]
        for key in before:
            if key != "ports" and before[key] != after[key]:
                differences.append(f"pin {name}: {key} {before[key]} in the reference, {after[key]} here")
        if len(before["ports"]) != len(after["ports"]):
            differences.append(f"pin {name}: {len(before['ports'])} ports in the reference, {len(after['ports'])} here")
            continue
        old_ports = sorted(before["ports"], key=port_order)
        new_ports = sorted(after["ports"], key=port_order)
        for index, (old, new) in enumerate(zip(old_ports, new_ports)):
            if old["location"] != new["location"]:
                differences.append(f"pin {name}: port {index + 1} at {old['location']} in the reference, "
                                   f"{new['location']} here")
            old_shapes, new_shapes = collections.Counter(old["shapes"]), collections.Counter(new["shapes"])
            for shape in sorted(old_shapes - new_shapes):
                differences.append(f"pin {name}: port {index + 1} {shape} only in the reference")
            for shape in sorted(new_shapes - old_shapes):
                differences.append(f"pin {name}: port {index + 1} {shape} only in this build")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="abstract LEF or routed DEF of the reference build")
    parser.add_argument("current", help="the same view of this build")
    args = parser.parse_args()

    kinds = {os.path.splitext(path)[1].lower() for path in (args.reference, args.current)}
    if len(kinds) != 1 or kinds - {".lef", ".def"}:
        print(f"FAIL pin comparison: {args.reference} and {args.current} must both be LEF or both DEF")
        sys.exit(1)
    reader = read_lef if kinds == {".lef"} else read_def
    try:
        reference_outline, reference = reader(args.reference)
        current_outline, current = reader(args.current)
    except Unparsed as error:
        print(f"FAIL pin comparison: {error}")
        sys.exit(1)
    if not reference or not current:
        print(f"FAIL pin comparison: no pins in {args.reference if not reference else args.current}")
        sys.exit(1)

    differences = []
    if reference_outline != current_outline:
        differences.append(f"outline {reference_outline} in the reference, {current_outline} here")
    differences += compare(reference, current)
    compared = len(set(reference) & set(current))
    print(f"{args.current} against {args.reference}")
    print(f"{compared} pins compared ({len(reference)} in the reference, {len(current)} here), outline {current_outline}")
    for line in differences:
        print(f"  {line}")
    if differences:
        plural = "" if len(differences) == 1 else "s"
        print(f"FAIL pin comparison: {len(differences)} difference{plural} in {os.path.basename(args.current)}")
        sys.exit(1)
    print(f"PASS pin comparison: {compared} pins and the outline of {os.path.basename(args.current)} as in the reference")


if __name__ == "__main__":
    main()
