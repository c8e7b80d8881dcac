"""Table of port arcs, flat block against timing view, from flow/arc_figures.tcl."""

import os
import sys

# (row, figure of the flat block, figure of the view)
ROWS = [
    ("fill_data[0] setup", "fill_data[0] setup core_clk", "fill_data[0] setup core_clk"),
    ("fill_data[0] hold", "fill_data[0] hold core_clk", "fill_data[0] hold core_clk"),
    ("task_data[0] setup", "task_data[0] setup core_clk", "task_data[0] setup core_clk"),
    ("task_data[0] hold", "task_data[0] hold core_clk", "task_data[0] hold core_clk"),
    ("axil_wdata[0] setup", "axil_wdata[0] setup cfg_clk", "axil_wdata[0] setup cfg_clk"),
    ("axil_wdata[0] hold", "axil_wdata[0] hold cfg_clk", "axil_wdata[0] hold cfg_clk"),
    ("res_data[0] clock to output, max", "res_data[0] clock_to_output_max core_clk",
     "res_data[0] clock_to_output_max core_clk"),
    ("res_data[0] clock to output, min", "res_data[0] clock_to_output_min core_clk",
     "res_data[0] clock_to_output_min core_clk"),
    ("axil_rdata[0] clock to output, max", "axil_rdata[0] clock_to_output_max cfg_clk",
     "axil_rdata[0] clock_to_output_max cfg_clk"),
    ("axil_rdata[0] clock to output, min", "axil_rdata[0] clock_to_output_min cfg_clk",
     "axil_rdata[0] clock_to_output_min cfg_clk"),
    ("clock pin skew, setup", "cfg_clk pin_skew_setup core_clk", "cfg_clk pin_skew core_clk"),
    ("clock pin skew, hold", "cfg_clk pin_skew_hold core_clk", "cfg_clk pin_skew core_clk"),
]


def read_figures(path):
    figures = {}
    if not os.path.exists(path):
        return figures
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError("%s:%d: unread line %r" % (path, number, line.rstrip()))
            if fields[1] != "missing":
                figures[fields[0]] = float(fields[1])
    return figures


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: compare_arcs.py FOLDER CORNER...")
    folder, corners = sys.argv[1], sys.argv[2:]
    missing = []
    for corner in corners:
        try:
            flat = read_figures(os.path.join(folder, "flat_%s.tsv" % corner))
            view = read_figures(os.path.join(folder, "view_%s.tsv" % corner))
            derated = read_figures(os.path.join(folder, "view_ocv_%s.tsv" % corner))
        except ValueError as error:
            sys.exit(str(error))
        print("%-36s %9s %9s %9s %12s %9s" % ("%s corner (ps)" % corner, "flat", "view", "differ",
                                              "view, OCV", "differ"))
        for row, flat_key, view_key in ROWS:
            figures = (flat.get(flat_key), view.get(view_key), derated.get(view_key))
            for name, figure in zip(("flat", "view", "view with OCV"), figures):
                if figure is None:
                    missing.append("%s %s: %s" % (corner, name, row))
            if None in figures:
                print("%-36s %9s" % (row, "missing"))
                continue
            print("%-36s %9.1f %9.1f %9.1f %12.1f %9.1f" % (row, figures[0], figures[1], figures[1] - figures[0],
                                                           figures[2], figures[2] - figures[0]))
        print()
    for arc in missing:
        print("missing: %s" % arc)
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
