#!/usr/bin/env python3
"""usage: check_slvt.py NETLIST LIMIT_PERCENT"""

import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import fail, finish, netlist_masters, read_netlist, stop

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")
MACROS = {"fakeram7_2048x39", "fakeram_256x128"}


def main(arguments):
    if len(arguments) != 2:
        print(__doc__)
        sys.exit(2)
    netlist, limit = arguments[0], float(arguments[1])
    _, _, instances = read_netlist(netlist)

    counts = {"physical": {}, "logic": {}}
    macros = 0
    for master, number in netlist_masters(instances).items():
        if master == "assign":
            continue
        if master in MACROS:
            macros += number
            continue
        match = re.fullmatch(r"\w+_ASAP7_75t_([A-Z]+)", master)
        if not match or match.group(1) not in FLAVOURS:
            fail(f"{number} instances of {master}, which is no ASAP7 LVT, RVT or SLVT cell and no known macro")
            continue
        group = "physical" if PHYSICAL.match(master) else "logic"
        flavour = FLAVOURS[match.group(1)]
        counts[group][flavour] = counts[group].get(flavour, 0) + number

    logic = sum(counts["logic"].values())
    physical = sum(counts["physical"].values())
    if logic == 0:
        stop(f"{netlist}: no standard cell counted")
    print(f"{netlist}: {macros} macros, {logic} logic cells, {physical} tap, fill and decap cells")
    print(f"{'flavour':8} {'logic':>8} {'physical':>9} {'all':>8}")
    for flavour in FLAVOURS.values():
        one, two = counts["logic"].get(flavour, 0), counts["physical"].get(flavour, 0)
        print(f"{flavour:8} {one:8d} {two:9d} {one + two:8d}")
    slvt = counts["logic"].get("SLVT", 0)
    share = 100.0 * slvt / logic
    share_all = 100.0 * (slvt + counts["physical"].get("SLVT", 0)) / (logic + physical)
    print(f"SLVT share {share:.2f}% of logic cells, {share_all:.2f}% of all cells; limit {limit:g}% of logic cells")
    if share > limit:
        fail(f"SLVT share {share:.2f}% is over {limit:g}%")
    finish("check_slvt")


if __name__ == "__main__":
    main(sys.argv[1:])
