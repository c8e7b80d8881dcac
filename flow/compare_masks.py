"""Compares the mask layers of two GDS files of the tile, layer by layer.

Each layer is merged flat and the two are XORed, so a via pad that lies inside a pin counts as
no change, as on the mask. Every layer below M1 and every metal or via layer named with --keep
must be equal. The other layers are reported. A layer that is empty in both, or a GDS that
cannot be read, fails.
"""

import argparse
import sys

import klayout.db as db

METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
VIAS = {21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
# Layers of the die and the cells' front end, below the first metal
BASE = {1: "well", 2: "fin", 7: "gate", 8: "dummy", 10: "gate cut", 11: "active", 12: "n select",
        13: "p select", 16: "LIG", 17: "LISD", 18: "V0"}


def layer_name(number, datatype):
    name = METALS.get(number) or VIAS.get(number) or BASE.get(number) or "layer %d" % number
    return "%s %d/%d" % (name, number, datatype)


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit("FAIL cannot read %s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("FAIL %s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def region(layout, top, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    shapes = db.Region(top.begin_shapes_rec(index))
    shapes.merge()
    return shapes


def texts(layout, top, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return []
    found = []
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            found.append((text.string, text.x, text.y))
        iterator.next()
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_gds")
    parser.add_argument("new_gds")
    parser.add_argument("--keep", default="", help="metal and via layers that must be unchanged, such as M1,M6,V6")
    parser.add_argument("--only", default="", help="compare only these layers, by the first word of their name")
    args = parser.parse_args()

    keep = {name for name in args.keep.split(",") if name}
    known = set(METALS.values()) | set(VIAS.values())
    if keep - known:
        sys.exit("FAIL unknown layers in --keep: %s" % " ".join(sorted(keep - known)))

    base_layout, base_top = load(args.base_gds)
    new_layout, new_top = load(args.new_gds)
    if base_layout.dbu != new_layout.dbu:
        sys.exit("FAIL database units differ: %g and %g" % (base_layout.dbu, new_layout.dbu))

    layers = set()
    for layout in (base_layout, new_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))

    failed = []
    changed = []
    kept_seen = set()
    only = {name for name in args.only.split(",") if name}
    for number, datatype in sorted(layers):
        name = layer_name(number, datatype)
        if only and name.split()[0] not in only:
            continue
        short = METALS.get(number) or VIAS.get(number)
        must_keep = short is None or short in keep
        before = region(base_layout, base_top, number, datatype)
        after = region(new_layout, new_top, number, datatype)
        difference = before ^ after
        labels_before = texts(base_layout, base_top, number, datatype)
        labels_after = texts(new_layout, new_top, number, datatype)
        if before.is_empty() and after.is_empty() and not labels_before:
            continue
        area = difference.area() * base_layout.dbu * base_layout.dbu
        same = difference.is_empty() and labels_before == labels_after
        if short in keep:
            kept_seen.add(short)
        status = "same" if same else "CHANGED"
        print("%-22s %9d %9d polygons  xor %.6f um2  %s%s" % (
            name, before.count(), after.count(), area, status, "  (kept)" if must_keep else ""))
        if not same:
            changed.append(name)
            if must_keep:
                failed.append(name)

    print("changed layers: %s" % (", ".join(changed) if changed else "none"))
    missing = keep - kept_seen
    if missing:
        print("FAIL kept layers with no shapes in either GDS: %s" % " ".join(sorted(missing)))
    if failed:
        print("FAIL %s" % ", ".join(failed))
    if missing or failed:
        return 1
    print("PASS every base layer and every kept layer is unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
