"""M6 use over each SRAM macro of a routed DEF.

For every macro, counts the M6 signal wires that cross the macro's vertical centre line inside
its height, against the M6 tracks over that height (horizontal, 64 nm pitch) that the M6 power
straps leave free. With --limit PCT it fails when any macro is above that share.

Usage: python3 flow/bank_tracks.py build/layout/final.def [--limit 60]
"""
import re
import sys

M6_PITCH = 0.064


def main(path, limit):
    units = None
    sizes = {"fakeram_256x64": (16.72, 42.0), "fakeram7_64x256": (33.25, 46.8),
             "fakeram7_256x32": (8.36, 42.0)}
    macros = []
    segments = []
    straps = []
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
            elif section == "SPECIALNETS" and ("ROUTED" in words or "NEW" in words):
                index = words.index("ROUTED") if "ROUTED" in words else words.index("NEW")
                if words[index + 1] != "M6" or "STRIPE" not in words:
                    continue
                coords = point.findall(line)
                if len(coords) < 2 or coords[0][1] != coords[1][1]:
                    continue
                width = float(words[index + 2]) / units
                xs = sorted(float(value) / units for value in (coords[0][0], coords[1][0]))
                straps.append((xs[0], xs[1], float(coords[0][1]) / units, width))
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
    if units is None or not macros or not segments or not straps:
        sys.exit("bank_tracks: no units, macros, M6 straps or M6 wires read from " + path)
    print("macro master centre_x_um tracks strap_tracks free_tracks wires use_pct")
    over = []
    for name, master, x, y, width, height, orient in sorted(macros, key=lambda m: m[2]):
        centre = x + width / 2
        tracks = int(height / M6_PITCH)
        # A strap takes the tracks under it and one pitch of spacing on each side.
        blocked = sum(int(strap_width / M6_PITCH) + 2 for x0, x1, strap_y, strap_width in straps
                      if x0 <= centre <= x1 and y <= strap_y <= y + height)
        free = tracks - blocked
        wires = sum(1 for x0, x1, y0, y1 in segments if x0 <= centre <= x1 and y <= y0 <= y + height)
        use = 100.0 * wires / free
        print(f"{name} {master} {centre:.1f} {tracks} {blocked} {free} {wires} {use:.1f}")
        if limit is not None and use > limit:
            over.append(f"{name} {use:.1f}%")
    if over:
        sys.exit(f"bank_tracks: M6 above {limit}% of the free tracks over " + ", ".join(over))


if __name__ == "__main__":
    arguments = sys.argv[1:]
    limit = None
    if "--limit" in arguments:
        position = arguments.index("--limit")
        limit = float(arguments[position + 1])
        del arguments[position:position + 2]
    if len(arguments) != 1:
        sys.exit(__doc__)
    main(arguments[0], limit)
