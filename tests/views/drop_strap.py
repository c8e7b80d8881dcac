"""Copies an abstract LEF without the pin shape of one supply strap, the one nearest a given x."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_strap.py LEF PIN X_UM OUT")
    source, pin, x_um, target = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    with open(source) as stream:
        text = stream.read()
    block = re.search(r"\n  PIN %s\n.*?\n  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.S)
    if not block:
        sys.exit("no pin %s in %s" % (pin, source))
    rects = list(re.finditer(r"\n\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0)))
    if len(rects) < 2:
        sys.exit("pin %s in %s has fewer than two shapes" % (pin, source))
    nearest = min(rects, key=lambda rect: abs((float(rect.group(1)) + float(rect.group(3))) / 2 - x_um))
    start = block.start() + nearest.start()
    end = block.start() + nearest.end()
    with open(target, "w") as stream:
        stream.write(text[:start] + text[end:])
    print("%s: %s without its shape at x %s to %s um" % (target, pin, nearest.group(1), nearest.group(3)))


if __name__ == "__main__":
    main()
