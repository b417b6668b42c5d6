#!/usr/bin/env python3
"""usage: check_outline.py FLOORPLAN_DEF LAYOUT_DEF"""

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import fail, finish, need, stop, tcl_settings
from check_floorplan import lef_sizes, read_def

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
TOLERANCE_UM = 0.005


def outline(path):
    units = die = None
    rows = []
    with open(need(path)) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("ROW "):
                match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                if not match:
                    stop(f"{path}: unparsed row '{line.strip()}'")
                x, y, columns, lines, step_x, step_y = (int(value) for value in match.groups())
                rows.append((x, y, x + columns * step_x, y + max(lines * step_y, 1)))
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        stop(f"{path}: no UNITS or DIEAREA")
    if len(die) != 4:
        fail(f"{path}: the die has {len(die) // 2} corners, not a rectangle")
        die = die[:4]
    if not rows:
        stop(f"{path}: no ROW")
    return units, [value / units for value in die], rows


def main(arguments):
    if len(arguments) != 2:
        print(__doc__)
        sys.exit(2)
    floorplan_def, layout_def = arguments
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    config = tcl_settings(os.path.join(root, "flow", "config.tcl"))
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")

    # the outline is set at the floorplan and never moves
    _, planned_die, _ = outline(floorplan_def)
    units, die, rows = outline(layout_def)
    site_height = min(row[3] - row[1] for row in rows)
    core = (min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[2] for row in rows) / units, max(row[1] for row in rows) / units + site_height / units)
    width, height = core[2] - core[0], core[3] - core[1]
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {width:.3f} x {height:.3f} um from the rows")
    if any(abs(a - b) > TOLERANCE_UM for a, b in zip(die, planned_die)):
        fail(f"die {die} differs from the floorplan's {planned_die}")
    margin = float(config["die_margin"])
    for side, (inner, outer) in zip(("west", "south", "east", "north"), zip(core, die)):
        if abs(abs(inner - outer) - margin) > 0.27:
            fail(f"core {side} edge lies {abs(inner - outer):.3f} um inside the die, planned {margin}")

    # aspect and frozen size
    aspect = float(config["core_aspect"])
    print(f"aspect {height / width:.3f}, planned {aspect}")
    if abs(height / width - aspect) > 0.05:
        fail(f"core aspect {height / width:.3f}, planned {aspect}")
    frozen = config.get("core_size")
    if isinstance(frozen, list) and len(frozen) == 2:
        if abs(width - float(frozen[0])) > 0.3 or abs(height - float(frozen[1])) > 0.3:
            fail(f"core {width:.3f} x {height:.3f} um, frozen at {frozen[0]} x {frozen[1]}")
    else:
        print("core size not frozen yet, derived from the netlist")

    # utilization as the specification defines it, with and without physical-only cells
    sizes = lef_sizes(platform)
    design = read_def(layout_def)
    declared = None
    with open(layout_def) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                break
    if declared is None:
        stop(f"{layout_def}: no COMPONENTS section")
    if len(design["components"]) != declared:
        fail(f"{declared - len(design['components'])} of {declared} components are unplaced or unparsed")
    areas = {"cells": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
    for name, (master, status, *_rest) in design["components"].items():
        if master not in sizes:
            fail(f"no LEF size for {master}")
            continue
        area = sizes[master][0] * sizes[master][1]
        if master in (config["strip_master"], config["staging_master"]):
            areas["macros"] += area
        elif FILL.match(master):
            areas["fill"] += area
        elif PHYSICAL.match(master):
            areas["taps"] += area
        else:
            areas["cells"] += area
    core_area = width * height
    if areas["cells"] == 0 or areas["macros"] == 0:
        stop(f"{layout_def}: no placed cells or macros")
    logic = 100 * (areas["cells"] + areas["macros"]) / core_area
    with_taps = 100 * (areas["cells"] + areas["taps"] + areas["macros"]) / core_area
    print(f"cells {areas['cells']:.1f}, taps {areas['taps']:.1f}, fill and decap {areas['fill']:.1f}, "
          f"macros {areas['macros']:.1f} um2 in a core of {core_area:.1f} um2")
    print(f"utilization {logic:.1f}% of cells and macros, {with_taps:.1f}% with taps, "
          f"planned {100 * float(config['core_utilization']):.0f}% at the first placement")
    finish("check_outline")


if __name__ == "__main__":
    main(sys.argv[1:])
