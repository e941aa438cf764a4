#!/usr/bin/env python3
"""Puts the wiring of the changed nets, routed in a session of their own, into the connected design's DEF."""

import argparse
import re
import sys

SECTION = r"^{0} (\d+) ;\n(.*?)^END {0}\n"


def fail(message):
    sys.exit(f"FAIL splice: {message}")


def section(text, name, path):
    match = re.search(SECTION.format(name), text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return match


def statements(body, path):
    """Name and text of each statement of a DEF section."""
    found = {}
    order = []
    current = None
    for line in body.splitlines(keepends=True):
        start = re.match(r"^\s*- (\S+)", line)
        if current is None:
            if not start:
                fail(f"{path}: line outside a statement: {line.strip()[:80]}")
            current = [start.group(1), line]
        else:
            current[1] += line
        if line.rstrip().endswith(";"):
            name, text = current
            if name in found:
                fail(f"{path}: {name} stands twice")
            found[name] = text
            order.append(name)
            current = None
    if current is not None:
        fail(f"{path}: the statement of {current[0]} has no end")
    return found, order


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connected", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    connected = open(args.connected).read()
    routed = open(args.routed).read()
    changed = [line.strip() for line in open(args.nets) if line.strip()]
    if not changed:
        fail(f"{args.nets} names no net")

    # the router uses the library's vias alone
    via_sections = [section(text, "VIAS", path).group(0) for text, path in ((connected, args.connected), (routed, args.routed))]
    if via_sections[0] != via_sections[1]:
        fail("the routed design has vias that the connected one lacks")

    nets_match = section(connected, "NETS", args.connected)
    nets, order = statements(nets_match.group(2), args.connected)
    if len(nets) != int(nets_match.group(1)):
        fail(f"{args.connected}: {nets_match.group(1)} nets declared, {len(nets)} read")
    routed_match = section(routed, "NETS", args.routed)
    routed_nets, _ = statements(routed_match.group(2), args.routed)

    for name in changed:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in nets else escaped
        if key not in nets or key not in routed_nets:
            fail(f"changed net {name} is missing from a design")
        if "+ ROUTED" in nets[key]:
            fail(f"changed net {name} still has wires in the connected design")
        if "+ ROUTED" not in routed_nets[key]:
            fail(f"changed net {name} has no wires in the routed design")
        if connections(nets[key]) != connections(routed_nets[key]):
            fail(f"changed net {name} connects other pins in the routed design")
        nets[key] = routed_nets[key]

    body = "".join(nets[name] for name in order)
    out = connected[:nets_match.start(2)] + body + connected[nets_match.end(2):]
    with open(args.out, "w") as stream:
        stream.write(out)
    print(f"splice: wiring of {len(changed)} nets put into {args.out}")


if __name__ == "__main__":
    main()
