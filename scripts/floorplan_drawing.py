#!/usr/bin/env python3
"""Draw a level's floorplan (die, macros and pin groups) from its DEF as an SVG for the documents.

doc/figures/pcf_top_floorplan.svg was written by

    scripts/floorplan_drawing.py --def build/pcf_top/2_floorplan.def \
      --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef \
      --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef \
      --lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef \
      --lef build/pcf_part/views/pcf_part.lef \
      --title "pcf_top floorplan (run 28)" --source "run 28's 2_floorplan.def" \
      --out doc/figures/pcf_top_floorplan.svg

and the partition's alike, with fakeram7_256x32.lef alone.
"""

import argparse
import re
import sys
from pathlib import Path

CLOCK_PORTS = {"tex_clk", "tex_rst_n", "fab_clk", "fab_rst_n", "tck", "trst_n"}
COLOURS = {"pcf_part": "#e8e4f4", "fakeram_256x128": "#d9726b", "fakeram7_64x28": "#e39a6f",
           "fakeregfile_64x64": "#c9a44c", "fakeram7_256x32": "#d9726b"}
PIN_COLOURS = ["#1f5fa8", "#2e8b57", "#b5651d", "#7b3fa0", "#a8323e", "#3a7f8c", "#6b6b2a"]


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name and name not in sizes:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        raise SystemExit("no MACRO with a SIZE in the LEF files")
    return sizes


def read_def(path, sizes):
    units = None
    die = None
    macros = []
    pins = []
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                    continue
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) / units for value in match.groups()]
                continue
            if re.match(r"(COMPONENTS|PINS) ", line):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in sizes:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, width, height))
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    pin = {"name": match.group(1)}
                    continue
                match = re.search(r"LAYER (\S+)", line)
                if match and pin is not None:
                    pin["layer"] = match.group(1)
                match = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin is not None:
                    pin["at"] = (int(match.group(1)) / units, int(match.group(2)) / units)
                    pins.append(pin)
                    pin = None
    if die is None:
        raise SystemExit(f"{path} has no DIEAREA")
    return die, macros, pins


def family(name):
    base = re.sub(r"\[.*", "", name)
    if base in CLOCK_PORTS:
        return "clocks and resets"
    if base in ("VDD", "VSS"):
        return None
    if base.startswith("l2_"):
        return "_".join(base.split("_")[:2]) + "_"
    return base.split("_")[0] + "_"


def pin_groups(pins, die):
    edges = {}
    for pin in pins:
        group = family(pin["name"])
        if group is None:
            continue
        x, y = pin["at"]
        edge = "south" if abs(y - die[1]) < 0.5 else "west" if abs(x - die[0]) < 0.5 else \
            "north" if abs(y - die[3]) < 0.5 else "east"
        position = x if edge in ("south", "north") else y
        edges.setdefault(edge, []).append((position, group))
    groups = []
    for edge, along in edges.items():
        along.sort()
        start = 0
        for index in range(1, len(along) + 1):
            if index == len(along) or along[index][1] != along[start][1]:
                groups.append((edge, along[start][1], along[start][0], along[index - 1][0], index - start))
                start = index
    return groups


def label_of(name, master):
    if master == "pcf_part":
        return name
    match = re.search(r"g_data\[(\d+)\]", name)
    if match:
        return f"data {match.group(1)}"
    match = re.search(r"g_tag\[(\d+)\]", name)
    if match:
        return f"tag {match.group(1)}"
    match = re.search(r"u_bank(\d+)", name)
    if match:
        return match.group(1)
    if master.startswith("fakeregfile"):
        return "ROB"
    return name


def draw(die, macros, pins, title, out):
    width_um = die[2] - die[0]
    height_um = die[3] - die[1]
    scale = min(900.0 / width_um, 900.0 / height_um)
    margin_left, margin_bottom, margin_top, margin_right = 150, 150, 50, 40
    canvas_width = width_um * scale + margin_left + margin_right
    canvas_height = height_um * scale + margin_bottom + margin_top

    def sx(x):
        return margin_left + (x - die[0]) * scale

    def sy(y):
        return margin_top + (die[3] - y) * scale

    lines = [
        f'<svg xmlns="http://www.w3.org/2000/svg" width="{canvas_width:.0f}" height="{canvas_height:.0f}" '
        f'font-family="sans-serif" font-size="12">',
        f"<!-- Generated by scripts/{Path(__file__).name} from {title['source']}; edit that, not this file -->",
        f'<rect x="0" y="0" width="{canvas_width:.0f}" height="{canvas_height:.0f}" fill="white"/>',
        f'<text x="{margin_left}" y="25" font-size="15">{title["text"]}</text>',
        f'<rect x="{sx(die[0]):.1f}" y="{sy(die[3]):.1f}" width="{width_um * scale:.1f}" '
        f'height="{height_um * scale:.1f}" fill="#fbfbfb" stroke="black" stroke-width="1.5"/>',
    ]

    for name, master, x, y, width, height in macros:
        colour = COLOURS.get(master, "#cccccc")
        lines.append(f'<rect x="{sx(x):.1f}" y="{sy(y + height):.1f}" width="{width * scale:.1f}" '
                     f'height="{height * scale:.1f}" fill="{colour}" stroke="#444" stroke-width="0.8"/>')
        label = label_of(name, master)
        size = 14 if master == "pcf_part" else 9
        if width * scale > 6 * size or master == "pcf_part":
            lines.append(f'<text x="{sx(x + width / 2):.1f}" y="{sy(y + height / 2):.1f}" font-size="{size}" '
                         f'text-anchor="middle">{label}</text>')
        else:
            lines.append(f'<text x="{sx(x + width / 2):.1f}" y="{sy(y + height / 2):.1f}" font-size="{size}" '
                         f'text-anchor="middle" transform="rotate(-90 {sx(x + width / 2):.1f} '
                         f'{sy(y + height / 2):.1f})">{label}</text>')

    # Hub strip: the rows under the partitions
    partitions = [macro for macro in macros if macro[1] == "pcf_part"]
    if partitions:
        floor = min(macro[3] for macro in partitions)
        lines.append(f'<text x="{sx((die[0] + die[2]) / 2):.1f}" y="{sy(floor / 2) + 4:.1f}" text-anchor="middle" '
                     f'fill="#555">hub strip and channel, {floor - die[1]:.1f} um under the partitions</text>')

    # West labels are pushed apart where short groups sit close together
    west_row = None
    for index, (edge, group, low, high, count) in enumerate(pin_groups(pins, die)):
        colour = PIN_COLOURS[index % len(PIN_COLOURS)]
        text = f"{group} ({count})"
        if edge == "south":
            lines.append(f'<rect x="{sx(low):.1f}" y="{sy(die[1]) + 3:.1f}" width="{max(2.0, (high - low) * scale):.1f}" '
                         f'height="6" fill="{colour}"/>')
            row = 24 + 14 * (index % 4)
            lines.append(f'<text x="{sx((low + high) / 2):.1f}" y="{sy(die[1]) + row:.1f}" text-anchor="middle" '
                         f'fill="{colour}">{text}</text>')
        elif edge == "west":
            lines.append(f'<rect x="{sx(die[0]) - 9:.1f}" y="{sy(high):.1f}" width="6" '
                         f'height="{max(2.0, (high - low) * scale):.1f}" fill="{colour}"/>')
            row = sy((low + high) / 2) + 4
            if west_row is not None and row > west_row - 14:
                row = west_row - 14
            west_row = row
            lines.append(f'<text x="{sx(die[0]) - 14:.1f}" y="{row:.1f}" text-anchor="end" fill="{colour}">{text}</text>')
        else:
            raise SystemExit(f"pins on the {edge} edge, which the drawing does not place labels for")

    lines.append(f'<text x="{sx((die[0] + die[2]) / 2):.1f}" y="{canvas_height - 12:.0f}" text-anchor="middle">'
                 f'{width_um:.3f} um</text>')
    lines.append(f'<text x="20" y="{margin_top + 14}">{height_um:.3f} um high</text>')
    lines.append("</svg>")
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="floorplan DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="LEF of a macro master, repeatable")
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True, help="run named in the file's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sizes = macro_sizes(args.lef)
    die, macros, pins = read_def(args.def_path, sizes)
    if not macros:
        raise SystemExit(f"no macro of the given LEF files in {args.def_path}")
    draw(die, macros, pins, {"text": args.title, "source": args.source}, args.out)
    print(f"{args.out}: {len(macros)} macros, {len(pins)} pins")


if __name__ == "__main__":
    sys.exit(main())
