"""GDS of the hand-off views against their abstract LEF."""

import collections
import os
import re
import sys

import klayout.db as db

DESIGN = "hga_tile"
# The ten SRAMs of the floorplan
SRAMS = {"fakeram_256x64": 8, "fakeram7_64x256": 1, "fakeram7_256x32": 1}

results = []


def judge(item, ok, detail):
    results.append(ok)
    print("%s %s: %s" % ("PASS" if ok else "FAIL", item, detail))


def read_lef(path):
    """Outline and pin rectangles, in um, of the one macro in an abstract LEF."""
    size = None
    pins = collections.defaultdict(list)
    pin = layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                pins[pin].append((layer, tuple(float(word) for word in words[1:5])))
    return size, pins


def label_layers(lyt_path):
    """GDS layer and datatype of each metal's labels, from the kit's layer map."""
    with open(lyt_path) as stream:
        text = stream.read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'(M\d+)\.LABEL : (\d+)/(\d+)'", text)}


def main():
    layout_dir = os.environ.get("LAYOUT_DIR", "build/layout")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))
    gds_path = os.environ.get("GDS", os.path.join(layout_dir, "views", DESIGN + ".gds"))
    lef_path = os.environ.get("LEF", os.path.join(layout_dir, "views", DESIGN + ".lef"))
    lyt_path = os.path.join(platform_dir, "KLayout", "asap7.lyt")
    for path in (gds_path, lef_path, lyt_path):
        if not os.path.exists(path):
            sys.exit("GDS check: %s is missing" % path)

    size, pins = read_lef(lef_path)
    labels_of = label_layers(lyt_path)
    if size is None or not pins or not labels_of:
        sys.exit("GDS check: no outline, pins or label layers read")

    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    judge("top_cell", tops == [DESIGN], "top cells %s, expected %s" % (" ".join(tops), DESIGN))
    top = layout.cell(DESIGN)
    if top is None:
        sys.exit("GDS check: no cell %s" % DESIGN)

    # Outline
    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    expected = (0.0, 0.0) + size
    judge("outline", all(abs(first - second) < 1e-3 for first, second in zip(outline, expected)),
          "bounding box %.3f %.3f %.3f %.3f um, LEF 0 0 %.3f %.3f" % (outline + size))

    # SRAM references
    counts = collections.Counter(instance.cell.name for instance in top.each_inst()
                                 if instance.cell.name in SRAMS)
    empty = sorted(name for name in SRAMS
                   if layout.cell(name) is not None and layout.cell(name).is_empty())
    judge("srams", dict(counts) == SRAMS,
          "%s%s" % (", ".join("%d %s" % (counts[name], name) for name in SRAMS),
                    "; cells without geometry: %s" % " ".join(empty) if empty else ""))

    # Pin labels
    # Each LEF pin needs a label of its name on the same metal, inside one of its rectangles.
    texts = collections.defaultdict(list)
    for metal, (layer, datatype) in labels_of.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            point = shape.dtext.trans.disp
            texts[shape.dtext.string].append((metal, point.x, point.y))
    missing = []
    for name, rects in sorted(pins.items()):
        placed = any(metal == layer and x0 <= x <= x1 and y0 <= y <= y1
                     for layer, (x0, y0, x1, y1) in rects
                     for metal, x, y in texts.get(name, []))
        if not placed:
            missing.append(name)
    judge("pin_labels", not missing,
          "%d of %d pins labelled on their LEF shapes%s"
          % (len(pins) - len(missing), len(pins), ", first missing %s" % missing[0] if missing else ""))

    failed = results.count(False)
    print("GDS check: %d passed, %d failed" % (len(results) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
