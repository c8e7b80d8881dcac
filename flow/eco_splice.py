"""Splices the metal fix's routed nets into the patched DEF.

The scratch DEF holds every other net as special wiring. Only the entries of the changed nets
are taken from it; the rest of the patched DEF is copied line for line.
"""

import re
import sys


def net_entries(path):
    """Returns the lines of the NETS section, split into entries by net name."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s+- (\S+) ", line + " ")
        if match:
            name = match.group(1)
            order.append(name)
            entries[name] = []
        elif name is None:
            sys.exit("%s: NETS section starts with %r" % (path, line))
        entries[name].append(line)
    return lines, start, end, order, entries


def main():
    patched_def, scratch_def, nets_file, final_def = sys.argv[1:5]
    with open(nets_file) as stream:
        changed = [line.split("\t")[0] for line in stream if line.strip() and not line.startswith("#")]
    lines, start, end, order, entries = net_entries(patched_def)
    _, _, _, _, routed = net_entries(scratch_def)

    missing = [name for name in changed if name not in entries or name not in routed]
    if missing:
        sys.exit("changed nets missing from the DEFs: %s" % " ".join(missing))
    for name in changed:
        pins_patched = re.findall(r"\( (\S+ \S+) \)", " ".join(entries[name]).split(" + ")[0])
        pins_routed = re.findall(r"\( (\S+ \S+) \)", " ".join(routed[name]).split(" + ")[0])
        if sorted(pins_patched) != sorted(pins_routed):
            sys.exit("%s: pins differ between the patched and the scratch DEF" % name)
        entries[name] = routed[name]

    with open(final_def, "w") as stream:
        stream.write("\n".join(lines[:start + 1]) + "\n")
        for name in order:
            stream.write("\n".join(entries[name]) + "\n")
        stream.write("\n".join(lines[end:]))
    print("spliced %d routed nets into %s" % (len(changed), final_def))


if __name__ == "__main__":
    main()
