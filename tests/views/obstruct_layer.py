"""Copies an abstract LEF with one layer obstructed over the whole outline, as the writer leaves it."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: obstruct_layer.py LEF LAYER OUT")
    source, layer, target = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    size = re.search(r"\n  SIZE (\S+) BY (\S+) ;", text)
    obstructions = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not size or not obstructions:
        sys.exit("no SIZE or OBS in %s" % source)
    outline = "     RECT  0 0 %s %s ;\n" % size.groups()
    body = obstructions.group(1) + "\n"
    layer_rects = re.compile(r"(    LAYER %s ;\n)((?:     RECT [^\n]*\n)*)" % re.escape(layer))
    if layer_rects.search(body):
        body = layer_rects.sub(lambda match: match.group(1) + outline, body, count=1)
    else:
        body += "    LAYER %s ;\n%s" % (layer, outline)
    start, end = obstructions.span(1)
    with open(target, "w") as stream:
        stream.write(text[:start] + body.rstrip("\n") + text[end:])
    print("%s: %s obstructed over 0 0 %s %s" % (target, layer, size.group(1), size.group(2)))


if __name__ == "__main__":
    main()
