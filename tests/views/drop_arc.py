"""Copies a Liberty timing view without one timing group of one pin."""

import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_arc.py LIB PIN TIMING_TYPE OUT")
    source, pin, timing_type, target = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    match = re.search(r'pin\("%s"\)\s*\{' % re.escape(pin), text)
    if not match:
        sys.exit("no pin %s in %s" % (pin, source))
    pin_end = group_end(text, match.start())
    cut = None
    for timing in re.finditer(r"timing\(\)\s*\{", text[match.start():pin_end]):
        start = match.start() + timing.start()
        end = group_end(text, start)
        if re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, text[start:end]):
            cut = (start, end)
            break
    if cut is None:
        sys.exit("no %s group on pin %s in %s" % (timing_type, pin, source))
    with open(target, "w") as stream:
        stream.write(text[:cut[0]] + text[cut[1]:])
    print("%s: %s of %s dropped" % (target, timing_type, pin))


if __name__ == "__main__":
    main()
