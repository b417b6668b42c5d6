#!/usr/bin/env python3
"""usage: eco2_gates.py SYNTH.v > gates.txt
Lists the macro clock gates of the synthesized netlist of the macro clock-gate
change, one line each: gate instance, its cell and the macro that it clocks.
Fails unless every macro is clocked by a gate of its own whose enable is the
net on the macro's ce_in, whose clock is the clk port and whose test enable
is scan_en.
"""
import re
import sys

GATE_CELL = "ICGx8DC_ASAP7_75t_L"
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def instances(path):
    found = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            line = line.rstrip("\n")
            if current is None:
                match = INSTANCE.match(line)
                if match and (match.group(1) == GATE_CELL or match.group(1).startswith("fakeram")):
                    current = (match.group(1), match.group(2).lstrip("\\").strip(), {})
                continue
            if line.strip() == ");":
                found[current[1]] = current
                current = None
                continue
            match = PIN.match(line)
            if not match:
                sys.exit(f"FAIL {path}: unparsed line in {current[1]}: {line.strip()[:80]}")
            current[2][match.group(1)] = match.group(2).strip()
    if current is not None:
        sys.exit(f"FAIL {path}: instance {current[1]} is not closed")
    return found


def main(path):
    cells = instances(path)
    macros = {name: pins for cell, name, pins in cells.values() if cell.startswith("fakeram")}
    gates = {name: pins for cell, name, pins in cells.values() if cell == GATE_CELL}
    if not macros:
        sys.exit(f"FAIL {path}: no macro")
    by_clock = {}
    for name, pins in macros.items():
        by_clock.setdefault(pins.get("clk"), []).append(name)
    clocked = {}
    for name, pins in sorted(gates.items()):
        for pin in ("CLK", "ENA", "SE", "GCLK"):
            if pin not in pins:
                sys.exit(f"FAIL gate {name} has no {pin} connection")
        if pins["CLK"] != "clk" or pins["SE"] != "scan_en":
            sys.exit(f"FAIL gate {name} is clocked by {pins['CLK']} with test enable {pins['SE']}")
        loads = by_clock.get(pins["GCLK"], [])
        if len(loads) != 1:
            sys.exit(f"FAIL gate {name} clocks {len(loads)} macros")
        macro = loads[0]
        if macros[macro].get("ce_in") != pins["ENA"]:
            sys.exit(f"FAIL gate {name} is enabled by {pins['ENA']}, macro {macro} by {macros[macro].get('ce_in')}")
        clocked[macro] = name
        print(f"gate\t{name}\t{GATE_CELL}\t{macro}")
    missing = sorted(set(macros) - set(clocked))
    if missing:
        sys.exit(f"FAIL {len(missing)} macros have no gate of their own, such as {missing[0]}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
