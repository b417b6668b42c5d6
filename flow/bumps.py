"""usage: bumps.py FINAL.def

Prints the supply feed points for the sign-off configuration's [power] table.
Each rail has bumps on a square grid of BUMP_PITCH, every bump centred on an
M9 strap of its own net, with the VSS grid offset from the VDD grid by half a
pitch in y and onto the nearest VSS strap in x. A bump is a pad of BUMP_PAD
square, so it feeds its strap at three points along the pad.
"""

import re
import sys

BUMP_PITCH = 43.2
BUMP_PAD = 16.0
EDGE = 8.0


def straps(def_path):
    units = 1000.0
    found = {"VDD": [], "VSS": []}
    net = None
    section = False
    with open(def_path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            if words[0] == "SPECIALNETS":
                section = True
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                break
            if not section:
                continue
            if words[0] == "-":
                net = words[1]
            match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if match and net in found:
                width, x1, y1, x2, y2 = match.groups()
                if x2 == "*" or int(x2) == int(x1):
                    found[net].append(int(x1) / units)
        die = None
    with open(def_path) as source:
        for line in source:
            if line.startswith("DIEAREA"):
                numbers = [int(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
                break
    return {net: sorted(set(xs)) for net, xs in found.items()}, die


def grid(columns, die, first_y):
    width, height = die
    points = []
    xs = []
    for x in columns:
        if x < EDGE or x > width - EDGE:
            continue
        if not xs or x - xs[-1] >= BUMP_PITCH - 1e-6:
            xs.append(x)
    y = first_y
    while y <= height - EDGE:
        for x in xs:
            for step in (-BUMP_PAD / 2 + 1.0, 0.0, BUMP_PAD / 2 - 1.0):
                points.append((x, round(y + step, 3)))
        y += BUMP_PITCH
    return points


def main(def_path):
    columns, die = straps(def_path)
    vdd = columns["VDD"]
    vss_start = [x for x in columns["VSS"] if x > vdd[0] + BUMP_PITCH / 2 - 1e-6]
    feeds = {
        "VDD": grid(vdd, die, EDGE + BUMP_PAD / 2),
        "VSS": grid([vss_start[0]] + [x for x in columns["VSS"] if x > vss_start[0]], die, EDGE + BUMP_PAD / 2 + BUMP_PITCH / 2),
    }
    print(f"# bumps at a {BUMP_PITCH} um pitch for each rail, {BUMP_PAD} um pads, three feed points each")
    for net, points in feeds.items():
        items = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{items}]")


if __name__ == "__main__":
    main(sys.argv[1])
