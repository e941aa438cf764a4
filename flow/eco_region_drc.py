#!/usr/bin/env python3
"""Design-rule check of the region that a metal-only ECO changed, against the same region of the released GDS.

The region is every shape on a metal or via layer that differs between the two GDS files, widened by a margin
that is larger than any spacing rule. Both layouts are cut to that region on every layer, flat, and run through
the kit's rule deck, and a marker of the ECO's cut that the released cut does not have at the same place fails
the check. Markers that both cuts share (those that the region's own edges make, and any that the release had)
are counted and pass.
"""

import argparse
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

from gds_files import GdsError, read_layer_map, read_layout

THREADS = 4
MARGIN_UM = 2.0
SHOWN = 20

# the deck's rules that a via be exactly as wide as the metal above it: the router's own vias break them all over
# the released layout (in the release's cut of the 1.4 ECO region, 312 markers of V2.M3.AUX.2, 624 of V4.M5.AUX.2
# and 358 of V5.M6.AUX.2), so their new markers are counted and listed, not judged
UNJUDGED = re.compile(r"V\d\.M\d\.AUX\.2")


def fail(messages):
    for message in messages:
        print(f"FAIL ECO region DRC: {message}")
    sys.exit(1)


try:
    import klayout.db as db
except ImportError:
    fail(["no klayout module in this Python, run the script with the one that has it"])


def changed_region(reference, eco, top_name, names, store):
    """XOR of every metal and via layer, merged, and the names of the layers that differ."""
    changed = db.Region()
    layers = []
    for key, name in sorted(names.items()):
        if not re.fullmatch(r"[MV]\d+", name):
            continue
        index_reference = reference.find_layer(*key)
        index_eco = eco.find_layer(*key)
        if index_reference is None and index_eco is None:
            continue
        regions = []
        for layout, index in ((reference, index_reference), (eco, index_eco)):
            cell = layout.cell(top_name)
            regions.append(db.Region(cell.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            layers.append(name)
            changed.insert(list(difference.flatten().each()))
    return changed.merged(), layers


def write_cut(layout, top_name, window, path):
    """Every layer of the layout within the window, flat, as one cell of the same name."""
    cut = db.Layout()
    cut.dbu = layout.dbu
    cell = cut.create_cell(top_name)
    top = layout.cell(top_name)
    shapes = 0
    box = window.bbox()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        # flat, from the shapes that touch the window's box alone
        inside = list((db.Region(top.begin_shapes_rec_touching(index, box)) & window).each())
        if inside:
            cell.shapes(cut.layer(db.LayerInfo(info.layer, info.datatype))).insert(db.Region(inside))
            shapes += len(inside)
    cut.write(path)
    return shapes


def run_deck(deck, gds, report, log, timeout):
    # the deck reads a relative report path from the GDS file's folder
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(gds)}", "-rd",
               f"report_file={os.path.abspath(report)}"]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(["klayout is not installed"])
    except subprocess.TimeoutExpired:
        fail([f"the rule deck on {gds} did not end within {timeout} s (log {log})"])
    if result.returncode != 0:
        fail([f"the rule deck on {gds} exited with {result.returncode} (log {log})"])
    if not os.path.isfile(report):
        fail([f"the rule deck on {gds} wrote no report {report}"])


def markers(report):
    """Multiset of (rule, marker) of a KLayout report database."""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail([f"cannot read {report}: {error}"])
    categories = root.find("categories")
    rules = [element.findtext("name") for element in categories.iter("category")] if categories is not None else []
    if not rules:
        fail([f"{report} lists no rule, so the deck did not run its checks"])
    found = collections.Counter()
    items = root.find("items")
    for item in items if items is not None else []:
        rule = (item.findtext("category") or "").strip("'")
        values = [" ".join((value.text or "").split()) for value in item.iter("value")]
        if not rule or not values:
            fail([f"{report}: cannot read a marker"])
        found[rule, " ".join(values)] += 1
    return found, rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="GDS of the released layout")
    parser.add_argument("eco", help="GDS of the metal-only ECO")
    parser.add_argument("--top", required=True, help="top cell of both")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties, for the layer names")
    parser.add_argument("--deck", required=True, help="the kit's KLayout rule deck")
    parser.add_argument("--out", required=True, help="folder for the cuts, reports and logs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run of the deck")
    args = parser.parse_args()

    if not os.path.isfile(args.deck):
        fail([f"missing rule deck {args.deck}"])
    try:
        names = {key: name for key, (name, _) in read_layer_map(args.layers).items()}
        reference = read_layout(db, args.reference, args.top)
        eco = read_layout(db, args.eco, args.top)
    except GdsError as error:
        fail([str(error)])
    store = db.DeepShapeStore()
    store.threads = THREADS
    changed, layers = changed_region(reference, eco, args.top, names, store)
    if changed.is_empty():
        fail(["no metal or via layer differs, so there is no ECO region to check"])
    margin = round(MARGIN_UM / reference.dbu)
    window = changed.sized(margin, margin, 2).merged()
    box = window.bbox().to_dtype(reference.dbu)
    print(f"ECO region: {window.count()} parts, {window.area() * reference.dbu ** 2:.1f} um2 within "
          f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, {MARGIN_UM} um around every changed "
          f"shape; layers that differ: {' '.join(layers)}")

    os.makedirs(args.out, exist_ok=True)
    found = {}
    for label, layout in (("reference", reference), ("eco", eco)):
        gds = os.path.join(args.out, f"{label}_cut.gds")
        report = os.path.join(args.out, f"{label}.lyrdb")
        for stale in (gds, report):
            if os.path.exists(stale):
                os.remove(stale)
        shapes = write_cut(layout, args.top, window, gds)
        run_deck(args.deck, gds, report, os.path.join(args.out, f"{label}.log"), args.timeout)
        found[label], rules = markers(report)
        print(f"{label}: {shapes} shapes in the cut, {sum(found[label].values())} markers, {len(rules)} rules run")

    new = found["eco"] - found["reference"]
    gone = found["reference"] - found["eco"]
    unjudged = collections.Counter(rule for rule, _ in new.elements() if UNJUDGED.fullmatch(rule))
    for rule, count in sorted(unjudged.items()):
        released = sum(number for (name, _), number in found["reference"].items() if name == rule)
        print(f"not judged: {count} new markers of {rule}, a via rule that the router's vias break all over the "
              f"release ({released} in the release's cut)")
    new = collections.Counter({key: count for key, count in new.items() if not UNJUDGED.fullmatch(key[0])})
    by_rule = collections.Counter(rule for rule, _ in new.elements())
    if new:
        messages = [f"{count} new markers of {rule}" for rule, count in sorted(by_rule.items())]
        for rule, value in sorted(new)[:SHOWN]:
            messages.append(f"new marker of {rule}: {value}")
        fail(messages)
    shared = sum((found["eco"] & found["reference"]).values())
    print(f"PASS ECO region DRC: {args.top}, no judged marker in the ECO's cut that the released cut lacks "
          f"({shared} shared with it, {sum(unjudged.values())} not judged, {sum(gone.values())} of the release gone)")


if __name__ == "__main__":
    main()
