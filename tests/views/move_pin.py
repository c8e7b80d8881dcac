"""Copies an abstract LEF with one pin moved onto the south edge."""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: move_pin.py LEF PIN OUT")
    source, pin, target = sys.argv[1:]
    moved = 0
    inside = False
    lines = []
    with open(source) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["PIN", pin]:
                inside = True
            elif words[:2] == ["END", pin]:
                inside = False
            elif inside and words and words[0] == "RECT":
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                line = "        RECT  %g %g %g %g ;\n" % (x0, 0.0, x1, y1 - y0)
                moved += 1
            lines.append(line)
    if not moved:
        sys.exit("no rectangle of pin %s in %s" % (pin, source))
    with open(target, "w") as stream:
        stream.writelines(lines)
    print("%s: %s moved onto the south edge" % (target, pin))


if __name__ == "__main__":
    main()
