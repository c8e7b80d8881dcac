"""Copies a GDS without the labels of one pin."""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_label.py GDS PIN OUT")
    source, pin, target = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    dropped = 0
    for index in layout.layer_indexes():
        doomed = [shape for shape in top.shapes(index).each(db.Shapes.STexts) if shape.text_string == pin]
        for shape in doomed:
            top.shapes(index).erase(shape)
        dropped += len(doomed)
    if not dropped:
        sys.exit("no label %s in %s" % (pin, source))
    layout.write(target)
    print("%s: %d labels of %s dropped" % (target, dropped, pin))


if __name__ == "__main__":
    main()
