# GDS of a level: the routed DEF with the cells' and blocks' layouts under it
#   klayout -zz -r scripts/merge_gds.py  (KLAYOUT_DEF, KLAYOUT_GDS, LEVEL, PART_VIEWS)

import glob
import os
import sys

import pya


def fail(message):
    # KLayout ends a script's SystemExit with status 0, so a failure leaves at once with 1
    print(f"merge_gds: {message}", file=sys.stderr, flush=True)
    os._exit(1)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
level = os.environ["LEVEL"]
def_path = os.environ["KLAYOUT_DEF"]
gds_path = os.environ["KLAYOUT_GDS"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in
         ("fakeram7_256x32", "fakeram_256x128", "fakeram7_64x28", "fakeregfile_64x64")]
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
if level == "pcf_top":
    # The reader takes relative LEF paths from the DEF's folder, so every path is absolute
    lefs.append(os.path.abspath(os.path.join(os.environ["PART_VIEWS"], "pcf_part.lef")))
    cell_gds.append(os.path.abspath("build/pcf_part/6_final.gds"))
for path in lefs:
    if not os.path.isfile(path):
        fail(f"missing LEF {path}")
lefdef.lef_files = lefs

# Cells and blocks come from their GDS; the SRAMs have none and keep their LEF
cells = pya.Layout()
for path in cell_gds:
    if not os.path.exists(path):
        fail(f"missing layout {path}")
    cells.read(path)
lefdef.macro_layouts = [cells]

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cells()
if len(top) != 1:
    fail(f"expected one top cell, found {[cell.name for cell in top]}")
top = top[0]

# Every cell must have a layout, but for the SRAMs, whose views are abstract
empty = [cell.name for cell in layout.each_cell()
         if cell.bbox().empty() and not cell.name.startswith(("fakeram", "fakeregfile"))]
if empty:
    fail(f"cells without layout: {empty[:10]}")

layout.write(gds_path)
print(f"wrote {gds_path}: top {top.name}, {layout.cells()} cells")
