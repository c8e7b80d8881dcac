"""Current that each M9 supply strap of the tile carries, from the sign-off IR analysis."""

import collections
import csv
import os
import sys


def strap_rects(lef_path):
    """M9 rectangles of VDD and VSS in the abstract LEF, in um."""
    straps = collections.defaultdict(list)
    pin = layer = None
    with open(lef_path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
            elif pin in ("VDD", "VSS") and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin in ("VDD", "VSS") and layer == "M9" and words[:1] == ["RECT"]:
                straps[pin].append(tuple(float(word) for word in words[1:5]))
    return straps


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strap_currents.py LEF IR_DIR")
    lef_path, ir_dir = sys.argv[1:]
    straps = strap_rects(lef_path)
    if set(straps) != {"VDD", "VSS"}:
        sys.exit("no M9 straps of VDD and VSS in %s" % lef_path)

    # The analysis holds each strap at the supply, so the current of a strap is the sum over
    # the M8 to M9 vias under it.
    for net in ("VDD", "VSS"):
        path = os.path.join(ir_dir, "%s.current.csv" % net)
        if not os.path.exists(path):
            sys.exit("%s is missing" % path)
        currents = [0.0] * len(straps[net])
        outside = 0.0
        with open(path) as stream:
            rows = csv.reader(stream)
            header = next(rows)
            if header[:7] != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                              "Node1 X location", "Node1 Y location", "Current"]:
                sys.exit("%s: unread header %s" % (path, header))
            for row in rows:
                if {row[0], row[3]} != {"M8", "M9"}:
                    continue
                x, y, current = float(row[1]), float(row[2]), float(row[6])
                for index, (x0, y0, x1, y1) in enumerate(straps[net]):
                    if x0 <= x <= x1 and y0 <= y <= y1:
                        currents[index] += current
                        break
                else:
                    outside += current
        if outside > 0.0:
            sys.exit("%s: %.3f mA through vias under no strap" % (path, outside * 1e3))
        order = sorted(range(len(currents)), key=lambda index: straps[net][index][0])
        print("%s: %d straps, %.1f mA in all, %.1f mA on average, %.1f to %.1f mA"
              % (net, len(currents), sum(currents) * 1e3, sum(currents) / len(currents) * 1e3,
                 min(currents) * 1e3, max(currents) * 1e3))
        print("  " + " ".join("%.0f:%.1f" % ((straps[net][index][0] + straps[net][index][2]) / 2,
                                             currents[index] * 1e3) for index in order))


if __name__ == "__main__":
    main()
