"""Streams the final DEF to GDS with the kit's cell layouts merged in."""

import glob
import os
import sys

import klayout.db as db


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform_dir = os.environ.get("PLATFORM_DIR", os.path.join(flow_home, "platforms", "asap7"))
    layout_dir = os.environ.get("LAYOUT_DIR", "build/layout")
    def_file = os.environ.get("DEF", os.path.join(layout_dir, "final.def"))
    gds_file = os.environ.get("GDS", os.path.join(layout_dir, "final.gds"))

    # The technology file names its LEF relative to the DEF's folder, which
    # would drop every via quietly, so the LEFs are given by full path here.
    technology = db.Technology()
    technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_dir = os.path.join(platform_dir, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_[LS]*_1x_220121a.lef")))
    lefs += [os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x64", "fakeram7_64x256", "fakeram7_256x32")]
    cell_gds = [os.path.join(platform_dir, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("L", "SL")]
    for path in lefs + cell_gds:
        if not os.path.exists(path):
            sys.exit("missing %s" % path)

    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_layout_files = cell_gds

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Masters without a drawn layout become empty cells of their name. Only the
    # SRAMs, which the kit ships without a layout, may stay so, as black boxes.
    masters = set()
    for lef in lefs:
        with open(lef) as stream:
            masters |= {line.split()[1] for line in stream if line.startswith("MACRO ")}
    drawn = set()
    for gds in cell_gds:
        library = db.Layout()
        library.read(gds)
        drawn |= {cell.name for cell in library.each_cell()}
    used = {layout.cell(index).name for index in top.called_cells()} & masters
    abstract = used - drawn
    black_boxes = sorted(name for name in abstract if name.startswith("fakeram"))
    missing = sorted(name for name in abstract if not name.startswith("fakeram"))
    if missing:
        sys.exit("no layout for %s" % ", ".join(missing))

    layout.write(gds_file)
    print("GDS: %s, top cell %s, %d masters, black boxes %s"
          % (gds_file, top.name, len(used), " ".join(black_boxes)))


if __name__ == "__main__":
    main()
