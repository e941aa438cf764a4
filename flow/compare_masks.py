#!/usr/bin/env python3
"""Masks that differ between a reference GDS and a metal-only ECO of it, layer by layer."""

import argparse
import collections
import os
import re
import sys

from gds_files import GdsError, read_layer_map, read_layout

THREADS = 4
FIRST_POWER_METAL = 8
FIRST_POWER_VIA = 7
SHOWN = 10


def fail(messages):
    for message in messages:
        print(f"FAIL mask comparison: {message}")
    sys.exit(1)


try:
    import klayout.db as db
except ImportError:
    fail(["no klayout module in this Python, run the script with the one that has it"])


def mask_kind(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    if not match:
        return "base"
    if match.group(1) == "M":
        return "power" if int(match.group(2)) >= FIRST_POWER_METAL else "metal"
    return "power" if int(match.group(2)) >= FIRST_POWER_VIA else "via"


def layer_keys(layout):
    return {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def instance_name(layout, prop_id):
    for key, value in layout.properties(prop_id) if prop_id else []:
        if key == 1:
            return str(value)
    return None


def place(layout, array):
    trans = array.trans
    return f"({trans.disp.x * layout.dbu:.3f}, {trans.disp.y * layout.dbu:.3f}) {str(trans).split()[0]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="GDS of the released layout")
    parser.add_argument("eco", help="GDS of the metal-only ECO")
    parser.add_argument("--top", required=True, help="top cell of both")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties, for the layer names")
    parser.add_argument("--out", help="write the list of changed masks here as well")
    args = parser.parse_args()

    try:
        names = read_layer_map(args.layers)
        reference = read_layout(db, args.reference, args.top)
        eco = read_layout(db, args.eco, args.top)
    except GdsError as error:
        fail([str(error)])
    if abs(reference.dbu - eco.dbu) > 1e-12:
        fail([f"database units differ: {reference.dbu} um in the reference, {eco.dbu} um in the ECO"])

    # both layouts carry every layer of either, so that a layer of one side alone is compared as empty
    for layout, other in ((reference, eco), (eco, reference)):
        for index in list(other.layer_indexes()):
            info = other.get_info(index)
            if layout.find_layer(info.layer, info.datatype) is None:
                layout.insert_layer(db.LayerInfo(info.layer, info.datatype))
    keys = {id(layout): layer_keys(layout) for layout in (reference, eco)}

    def describe(key):
        return names.get(key, (f"{key[0]}/{key[1]}", "unnamed"))

    # a via cell holds metal and via shapes alone and is wiring of the cell that places it
    def via_cells(layout):
        vias = set()
        for cell in layout.each_cell():
            used = [keys[id(layout)][index] for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
            if cell.child_cells() == 0 and used and all(mask_kind(describe(key)[0]) != "base" for key in used):
                vias.add(cell.name)
        return vias

    vias = via_cells(reference) | via_cells(eco)

    counts_cache = {}

    def shape_counts(layout, cell_index):
        if (id(layout), cell_index) not in counts_cache:
            cell = layout.cell(cell_index)
            counts = collections.Counter()
            for index in layout.layer_indexes():
                counts[keys[id(layout)][index]] += cell.shapes(index).size()
            for instance in cell.each_inst():
                for key, count in shape_counts(layout, instance.cell_index).items():
                    counts[key] += count * instance.cell_inst.size()
            counts_cache[id(layout), cell_index] = counts
        return counts_cache[id(layout), cell_index]

    # structural comparison, cell by cell and layer by layer
    changed = collections.defaultdict(lambda: [0, 0])
    cells_only = {"reference": [], "ECO": []}
    cell_differences = collections.Counter()
    instances_only = {"reference": [], "ECO": []}
    state = {"cell": None, "layer": None}
    side_of = {"a": ("reference", reference, 0), "b": ("ECO", eco, 1)}

    def begin_cell(cell_a, cell_b):
        state["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        state["layer"] = (info.layer, info.datatype)

    def shape_only(side):
        def record(shape, prop_id):
            changed[state["layer"]][side_of[side][2]] += 1
            if state["cell"] != args.top:
                cell_differences[state["cell"]] += 1
        return record

    def instance_only(side):
        def record(array, prop_id):
            label, layout, column = side_of[side]
            cell = layout.cell(array.cell_index)
            for key, count in shape_counts(layout, array.cell_index).items():
                if count:
                    changed[key][column] += count * array.size()
            if state["cell"] != args.top:
                cell_differences[state["cell"]] += 1
            elif cell.name not in vias:
                instances_only[label].append((instance_name(layout, prop_id), cell.name, place(layout, array)))
        return record

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    diff.on_cell_in_a_only = lambda cell: cells_only["reference"].append(cell.name)
    diff.on_cell_in_b_only = lambda cell: cells_only["ECO"].append(cell.name)
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        setattr(diff, f"on_{kind}_in_a_only", shape_only("a"))
        setattr(diff, f"on_{kind}_in_b_only", shape_only("b"))
    diff.on_instance_in_a_only = instance_only("a")
    diff.on_instance_in_b_only = instance_only("b")
    same = diff.compare(reference, eco, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames)
    if not same and not (changed or cells_only["reference"] or cells_only["ECO"] or cell_differences):
        fail([f"{args.reference} and {args.eco} differ in a way that this comparison does not list"])

    # area of each changed layer over the whole hierarchy, in deep mode
    store = db.DeepShapeStore()
    store.threads = THREADS
    top_reference = reference.cell(args.top)
    top_eco = eco.cell(args.top)
    areas = {}
    for key in changed:
        region_reference = db.Region(top_reference.begin_shapes_rec(reference.find_layer(*key)), store)
        region_eco = db.Region(top_eco.begin_shapes_rec(eco.find_layer(*key)), store)
        areas[key] = (region_reference ^ region_eco).area() * reference.dbu ** 2

    reference_path, eco_path = (path if os.path.relpath(path).startswith("..") else os.path.relpath(path)
                                for path in (args.reference, args.eco))
    lines = [f"# generated by flow/compare_masks.py from {reference_path} and {eco_path}",
             f"{'mask':<8} {'layer':<8} {'purpose':<10} {'reference only':>14} {'ECO only':>9} {'XOR area um2':>14}"]
    for key in sorted(changed, key=lambda key: (describe(key), key)):
        name, purpose = describe(key)
        lines.append(f"{name:<8} {f'{key[0]}/{key[1]}':<8} {purpose:<10} "
                     f"{changed[key][0]:>14} {changed[key][1]:>9} {areas[key]:>14.6f}")
    if not changed:
        lines.append("no mask differs")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # verdict
    failures = []
    for key in sorted(changed):
        name, purpose = describe(key)
        kind = mask_kind(name)
        if kind == "base":
            failures.append(f"{name} ({key[0]}/{key[1]} {purpose}) differs, and only metal and via layers may change")
        elif kind == "power":
            failures.append(f"{name} ({key[0]}/{key[1]} {purpose}) differs, and M{FIRST_POWER_METAL} and up with "
                            f"V{FIRST_POWER_VIA} and up carry power alone")
    for label in ("reference", "ECO"):
        for name in sorted(set(cells_only[label]) - vias):
            failures.append(f"cell {name} is only in the {label}")
    for name, count in sorted(cell_differences.items()):
        failures.append(f"cell {name} differs in {count} shapes or instances")
    named = {label: {entry[0]: entry for entry in instances_only[label] if entry[0]} for label in instances_only}
    moved = sorted(set(named["reference"]) & set(named["ECO"]))
    for instance in moved[:SHOWN]:
        _, cell, before = named["reference"][instance]
        _, cell_eco, after = named["ECO"][instance]
        failures.append(f"{args.top}: instance {instance} is {cell_eco} at {after}, {cell} at {before} in the reference")
    for label in ("reference", "ECO"):
        alone = [entry for entry in instances_only[label] if entry[0] not in moved]
        for instance, cell, where in alone[:SHOWN]:
            failures.append(f"{args.top}: instance {instance or 'without a name'} ({cell}) at {where} "
                            f"is only in the {label}")
    total = len(instances_only["reference"]) + len(instances_only["ECO"]) - len(moved)
    if total > SHOWN:
        failures.append(f"{args.top}: {total} instances differ in all, the first {SHOWN} of each kind shown")
    if failures:
        fail(failures)
    # a layer whose shapes differ but whose merged geometry is the same (a via's enclosure inside a pin) needs no new mask
    masks = sorted({describe(key)[0] for key in changed if areas[key] > 0})
    equal = sorted({describe(key)[0] for key in changed if areas[key] == 0})
    if equal:
        print(f"shapes differ but the geometry is equal, so the mask stands: {' '.join(equal)}")
    print(f"PASS mask comparison: {args.top}, {len(masks)} {'mask changes' if len(masks) == 1 else 'masks change'}, "
          f"all metal or via below M{FIRST_POWER_METAL} and V{FIRST_POWER_VIA}{': ' + ' '.join(masks) if masks else ''}")


if __name__ == "__main__":
    main()
