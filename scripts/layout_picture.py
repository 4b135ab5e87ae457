# Layout picture of a level: standard cells, SRAMs and partitions, drawn from the DEF's placement
#   klayout -zz -r scripts/layout_picture.py  (DEF, PNG, optional EXTRA_LEF and WIDTH from the environment)

import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path = os.environ["DEF"]
png_path = os.environ["PNG"]
width = int(os.environ.get("WIDTH", "1600"))

# Sizes of every master, from the LEF views
lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in
         ("fakeram7_256x32", "fakeram_256x128", "fakeram7_64x28", "fakeregfile_64x64")]
lefs += [path for path in os.environ.get("EXTRA_LEF", "").split(":") if path and os.path.exists(path)]
sizes = {}
for path in lefs:
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# Placement, one component per statement
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.S)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
picture = view.cellview(index).layout()
picture.dbu = 0.001
top = picture.create_cell("picture")
kinds = [
    ("cells", 0x8fb0d8, 0x6a8fbf),
    ("clock", 0x2e9e55, 0x1e7a3e),
    ("hold", 0xf0a030, 0xc07f1e),
    ("srams", 0xd06060, 0x8c2f2f),
    ("partitions", 0xeeeaf6, 0x5a4b8c),
    ("die", 0xffffff, 0x000000),
]
layers = {name: picture.layer(number + 1, 0) for number, (name, _, _) in enumerate(kinds)}
counts = dict.fromkeys(layers, 0)
missing = set()
for statement in components.split(";"):
    match = placed.search(statement)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    if master not in sizes:
        missing.add(master)
        continue
    width_um, height_um = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width_um, height_um = height_um, width_um
    if master.startswith(("fakeram", "fakeregfile")):
        kind = "srams"
    elif master == "pcf_part":
        kind = "partitions"
    elif name.startswith("hold"):
        kind = "hold"
    elif name.startswith(("clkbuf", "clkload")):
        kind = "clock"
    else:
        kind = "cells"
    x0 = float(x) / units
    y0 = float(y) / units
    top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x0 + width_um, y0 + height_um))
    counts[kind] += 1
if missing:
    sys.exit(f"masters without a LEF size: {sorted(missing)[:10]}")
top.shapes(layers["die"]).insert(pya.DBox(*die))

view.select_cell(top.cell_index(), index)
for number, (name, fill, frame) in enumerate(kinds):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0@{index + 1}"
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if name == "die" else 0
    node.width = 2 if name in ("die", "partitions", "srams") else 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.max_hier()

height = max(200, int(width * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(png_path, width, height)
print(f"wrote {png_path}: " + ", ".join(f"{name} {count}" for name, count in counts.items() if count))
