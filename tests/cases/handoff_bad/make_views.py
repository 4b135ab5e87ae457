#!/usr/bin/env python3
"""Writes a hand-made two-level design's build folder, constraints, pin files and port timing reports."""

import sys
from pathlib import Path

import klayout.db as db

work = Path(sys.argv[1])

# Each level: die in um, signal pins as (name, direction, layer, edge, offset along the edge in um)
LEVELS = {
    "pcf_part": ((10.0, 10.0), [("a", "input", "M3", "south", 1.0), ("b", "output", "M3", "south", 3.0)]),
    "pcf_top": ((40.0, 20.0), [("x", "input", "M4", "west", 2.0), ("y", "output", "M4", "west", 5.0)]),
}
BODY = {
    "pcf_part": ["  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y(b));"],
    "pcf_top": ["  wire middle;", "  pcf_part u_part0 (.a(x), .b(middle));", "  BUFx2_ASAP7_75t_R u_buffer (.A(middle), .Y(y));"],
}


def pin_box(edge, offset, die):
    low, high = round(offset * 1000) - 12, round(offset * 1000) + 12
    if edge == "south":
        return (low, 0, high, 84)
    return (0, low, 84, high)


for level, (die, pins) in LEVELS.items():
    build = work / "build" / level
    (build / "views").mkdir(parents=True, exist_ok=True)
    width, height = (round(side * 1000) for side in die)
    boxes = {name: pin_box(edge, offset, die) for name, _, _, edge, offset in pins}

    lef = ["VERSION 5.8 ;", f"MACRO {level}", "  CLASS BLOCK ;", f"  SIZE {die[0]} BY {die[1]} ;"]
    for name, direction, layer, _, _ in pins:
        box = " ".join(f"{value / 1000:g}" for value in boxes[name])
        lef += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                f"      LAYER {layer} ;", f"        RECT  {box} ;", "    END", f"  END {name}"]
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lef += [f"  PIN {name}", f"    USE {use} ;", "    DIRECTION INOUT ;", "    PORT", "      LAYER M6 ;",
                f"        RECT  0 1 {die[0]} 1.2 ;", "    END", f"  END {name}"]
    lef += [f"END {level}", "END LIBRARY"]
    (build / "views" / f"{level}.lef").write_text("\n".join(lef) + "\n")

    pin_statements = []
    for name, direction, layer, _, _ in pins:
        x0, y0, x1, y1 = boxes[name]
        center = ((x0 + x1) // 2, (y0 + y1) // 2)
        pin_statements += [f"    - {name} + NET {name} + DIRECTION {direction.upper()} + USE SIGNAL", "      + PORT",
                           f"        + LAYER {layer} ( {x0 - center[0]} {y0 - center[1]} ) ( {x1 - center[0]} {y1 - center[1]} )",
                           f"        + FIXED ( {center[0]} {center[1]} ) N ;"]
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin_statements += [f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}", "      + PORT",
                           f"        + LAYER M6 ( 0 0 ) ( {width} 200 )", "        + FIXED ( 0 1000 ) N ;"]
    definition = ["VERSION 5.8 ;", f"DESIGN {level} ;", "UNITS DISTANCE MICRONS 1000 ;",
                  f"DIEAREA ( 0 0 ) ( {width} {height} ) ;", f"PINS {len(pins) + 2} ;"] + pin_statements + \
        ["END PINS", "END DESIGN"]
    (build / "6_final.def").write_text("\n".join(definition) + "\n")

    ports = [name for name, *_ in pins]
    netlist = [f"module {level} ({', '.join(ports)});"] + [f"  {direction} {name};" for name, direction, *_ in pins]
    (build / "6_final.v").write_text("\n".join(netlist + BODY[level] + ["endmodule"]) + "\n")
    (build / "6_final.spef").write_text(f'*SPEF "IEEE 1481-1998"\n*DESIGN "{level}"\n')

    for corner in ("ss", "tt", "ff"):
        liberty = [f"library ({level}_{corner}) {{", f"  cell ({level}) {{"]
        for name, direction, *_ in pins:
            liberty += [f'    pin("{name}") {{', f"      direction : {direction};"]
            if direction == "output":
                liberty += ["      timing() {", f'        related_pin : "{ports[0]}";', "        timing_type : combinational;",
                            "      }"]
            liberty.append("    }")
        liberty += ["  }", "}"]
        (build / "views" / f"{level}_{corner}.lib").write_text("\n".join(liberty) + "\n")

    pin_file = ["# hand-made", "edge,order,port,layer"]
    pin_file += [f"{edge},{order},{name},{layer}" for order, (name, _, layer, edge, _) in enumerate(pins)]
    (work / "pins").mkdir(exist_ok=True)
    (work / "pins" / f"{level}.csv").write_text("\n".join(pin_file) + "\n")
    (work / "constraints" / level).mkdir(parents=True, exist_ok=True)
    (work / "constraints" / level / "func.sdc").write_text(f"# {level} functional mode\n")

# GDS: a buffer cell, the partition around it, and the top around both
layout = db.Layout()
layout.dbu = 0.00025
buffer = layout.create_cell("BUFx2_ASAP7_75t_R")
buffer.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 2000, 1000))
part = layout.create_cell("pcf_part")
part.insert(db.CellInstArray(buffer.cell_index(), db.Trans(4000, 4000)))
part.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 40000, 40000))
layout.write(str(work / "build" / "pcf_part" / "6_final.gds"))
top = layout.create_cell("pcf_top")
top.insert(db.CellInstArray(part.cell_index(), db.Trans(8000, 8000)))
top.insert(db.CellInstArray(buffer.cell_index(), db.Trans(100000, 4000)))
layout.write(str(work / "build" / "pcf_top" / "6_final.gds"))

# Port timing: the views agree with the flat design at both corners
timing = work / "timing"
timing.mkdir(exist_ok=True)
for corner in ("ss", "ff"):
    for session in ("flat", "part_model", "top_model"):
        lines = [f"session {session} corner {corner}", "clocks",
                 "  clock tex_clk period_ps 694.400 uncertainty_ps 20.832 source tex_clk", "ports",
                 "  port x input arrival_ps 300.00 required_ps 650.00 slack_ps 350.00 slew_rise_ps 10.00 "
                 "slew_fall_ps 10.00 load_ff 0.000 clock tex_clk bound check",
                 "  port y output arrival_ps 400.00 required_ps 600.00 slack_ps 200.00 slew_rise_ps 12.00 "
                 "slew_fall_ps 12.00 load_ff 4.000 clock tex_clk bound output_delay",
                 "partition_pins"]
        if session != "top_model":
            lines += ["  pin u_part0/a input slack_ps 120.00", "  pin u_part0/b output slack_ps 140.00"]
        lines.append("end")
        (timing / f"{session}_{corner}.txt").write_text("\n".join(lines) + "\n")
