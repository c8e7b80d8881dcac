"""Compares two abstracts of hga_tile: macro size, the pins in their order, and each pin's
direction, use and shapes.

Usage: python3 flow/compare_lef.py RELEASE.lef NEW.lef
"""
import re
import sys


def read_lef(path):
    size = None
    pins = []
    current = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and current is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                current = {"name": words[1], "direction": None, "use": None, "shapes": []}
                pins.append(current)
            elif current is not None and words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
                current = None
            elif current is not None and words[0] == "DIRECTION":
                current["direction"] = words[1]
            elif current is not None and words[0] == "USE":
                current["use"] = words[1]
            elif current is not None and words[0] == "LAYER":
                layer = words[1]
            elif current is not None and words[0] == "RECT":
                current["shapes"].append((layer, tuple(re.findall(r"-?\d+\.?\d*", line))))
    if size is None or not pins:
        sys.exit(f"compare_lef: no size or no pins read from {path}")
    return size, pins


def main(release_path, new_path):
    release_size, release_pins = read_lef(release_path)
    new_size, new_pins = read_lef(new_path)
    faults = []
    if release_size != new_size:
        faults.append(f"size {new_size[0]} x {new_size[1]}, release {release_size[0]} x {release_size[1]}")
    release_names = [pin["name"] for pin in release_pins]
    new_names = [pin["name"] for pin in new_pins]
    if release_names != new_names:
        for index, (old, new) in enumerate(zip(release_names, new_names)):
            if old != new:
                faults.append(f"pin order differs at {index}: {new}, release {old}")
                break
        else:
            faults.append(f"{len(new_names)} pins, release {len(release_names)}")
    release_by_name = {pin["name"]: pin for pin in release_pins}
    for pin in new_pins:
        old = release_by_name.get(pin["name"])
        if old is None:
            faults.append(f"pin {pin['name']} is not in the release")
        elif (old["direction"], old["use"], sorted(old["shapes"])) != (pin["direction"], pin["use"], sorted(pin["shapes"])):
            faults.append(f"pin {pin['name']} differs in direction, use or shapes")
    print(f"size {new_size[0]} x {new_size[1]} um, {len(new_pins)} pins")
    for fault in faults[:10]:
        print("FAIL " + fault)
    if faults:
        sys.exit(1)
    print("PASS size, pins, pin order and pin shapes equal those of the release")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
