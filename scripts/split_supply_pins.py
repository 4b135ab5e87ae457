#!/usr/bin/env python3
"""Copy of a block's LEF with each supply-pin rectangle cut into equal pieces along its length."""
import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def split_rect(line, pieces):
    match = RECT.match(line)
    if not match:
        return [line]
    indent = match.group(1)
    x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
    horizontal = (x2 - x1) >= (y2 - y1)
    out = []
    for index in range(pieces):
        if horizontal:
            step = (x2 - x1) / pieces
            box = (x1 + index * step, y1, x1 + (index + 1) * step, y2)
        else:
            step = (y2 - y1) / pieces
            box = (x1, y1 + index * step, x2, y1 + (index + 1) * step)
        out.append("%sRECT %.4f %.4f %.4f %.4f ;" % ((indent,) + box))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--pieces", type=int, default=16)
    parser.add_argument("--pins", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    lines = open(args.lef_in).read().split("\n")
    out = []
    pin = None
    split = 0
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            pin = words[1]
        elif len(words) == 2 and words[0] == "END" and words[1] == pin:
            pin = None
        if pin in args.pins and RECT.match(line):
            out.extend(split_rect(line, args.pieces))
            split += 1
        else:
            out.append(line)
    if split == 0:
        sys.exit("no supply-pin rectangle of %s found in %s" % (" ".join(args.pins), args.lef_in))
    open(args.lef_out, "w").write("\n".join(out))
    print("%d supply-pin rectangles cut into %d pieces each" % (split, args.pieces))


if __name__ == "__main__":
    main()
