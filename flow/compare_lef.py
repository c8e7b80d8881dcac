"""Compares two abstracts of hga_tile: macro size, the pins in their order, and each pin's
direction, use and shapes. With --spread, for an abstract of another outline: each pin's
direction and use, each signal pin's edge, layers and shapes about its centre, and the order of
the signal pins along each edge, but not the size or the places.

Usage: python3 flow/compare_lef.py [--spread] RELEASE.lef NEW.lef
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


def edge_of(pin, size):
    width, height = float(size[0]), float(size[1])
    boxes = [tuple(float(value) for value in shape[1]) for shape in pin["shapes"]]
    if not boxes:
        return None, None
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
    if x0 <= 1e-6:
        return "west", centre
    if x1 >= width - 1e-6:
        return "east", centre
    if y0 <= 1e-6:
        return "south", centre
    if y1 >= height - 1e-6:
        return "north", centre
    return "inside", centre


def centred_shapes(pin, centre):
    shapes = []
    for layer, values in pin["shapes"]:
        x0, y0, x1, y1 = (float(value) for value in values)
        shapes.append((layer, round(x0 - centre[0], 4), round(y0 - centre[1], 4),
                       round(x1 - centre[0], 4), round(y1 - centre[1], 4)))
    return sorted(shapes)


def edge_orders(pins, size):
    orders = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, centre = edge_of(pin, size)
        along = centre[1] if edge in ("west", "east") else centre[0]
        orders.setdefault(edge, []).append((along, pin["name"]))
    return {edge: [name for along, name in sorted(items)] for edge, items in orders.items()}


def spread(release_path, new_path):
    release_size, release_pins = read_lef(release_path)
    new_size, new_pins = read_lef(new_path)
    faults = []
    release_by_name = {pin["name"]: pin for pin in release_pins}
    new_names = {pin["name"] for pin in new_pins}
    for name in sorted(set(release_by_name) - new_names):
        faults.append(f"pin {name} of the release is missing")
    signal = 0
    for pin in new_pins:
        old = release_by_name.get(pin["name"])
        if old is None:
            faults.append(f"pin {pin['name']} is not in the release")
            continue
        if (old["direction"], old["use"]) != (pin["direction"], pin["use"]):
            faults.append(f"pin {pin['name']} differs in direction or use")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal += 1
        old_edge, old_centre = edge_of(old, release_size)
        new_edge, new_centre = edge_of(pin, new_size)
        if old_edge != new_edge:
            faults.append(f"pin {pin['name']} on the {new_edge} edge, release {old_edge}")
        elif centred_shapes(old, old_centre) != centred_shapes(pin, new_centre):
            faults.append(f"pin {pin['name']} differs in layers or shapes")
    release_orders = edge_orders(release_pins, release_size)
    new_orders = edge_orders(new_pins, new_size)
    for edge in sorted(set(release_orders) | set(new_orders)):
        old_order = release_orders.get(edge, [])
        new_order = new_orders.get(edge, [])
        if old_order != new_order:
            first = next((index for index, (old, new) in enumerate(zip(old_order, new_order)) if old != new),
                         min(len(old_order), len(new_order)))
            faults.append(f"{edge} edge order differs at {first} of {len(new_order)} pins")
    print(f"size {new_size[0]} x {new_size[1]} um (release {release_size[0]} x {release_size[1]}), "
          f"{len(new_pins)} pins, {signal} signal pins, "
          + ", ".join(f"{edge} {len(order)}" for edge, order in sorted(new_orders.items())))
    for fault in faults[:10]:
        print("FAIL " + fault)
    if faults or signal == 0:
        sys.exit(1)
    print("PASS pins, directions, edges, layers, shapes and the order along each edge equal those of the release")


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
    arguments = sys.argv[1:]
    if arguments[:1] == ["--spread"] and len(arguments) == 3:
        spread(*arguments[1:])
    elif len(arguments) == 2:
        main(*arguments)
    else:
        sys.exit(__doc__)
