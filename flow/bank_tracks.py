"""M6 use over each SRAM macro of a routed DEF.

For every macro, counts the M6 signal wires that cross the macro's vertical centre line inside
its height, against the M6 tracks over that height (horizontal, 64 nm pitch).

Usage: python3 flow/bank_tracks.py build/layout/final.def
"""
import re
import sys

M6_PITCH = 0.064


def main(path):
    units = None
    sizes = {"fakeram_256x64": (16.72, 42.0), "fakeram7_64x256": (33.25, 46.8),
             "fakeram7_256x32": (8.36, 42.0)}
    macros = []
    segments = []
    section = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
                place = line.index("PLACED") if "PLACED" in line else line.index("FIXED")
                x, y = point.search(line, place).groups()
                orient = line[place:].split(")")[1].split()[0]
                width, height = sizes[words[2]]
                macros.append((words[1], words[2], float(x) / units, float(y) / units, width, height, orient))
            elif section == "NETS" and ("ROUTED" in words or "NEW" in words):
                index = words.index("ROUTED") if "ROUTED" in words else words.index("NEW")
                if words[index + 1] != "M6":
                    continue
                coords = point.findall(line)
                if len(coords) < 2:
                    continue
                x0, y0 = coords[0]
                x1, y1 = coords[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                x0, x1 = sorted((float(x0) / units, float(x1) / units))
                segments.append((x0, x1, float(y0) / units, float(y1) / units))
    if units is None or not macros or not segments:
        sys.exit("bank_tracks: no units, macros or M6 wires read from " + path)
    print("macro master centre_x_um tracks wires use_pct")
    for name, master, x, y, width, height, orient in sorted(macros, key=lambda m: m[2]):
        centre = x + width / 2
        tracks = int(height / M6_PITCH)
        wires = sum(1 for x0, x1, y0, y1 in segments if x0 <= centre <= x1 and y <= y0 <= y + height)
        print(f"{name} {master} {centre:.1f} {tracks} {wires} {100.0 * wires / tracks:.1f}")


if __name__ == "__main__":
    main(sys.argv[1])
