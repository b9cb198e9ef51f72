import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# METAL-ONLY SET
ROUTING_MASKS = ("mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4")
ROUTING_PURPOSES = ("drawing", "pin", "label")
METAL_STACK = ROUTING_MASKS + ("via4", "met5")

# The flow's stream merge writes the DEF's placement blockages and regions, which its layer map
# leaves without a number, on 14/0 and 15/0 (seen in the base stream, shape for shape). They
# are no masks, and a change on them fails like one on a base layer.
FLOW_LAYERS = {(14, 0): ("def_placement_blockage", ""), (15, 0): ("def_region", "")}

LAYOUTS = {}


class CheckError(Exception):
    pass


# INPUTS
def kit_layers():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set, so the kit's layer table cannot be read")
    path = os.path.join(root, "sky130A", "libs.tech", "klayout", "tech", "sky130A.lyp")
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's layer table {path}: {error}")
    layers = {}
    for entry in tree.iter("properties"):
        source = entry.findtext("source")
        name = entry.findtext("name")
        if source is None or name is None:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", source)
        if not match:
            continue
        mask, _, purpose = name.split(" - ")[0].strip().partition(".")
        layers[(int(match.group(1)), int(match.group(2)))] = (mask, purpose)
    if not layers:
        raise CheckError(f"no layer in the kit's layer table {path}")
    return layers, path


def read_stream(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"cannot read {path}: missing or empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if not tops:
        raise CheckError(f"no top cell in {path}")
    if len(tops) > 1:
        names = " ".join(sorted(cell.name for cell in tops))
        raise CheckError(f"{len(tops)} top cells in {path} ({names})")
    return layout


def stream_layers(layout, path):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.is_named() or info.layer < 0 or info.datatype < 0:
            raise CheckError(f"layer '{info}' in {path} has no GDS number")
        keys.add((info.layer, info.datatype))
    return keys


def classify(key, kit):
    if key in kit:
        mask, purpose = kit[key]
        if mask in ROUTING_MASKS and purpose in ROUTING_PURPOSES:
            return mask, purpose, "yes", "layer"
        return mask, purpose, "no", "layer" if mask in METAL_STACK else "base layer"
    if key in FLOW_LAYERS:
        mask, purpose = FLOW_LAYERS[key]
        return mask, purpose, "no", "non-mask layer"
    return None


# CELL BY CELL
# Cells are matched by name below the two top cells. A layer on which every cell holds the
# same shapes, and below which no instance differs, is the same when flattened, and needs no XOR.
def cell_differences(base, revision):
    notes = collections.defaultdict(set)
    changed_children = {"base": set(), "revision": set()}
    current = {}
    diff = db.LayoutDiff()

    def note_layer(*arguments):
        info = current["layer"]
        notes[current["cell"]].add(f"{info.layer}/{info.datatype}")

    def note_instance(side, instance):
        notes[current["cell"]].add("instances")
        changed_children[side].add(instance.cell_index)

    diff.on_begin_cell(lambda cell_a, cell_b: current.update(cell=cell_a.name))
    diff.on_begin_layer(lambda info, index_a, index_b: current.update(layer=info))
    for event in ("box", "polygon", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_begin_{event}_differences")(note_layer)
    diff.on_instance_in_a_only(lambda instance, properties: note_instance("base", instance))
    diff.on_instance_in_b_only(lambda instance, properties: note_instance("revision", instance))
    diff.on_cell_in_a_only(lambda cell: notes[cell.name].add("base only"))
    diff.on_cell_in_b_only(lambda cell: notes[cell.name].add("revision only"))
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.BoxesAsPolygons
             | db.LayoutDiff.PathsAsPolygons)
    diff.compare(base.top_cell(), revision.top_cell(), flags, 0)
    return notes, changed_children


def layers_below(layout):
    below = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        keys = {(layout.get_info(layer).layer, layout.get_info(layer).datatype)
                for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()}
        for child in cell.each_child_cell():
            keys |= below[child]
        below[index] = keys
    return below


def layers_to_xor(keys, notes, changed_children):
    wanted = {key for key in keys if any(f"{key[0]}/{key[1]}" in cell_notes for cell_notes in notes.values())}
    for side, children in changed_children.items():
        layout = LAYOUTS[side]
        below = layers_below(layout)
        for child in children:
            wanted |= below[child]
        for name, cell_notes in notes.items():
            if f"{side} only" in cell_notes and layout.has_cell(name):
                wanted |= below[layout.cell(name).cell_index()]
    return wanted


# GEOMETRY OF ONE LAYER
def shape_kinds(layout, index):
    kinds = 0
    for cell in layout.each_cell():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        for kind in (db.Shapes.SRegions, db.Shapes.STexts):
            if not kinds & kind and next(iter(shapes.each(kind)), None) is not None:
                kinds |= kind
    return kinds


# Texts become 2 x 2 DBU boxes that carry their string, and are compared only with boxes of
# the same string, so that a renamed label counts as well as a moved one.
def compare_layer(key):
    store = db.DeepShapeStore()
    indexes = {}
    for side in ("base", "revision"):
        index = LAYOUTS[side].find_layer(*key)
        indexes[side] = LAYOUTS[side].layer(*key) if index is None else index
    kinds = 0
    for side, index in indexes.items():
        kinds |= shape_kinds(LAYOUTS[side], index)

    regions = []
    labels = []
    for side, index in indexes.items():
        top = LAYOUTS[side].top_cell()
        if kinds & db.Shapes.SRegions:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
        if kinds & db.Shapes.STexts:
            labels.append(db.Texts(top.begin_shapes_rec(index), store).polygons(1, "text"))
    difference = regions[0] ^ regions[1] if regions else db.Region()
    same_text = db.PropertyConstraint.SamePropertiesConstraint
    moved = labels[0].not_(labels[1], same_text) + labels[1].not_(labels[0], same_text) if labels else db.Region()
    dbu = LAYOUTS["base"].dbu
    box = difference.bbox() + moved.bbox()
    return {
        "key": key,
        "empty": difference.is_empty() and moved.is_empty(),
        "area": difference.area() * dbu * dbu,
        "bbox": None if box.empty() else box.to_dtype(dbu),
        "texts": moved.count(),
        "method": "xor",
    }


def layer_cost(key):
    cost = 0
    for layout in LAYOUTS.values():
        index = layout.find_layer(*key)
        if index is not None:
            cost += sum(cell.shapes(index).size() for cell in layout.each_cell())
    return cost


def layer_sort(note):
    match = re.fullmatch(r"(\d+)/(\d+)", note)
    return (0, int(match.group(1)), int(match.group(2))) if match else (1, 0, 0)


def layer_name(mask, purpose):
    return mask if purpose in ("", "drawing") else f"{mask}.{purpose}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("table")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--xor-all", action="store_true", help="XOR every layer, also those the cells show to be equal")
    arguments = parser.parse_args()
    start = time.time()
    if os.path.exists(arguments.table):
        os.remove(arguments.table)

    kit, kit_path = kit_layers()
    LAYOUTS["base"] = read_stream(arguments.base)
    LAYOUTS["revision"] = read_stream(arguments.revision)
    base, revision = LAYOUTS["base"], LAYOUTS["revision"]
    if abs(base.dbu - revision.dbu) > 1e-12:
        raise CheckError(f"database units differ ({base.dbu} and {revision.dbu} um)")
    base_keys = stream_layers(base, arguments.base)
    revision_keys = stream_layers(revision, arguments.revision)
    keys = base_keys | revision_keys
    if not keys:
        raise CheckError("neither stream has a layer")
    unknown = sorted(key for key in keys if classify(key, kit) is None)
    if unknown:
        names = ", ".join(f"{key[0]}/{key[1]}" for key in unknown)
        raise CheckError(f"layer {names} is in neither the kit's layer table nor the flow's layers")

    # XOR
    notes, changed_children = cell_differences(base, revision)
    # The cell comparison passes over a layer that only one stream has.
    wanted = keys if arguments.xor_all else layers_to_xor(keys, notes, changed_children) | (base_keys ^ revision_keys)
    results = {key: {"key": key, "empty": True, "area": 0.0, "bbox": None, "texts": 0, "method": "cells"}
               for key in keys - wanted}
    # Workers are forked after both streams are read, so each shares them and builds only its
    # own deep shape store. A worker that dies breaks the pool, which raises here.
    order = sorted(wanted, key=layer_cost, reverse=True)
    if order:
        workers = max(1, min(arguments.workers, len(order)))
        with concurrent.futures.ProcessPoolExecutor(workers, mp_context=multiprocessing.get_context("fork")) as pool:
            for result in pool.map(compare_layer, order):
                results[result["key"]] = result
    elapsed = time.time() - start

    # TABLE
    rows = []
    changed = []
    faults = []
    for key in sorted(keys):
        mask, purpose, allowed, kind = classify(key, kit)
        result = results[key]
        differs = not result["empty"]
        layer = f"{key[0]}/{key[1]}"
        where = sorted(cell for cell, cell_notes in notes.items() if layer in cell_notes)
        cell_note = " ".join(where[:3]) + (f" and {len(where) - 3} more" if len(where) > 3 else "")
        extent = result["bbox"]
        extent_note = f"({extent.left:.3f},{extent.bottom:.3f};{extent.right:.3f},{extent.top:.3f})" if extent else "-"
        rows.append((layer, mask, purpose or "-", allowed, "changed" if differs else "unchanged", result["method"],
                     f"{result['area']:.3f}", str(result["texts"]), extent_note, cell_note or "-"))
        if differs and allowed == "yes":
            changed.append((ROUTING_MASKS.index(mask), mask, layer, result["area"], result["texts"]))
        elif differs:
            faults.append(f"{kind} {layer_name(mask, purpose)} ({layer}) changed")

    if faults:
        summary = "FAIL masks: " + "; ".join(faults)
    elif changed:
        summary = "PASS masks: changed " + " ".join(dict.fromkeys(mask for _, mask, _, _, _ in sorted(changed)))
    else:
        summary = "PASS masks: no layer changed"

    header = ("layer", "mask", "purpose", "may_change", "status", "compared", "xor_um2", "texts", "xor_extent_um",
              "cells_that_differ")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header) - 1)]
    with open(arguments.table, "w") as table:
        table.write(f"base      {arguments.base} (top cell {base.top_cell().name})\n")
        table.write(f"revision  {arguments.revision} (top cell {revision.top_cell().name})\n")
        table.write(f"names     {kit_path}\n")
        table.write(f"compared  {len(keys)} layers in {elapsed:.0f} s, {len(wanted)} by XOR of the merged shapes "
                    f"and texts below the top cell, {len(keys) - len(wanted)} cell by cell\n\n")
        for row in [header] + rows:
            table.write("  ".join(field.ljust(width) for field, width in zip(row, widths)) + "  " + row[-1] + "\n")
        table.write("\nCELLS THAT DIFFER\n")
        if not notes:
            table.write("none\n")
        for cell in sorted(notes):
            table.write(f"{cell:<40} {' '.join(sorted(notes[cell], key=layer_sort))}\n")
        table.write(f"\n{summary}\n")

    for _, mask, layer, area, texts in sorted(changed):
        print(f"changed {layer} {mask}: XOR {area:.3f} um2, {texts} texts")
    print(f"{len(keys)} layers compared in {elapsed:.0f} s ({len(wanted)} by XOR), table in {arguments.table}")
    print(summary)
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL masks: {error}")
        sys.exit(2)
    except Exception as error:
        print(f"FAIL masks: the comparison stopped: {type(error).__name__}: {error}")
        sys.exit(2)
