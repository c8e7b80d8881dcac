"""Copies a SPEF with every resistor scaled by one factor."""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_resistance.py SPEF FACTOR OUT")
    source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    scaled = 0
    in_resistors = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*"):
                in_resistors = line.startswith("*RES")
            elif in_resistors:
                words = line.split()
                if len(words) == 4:
                    line = "%s %s %s %.6g\n" % (words[0], words[1], words[2], float(words[3]) * factor)
                    scaled += 1
            out.write(line)
    if scaled == 0:
        sys.exit("no resistors in %s" % source)
    print("%s: %d resistors scaled by %g" % (target, scaled, factor))


if __name__ == "__main__":
    main()
