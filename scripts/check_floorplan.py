#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

from pending_rows import PendingError, read_rows

ROOT = Path(__file__).resolve().parent.parent

# Targets
UTILIZATION = 62.0
# The floorplan sizes the partition's core for exactly 62% of the synthesized cells and banks. Placement
# then adds its repair buffers, and the die snaps to a 0.576 um grid, which together should stay within
# 3 points. Outside that band the core is either wasted area or too full for the tree and hold buffers
# that come after placement.
UTILIZATION_BAND = 3.0
SLVT_SHARE = 28.0
HOLD_AREA_SHARE = 7.0
CHAIN_BALANCE = 2.0
CHANNEL = 12.0
PIN_CHANNEL = 6.0
# Macros snap to a 0.432 um grid, which can widen or narrow a pin channel by that much
PIN_CHANNEL_SLACK = 0.45
MACRO_HALO = 1.08
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

LEVELS = {
    "pcf_part": {
        "chains": 13,
        "top_layer": "M6",
        "pairs": ["fakeram7_256x32"],
        "macros": ["fakeram7_256x32"],
    },
    "pcf_top": {
        "chains": 56,
        "top_layer": "M7",
        "pairs": ["fakeram_256x128"],
        "macros": ["fakeram_256x128", "fakeram7_64x28", "fakeregfile_64x64", "pcf_part"],
    },
}

TOP_SOUTH = ["req_", "l2_", "res_"]
TOP_WEST = ["ahb_", "tap_", "scan_", "tex_clk", "fab_clk", "tck", "tex_rst_n", "fab_rst_n", "trst_n"]


class Failed(Exception):
    pass


class Report:
    """Items, each passed or failed. A failed item stays open where signoff/pending has a row
    floorplan/LEVEL/ITEM whose figure this one meets or betters, but a listed item that passes fails, so that
    its row is removed."""

    def __init__(self, level, rows):
        self.level, self.passed, self.failed, self.open = level, 0, 0, 0
        self.rows = {row.item: row for row in rows.values() if row.level == level}
        self.names = set()

    def item(self, name, ok, text, figure=None, bound="<="):
        """figure: the item's number that a pending row bounds, None where no row can hold the item open;
        bound: how a row bounds it, <= where a larger figure is worse and >= where a smaller one is."""
        self.names.add(name)
        row = self.rows.get(name)
        limit = row.bounds[None] if row else None
        if ok and row:
            self.fail(f"{name}: {text}; passes, so its row in signoff/pending must go")
        elif ok:
            print(f"pass {self.level} {name}: {text}")
            self.passed += 1
        elif row is None:
            self.fail(f"{name}: {text}")
        elif figure is None:
            self.fail(f"{name}: {text}; a pending row can't hold this item open")
        elif limit.operator != bound:
            self.fail(f"{name}: {text}; its pending row gives {limit}, where this figure is bounded with {bound}")
        elif not limit.holds(figure):
            self.fail(f"{name}: {text}; {figure:g} is worse than its pending row's {limit}")
        else:
            print(f"open {self.level} {name}: {text} (listed at {limit} in signoff/pending)")
            self.open += 1

    def fail(self, text):
        print(f"FAIL {self.level} {text}")
        self.failed += 1

    def unused_rows(self):
        for name, row in sorted(self.rows.items()):
            if name not in self.names:
                self.fail(f"{name}: the row {row.key} in signoff/pending names no item of this check")


def read_pending(path):
    """The rows of signoff/pending that belong to this script."""
    try:
        return read_rows(path, "floorplan")
    except PendingError as error:
        raise Failed(str(error))


def need(path, what):
    if not path.is_file():
        raise Failed(f"{what} {path} is missing")
    return path


# LEF

def read_lef(path, masters):
    name, pin, layer = None, None, None
    for line in need(path, "LEF").read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": None, "class": "", "pins": {}}
        elif name is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif words[0] == "CLASS" and pin is None:
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            masters[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
        elif pin and words[0] == "USE":
            masters[name]["pins"][pin]["use"] = words[1].rstrip(";")
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            numbers = [float(word) for word in words[1:5]]
            masters[name]["pins"][pin]["rects"].append((layer, numbers))
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            pin = None


def platform_lefs():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    files = [folder / "asap7_tech_1x_201209.lef"]
    files += [folder / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    files += sorted(folder.glob("asap7sc7p5t_DFFHQN*.lef"))
    files += [folder / f"{name}.lef" for name in ("fakeram7_256x32", "fakeram_256x128", "fakeram7_64x28", "fakeregfile_64x64")]
    return files


# DEF

def statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}", text, re.M | re.S)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = need(path, "DEF").read_text(errors="replace")
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design = {"units": units, "die": die, "components": [], "pins": [], "blockages": [], "wires": set()}

    for line in statements(text, "COMPONENTS"):
        words = line.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", line)
        design["components"].append({
            "name": words[1].replace("\\", ""), "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "at": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "orient": placed.group(4) if placed else None,
        })

    for line in statements(text, "PINS"):
        words = line.split()
        use = re.search(r"\+\s+USE\s+(\S+)", line)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", line)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
        design["pins"].append({
            "name": words[1].replace("\\", ""), "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None,
        })

    for line in statements(text, "BLOCKAGES"):
        if "PLACEMENT" in line:
            for rect in re.finditer(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line):
                design["blockages"].append([float(value) / units for value in rect.groups()])

    # Signal wiring, where the DEF is routed: the layers it uses
    for line in statements(text, "NETS"):
        design["wires"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", line))
    return design


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def pin_side(component, masters):
    """The side of the placed macro that its signal pins stand on."""
    master = masters[component["master"]]
    width, height = master["size"]
    xs = [(rect[0] + rect[2]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL" for _, rect in pin["rects"]]
    if not xs:
        return None
    left = sum(xs) / len(xs) < width / 2
    flipped = component["orient"] in ("FN", "S")
    if component["orient"] not in ("N", "FN", "S", "FS"):
        return None
    return "west" if left != flipped else "east"


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def read_settings(path):
    settings = {}
    for line in need(path, "flow settings").read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_chains(path):
    chains = []
    for line in need(path, "scan chain list").read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+) length (\d+) first (\S+) last (\S+)", line.strip())
        if not match:
            raise Failed(f"{path}: unreadable line '{line.strip()}'")
        chains.append((int(match.group(1)), int(match.group(2)), match.group(3), match.group(4)))
    return chains


def read_pin_file(path):
    order = {}
    for line in need(path, "pin file").read_text().splitlines():
        if not line or line.startswith("#") or line.startswith("edge,"):
            continue
        edge, index, port, layer = line.split(",")
        order.setdefault(edge, []).append((int(index), port))
    return {edge: [port for _, port in sorted(rows)] for edge, rows in order.items()}


# Checks

def check_level(level, args):
    target = LEVELS[level]
    report = Report(level, read_pending(args.pending))
    masters = {}
    for lef in platform_lefs() + args.lef:
        read_lef(lef, masters)
    design = read_def(args.def_file)
    settings = read_settings(args.flow / level / "setup.tcl")
    floorplan = read_settings(args.flow / level / "floorplan.tcl")
    chains = read_chains(args.chains)
    pin_order = read_pin_file(args.pins)

    missing = sorted({component["master"] for component in design["components"]} - masters.keys())
    if missing:
        raise Failed(f"no LEF for {', '.join(missing[:5])}")
    unplaced = [component["name"] for component in design["components"] if component["at"] is None]
    report.item("placed", not unplaced, f"{len(unplaced)} instances unplaced" + (f", first {unplaced[0]}" if unplaced else ""),
                len(unplaced))

    kinds = {name: master["class"] for name, master in masters.items()}
    macros = [component for component in design["components"] if kinds[component["master"]].startswith("BLOCK") and component["at"]]
    cells = [component for component in design["components"] if kinds[component["master"]].startswith("CORE") and component["at"]]
    logic = [component for component in cells if kinds[component["master"]] == "CORE" and
             not re.match(r"(TAPCELL|FILLER|DECAP)", component["master"])]

    # Macros present
    for master in target["macros"]:
        count = sum(component["master"] == master for component in macros)
        wanted = {"fakeram7_256x32": 16 if level == "pcf_part" else 0, "fakeram_256x128": 8, "fakeram7_64x28": 4,
                  "fakeregfile_64x64": 1, "pcf_part": 4}[master]
        report.item(f"macros/{master}", count == wanted, f"{count} placed, {wanted} planned")

    # Core and utilization
    die = design["die"]
    margin = float(floorplan.get("margin", "nan"))
    if margin != margin:
        raise Failed("the floorplan script sets no core margin")
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def area(component):
        width, height = masters[component["master"]]["size"]
        return width * height

    # Fillers and decaps stand only in a routed DEF, and fill what the utilization leaves
    cell_area = sum(area(cell) for cell in cells if not re.match(r"(FILLER|DECAP)", cell["master"]))
    macro_area = sum(map(area, macros))
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if level == "pcf_part":
        setting = float(floorplan.get("utilization", "nan")) * 100
        report.item("utilization/setting", abs(setting - UTILIZATION) < 0.01, f"the floorplan sizes the core at {setting:g}% (target {UTILIZATION:g}%)")
        report.item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_BAND,
                    f"{utilization:.1f}% of {core_area:.0f} um2 (cells {cell_area:.0f}, macros {macro_area:.0f}; "
                    f"target {UTILIZATION:g}% within {UTILIZATION_BAND:g} points)",
                    round(utilization, 1), "<=" if utilization > UTILIZATION else ">=")
    else:
        print(f"note {level} utilization: {utilization:.1f}% of {core_area:.0f} um2 (cells {cell_area:.0f}, macros {macro_area:.0f}), not a target")

    # Keep-outs: no cell within a macro's halo, and at the top no cell over a partition
    boxes = [(component, box(component, masters)) for component in macros]
    cell_boxes = [(cell["name"], box(cell, masters)) for cell in cells]
    halos = [(macro["name"], grown(outline, MACRO_HALO - 0.001)) for macro, outline in boxes]
    intruders = [(name, macro) for name, outline in cell_boxes for macro, halo in halos if overlap(outline, halo)]
    report.item("keepout/halo", not intruders, f"{len(intruders)} cells within {MACRO_HALO} um of a macro"
                + (f", first {intruders[0][0]} at {intruders[0][1]}" if intruders else ""), len(intruders))
    outside = [name for name, outline in cell_boxes if not (core[0] - 0.001 <= outline[0] and outline[2] <= core[2] + 0.001
                                                             and core[1] - 0.001 <= outline[1] and outline[3] <= core[3] + 0.001)]
    report.item("keepout/core", not outside, f"{len(outside)} cells outside the core" + (f", first {outside[0]}" if outside else ""),
                len(outside))
    if level == "pcf_top":
        partitions = sorted((outline for component, outline in boxes if component["master"] == "pcf_part"), key=lambda rect: rect[0])
        covered = [any(block[0] <= part[0] and block[1] <= part[1] and block[2] >= part[2] and block[3] >= part[3]
                       for block in design["blockages"]) for part in partitions]
        report.item("keepout/partitions", partitions and all(covered), f"{sum(covered)} of {len(partitions)} partitions under a placement blockage"
                    + ("" if all(covered) else " (is the partition LEF the one that the top was placed with?)"),
                    len(covered) - sum(covered) if partitions else None)
        if partitions:
            strip_top = min(part[1] for part in partitions) - 10.0
            low = [component["name"] for component, outline in boxes if component["master"] != "pcf_part" and outline[1] < strip_top]
            report.item("keepout/hub_strip", not low, f"{len(low)} macros reach below {strip_top:.1f} um into the hub strip"
                        + (f", first {low[0]}" if low else ""), len(low))

    # Channels between partitions and along the die's edges
    if level == "pcf_top":
        gaps = []
        if partitions:
            gaps.append(("west edge", partitions[0][0] - die[0]))
            gaps.append(("east edge", die[2] - partitions[-1][2]))
            gaps.append(("north edge", die[3] - max(part[3] for part in partitions)))
        for one, two in zip(partitions, partitions[1:]):
            between = [outline for component, outline in boxes if component["master"] != "pcf_part" and one[2] <= outline[0] and outline[2] <= two[0]]
            if not between:
                gaps.append((f"partitions at {one[0]:.1f} and {two[0]:.1f}", two[0] - one[2]))
        wide = [f"{name} {gap:.2f} um" for name, gap in gaps if gap > CHANNEL + 0.001]
        widest = max((gap for _, gap in gaps), default=0)
        report.item("channels", len(partitions) == 4 and len(gaps) == 5 and not wide,
                    f"{len(gaps)} channels, widest {widest:.2f} um (at most {CHANNEL:g})"
                    + (f"; too wide: {', '.join(wide)}" if wide else ""),
                    round(widest, 2) if len(partitions) == 4 and len(gaps) == 5 else None)

    # Macro orientation: facing pairs that share a pin channel
    for master in target["pairs"]:
        placed = [(component, outline) for component, outline in boxes if component["master"] == master]
        unpaired = []
        for component, outline in placed:
            side = pin_side(component, masters)
            partner = None
            for other, other_outline in placed:
                if other is component or abs(other_outline[1] - outline[1]) > 0.01:
                    continue
                gap = other_outline[0] - outline[2] if side == "east" else outline[0] - other_outline[2]
                facing = pin_side(other, masters) == ("west" if side == "east" else "east")
                if facing and abs(gap - PIN_CHANNEL) <= PIN_CHANNEL_SLACK:
                    partner = other
            if partner is None:
                unpaired.append(f"{component['name']} ({component['orient']}, pins {side})")
        report.item(f"orientation/{master}", placed and not unpaired,
                    f"{len(placed) - len(unpaired)} of {len(placed)} in facing pairs with a {PIN_CHANNEL:g} um pin channel"
                    + (f"; unpaired: {', '.join(unpaired[:4])}" if unpaired else ""), len(unpaired) if placed else None)

    # Pins: sides, layers and the pin file's order
    signal_pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    unplaced_pins = [pin["name"] for pin in signal_pins if pin["at"] is None]
    report.item("pins/placed", not unplaced_pins, f"{len(unplaced_pins)} signal pins unplaced", len(unplaced_pins))

    def edge_of(pin):
        x, y = pin["at"]
        return "south" if abs(y - die[1]) < 0.5 else "north" if abs(y - die[3]) < 0.5 else "west" if abs(x - die[0]) < 0.5 else "east" if abs(x - die[2]) < 0.5 else "inside"

    placed_pins = [pin for pin in signal_pins if pin["at"]]
    if level == "pcf_part":
        wrong = [f"{pin['name']} ({edge_of(pin)}, {pin['layer']})" for pin in placed_pins if edge_of(pin) != "south" or pin["layer"] not in ("M3", "M5")]
        report.item("pins/sides", not wrong, f"{len(placed_pins) - len(wrong)} of {len(placed_pins)} signal pins on the south edge on M3 or M5"
                    + (f"; others: {', '.join(wrong[:4])}" if wrong else ""), len(wrong))
    else:
        def group(name, prefixes):
            return next((prefix for prefix in prefixes if name == prefix or prefix.endswith("_") and name.startswith(prefix)), None)
        wrong = [f"{pin['name']} ({edge_of(pin)})" for pin in placed_pins
                 if not (edge_of(pin) == "south" and group(pin["name"], TOP_SOUTH) or edge_of(pin) == "west" and group(pin["name"], TOP_WEST))]
        report.item("pins/sides", not wrong, f"{len(placed_pins) - len(wrong)} of {len(placed_pins)} signal pins on their planned edge"
                    + (f"; others: {', '.join(wrong[:4])}" if wrong else ""), len(wrong))
        south = sorted((pin for pin in placed_pins if edge_of(pin) == "south"), key=lambda pin: pin["at"][0])
        groups = [group(pin["name"], TOP_SOUTH) for pin in south]
        runs = [name for index, name in enumerate(groups) if index == 0 or groups[index - 1] != name]
        report.item("pins/south_order", runs == TOP_SOUTH, f"south edge from west to east: {', '.join(str(name) for name in runs)}")
        high = max((layer_index(pin["layer"]) for pin in placed_pins), default=-1)
        report.item("pins/layers", high <= layer_index(target["top_layer"]), f"highest pin layer {LAYERS[high] if high >= 0 else 'none'}")
    for edge, ports in pin_order.items():
        along = sorted((pin for pin in placed_pins if edge_of(pin) == edge), key=lambda pin: pin["at"][0] if edge in ("south", "north") else pin["at"][1])
        names = [pin["name"] for pin in along]
        first = next((index for index, (one, two) in enumerate(zip(names, ports)) if one != two), None)
        if first is None and len(names) != len(ports):
            first = min(len(names), len(ports))
        same = names == ports
        misplaced = sum(one != two for one, two in zip(names, ports)) + abs(len(names) - len(ports))
        report.item(f"pins/order/{edge}", same, f"{len(names)} pins in the pin file's order" if same else
                    f"{len(names)} pins against {len(ports)} in the pin file, {misplaced} out of place, first difference at {first}: "
                    f"{names[first] if first < len(names) else '-'} for {ports[first] if first < len(ports) else '-'}",
                    misplaced)

    # Routing layers: the flow's settings, and any signal wiring already in the DEF
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key)
        if value is None:
            raise Failed(f"the flow's settings give no {key}")
        low, high = value.split("-")
        report.item(f"layers/{key}", layer_index(low) >= 1 and 0 <= layer_index(high) <= layer_index(target["top_layer"]),
                    f"{value} (signals from M2, at most {target['top_layer']}; M8 and M9 carry the grid alone)")
    above = sorted(layer for layer in design["wires"] if layer_index(layer) > layer_index(target["top_layer"]))
    report.item("layers/wires", not above, f"signal wiring on {', '.join(sorted(design['wires'])) or 'no layer yet'}"
                + (f"; above {target['top_layer']}: {', '.join(above)}" if above else ""), len(above))

    # Scan chains
    wanted = int(settings.get("scan_chains", -1))
    report.item("chains/setting", wanted == target["chains"], f"the flow builds {wanted} chains, the plan {target['chains']}")
    report.item("chains/count", len(chains) == target["chains"], f"{len(chains)} chains listed, {target['chains']} planned")
    lengths = [length for _, length, _, _ in chains]
    if lengths and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        report.item("chains/balance", spread <= CHAIN_BALANCE, f"lengths {min(lengths)} to {max(lengths)}, {spread:.2f}% apart (at most {CHAIN_BALANCE:g}%)",
                    round(spread, 2))
    else:
        report.item("chains/balance", False, "a chain is empty or none is listed")
    ends = [name for _, _, first, last in chains for name in (first, last) if re.search(r"sync", name)]
    report.item("chains/ends", not ends, f"{len(ends)} chains start or end on a synchronizer" + (f", first {ends[0]}" if ends else ""),
                len(ends))

    # Threshold flavours and hold buffers
    slvt = sum(component["master"].endswith("_SL") for component in logic)
    share = 100.0 * slvt / max(1, len(logic))
    report.item("slvt", logic and share <= SLVT_SHARE, f"{slvt} of {len(logic)} cells SLVT, {share:.1f}% (at most {SLVT_SHARE:g}%)",
                round(share, 1) if logic else None)
    if level == "pcf_top":
        part_logic = [component for component in read_def(args.part_def)["components"]
                      if component["at"] and kinds.get(component["master"]) == "CORE"
                      and not re.match(r"(TAPCELL|FILLER|DECAP)", component["master"])]
        part_slvt = sum(component["master"].endswith("_SL") for component in part_logic)
        copies = sum(component["master"] == "pcf_part" for component in macros)
        block_slvt = slvt + copies * part_slvt
        block_cells = len(logic) + copies * len(part_logic)
        block_share = 100.0 * block_slvt / max(1, block_cells)
        report.item("slvt_block", part_logic and copies == 4 and block_share <= SLVT_SHARE,
                    f"whole block (top and {copies} partitions of {part_slvt} SLVT in {len(part_logic)} cells, "
                    f"{100.0 * part_slvt / max(1, len(part_logic)):.1f}%): {block_slvt} of {block_cells} cells SLVT, "
                    f"{block_share:.1f}% (at most {SLVT_SHARE:g}%)", round(block_share, 1) if part_logic and copies == 4 else None)
    hold = sum(area(component) for component in logic if re.search(r"(^|[./])hold\d+$", component["name"]))
    logic_area = sum(map(area, logic))
    hold_share = 100.0 * hold / max(1e-9, logic_area)
    report.item("hold_buffers", logic and hold_share < HOLD_AREA_SHARE,
                f"{hold:.1f} um2 of {logic_area:.0f} um2 cell area, {hold_share:.2f}% (under {HOLD_AREA_SHARE:g}%)",
                round(hold_share, 2) if logic else None)
    report.unused_rows()
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", type=Path, help="placed DEF (default build/LEVEL/3_place.def)")
    parser.add_argument("--chains", type=Path, help="chain list (default build/LEVEL/scan_chains.txt)")
    parser.add_argument("--flow", type=Path, default=ROOT / "flow", help="folder of the flow's scripts")
    parser.add_argument("--pins", type=Path, help="pin file (default doc/pins/LEVEL.csv)")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="more LEF, such as the partition's at the top")
    parser.add_argument("--part-def", type=Path, help="the partition's routed DEF, for the whole block's figures at the top "
                        "(default build/pcf_part/6_final.def)")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff/pending", help="list of known misses")
    args = parser.parse_args()
    build = ROOT / "build" / args.level
    args.def_file = args.def_file or build / "3_place.def"
    args.chains = args.chains or build / "scan_chains.txt"
    args.pins = args.pins or ROOT / "doc/pins" / f"{args.level}.csv"
    args.part_def = args.part_def or ROOT / "build/pcf_part/6_final.def"
    if args.level == "pcf_top" and not any(path.name == "pcf_part.lef" for path in args.lef):
        views = [ROOT / "build/pcf_part/views/pcf_part.lef", ROOT / "build/pcf_part/abstract/pcf_part.lef"]
        args.lef.append(next((path for path in views if path.is_file()), views[0]))

    try:
        report = check_level(args.level, args)
    except Failed as failure:
        print(f"FAIL {args.level}: {failure}")
        print("0 passed, 1 failed")
        return 1
    print(f"{report.passed} passed, {report.failed} failed, {report.open} open")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
