import glob
import os
import re
import struct
import sys
import zlib

import numpy as np

SCALE = 2.0  # pixels per micron
COLOURS = {
    "background": (255, 255, 255),
    "core": (235, 235, 235),
    "macro": (150, 190, 230),
    "macro_edge": (40, 70, 120),
    "pin_edge": (200, 40, 40),
    "flop": (230, 140, 30),
    "logic": (70, 160, 80),
    "buffer": (120, 100, 200),
    "tap": (190, 190, 190),
    "region": (150, 40, 150),
    "clock": (0, 0, 0),
    "VDD": (200, 40, 40),
    "VSS": (40, 40, 200),
    "port": (0, 0, 0),
}


def lef_sizes(platform):
    sizes = {}
    blocks = set()
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(name)
    return sizes, blocks


def read_def(path):
    design = {"components": [], "pins": [], "straps": [], "regions": [], "clock_wires": []}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "REGIONS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            if section is None:
                continue
            statement += " " + line.strip()
            if section == "SPECIALNETS":
                match = re.search(r"(?:ROUTED|NEW) (M8|M9) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match and "STRIPE" in line:
                    design["straps"].append((current_net,) + match.groups())
                if line.strip().startswith("- "):
                    current_net = words[1]
                statement = ""
                continue
            if not statement.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if match:
                    design["components"].append(match.groups())
            elif section == "PINS":
                match = re.search(r"- (\S+) .*LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                if match:
                    design["pins"].append(match.groups())
            elif section == "NETS":
                # wires of the clock trees, as segments between two points
                if re.match(r"\s*- (clknet_|macro_clock_)", statement):
                    for x1, y1, x2, y2 in re.findall(r"\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
                        design["clock_wires"].append((x1, y1, x2, y2))
            elif section == "REGIONS":
                numbers = [float(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for value in value]
                if len(numbers) == 4:
                    design["regions"].append(numbers)
            statement = ""
    return design


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main(def_path, png_path):
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    sizes, blocks = lef_sizes(platform)
    design = read_def(def_path)
    units = design["units"]
    die = [value / units for value in design["die"]]
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = COLOURS["background"]

    def box(x1, y1, x2, y2, colour, alpha=1.0):
        column1, column2 = sorted((int(x1 * SCALE), max(int(x2 * SCALE), int(x1 * SCALE) + 1)))
        row1, row2 = sorted((height - int(y2 * SCALE), height - int(y1 * SCALE)))
        row2 = max(row2, row1 + 1)
        region = image[max(row1, 0):min(row2, height), max(column1, 0):min(column2, width)]
        region[:] = (1 - alpha) * region + alpha * np.array(colour)

    macros = []
    cells = []
    for name, master, x, y, orient in design["components"]:
        size_x, size_y = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        x = float(x) / units
        y = float(y) / units
        if master in blocks:
            macros.append((x, y, size_x, size_y, orient))
        else:
            cells.append((master, x, y, size_x, size_y))

    cell_x = [x for _, x, _, _, _ in cells] + [x + w for _, x, _, w, _ in cells]
    core = (min(cell_x), die[1] + 1.08, max(cell_x), die[3] - 1.08) if cells else die
    box(*core, COLOURS["core"])
    for x, y, size_x, size_y, orient in macros:
        box(x, y, x + size_x, y + size_y, COLOURS["macro_edge"])
        box(x + 0.5, y + 0.5, x + size_x - 0.5, y + size_y - 0.5, COLOURS["macro"])
        # the pins lie on the left edge in R0 and MX (N, FS), on the right in MY and R180 (FN, S)
        edge = x if orient in ("N", "FS") else x + size_x - 1.0
        box(edge, y, edge + 1.0, y + size_y, COLOURS["pin_edge"])
    for master, x, y, size_x, size_y in cells:
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master.startswith("TAPCELL"):
            kind = "tap"
        elif re.match(r"(SDF|DFF|ICG)", master):
            kind = "flop"
        elif re.match(r"(BUF|INV|HB)", master):
            kind = "buffer"
        else:
            kind = "logic"
        box(x, y, x + size_x, y + size_y, COLOURS[kind])
    for x1, y1, x2, y2 in design["regions"]:
        for edge in ((x1, y1, x2, y1), (x1, y2, x2, y2), (x1, y1, x1, y2), (x2, y1, x2, y2)):
            box(edge[0] / units, edge[1] / units, edge[2] / units + 0.5, edge[3] / units + 0.5, COLOURS["region"])
    for net, layer, strap_width, x1, y1, x2, y2 in design["straps"]:
        half = float(strap_width) / units / 2
        x1 = float(x1) / units
        y1 = float(y1) / units
        x2 = x1 if x2 == "*" else float(x2) / units
        y2 = y1 if y2 == "*" else float(y2) / units
        colour = COLOURS.get(net, COLOURS["VDD"])
        box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half, colour, 0.35)
    for x1, y1, x2, y2 in design["clock_wires"]:
        x1 = float(x1) / units
        y1 = float(y1) / units
        x2 = x1 if x2 == "*" else float(x2) / units
        y2 = y1 if y2 == "*" else float(y2) / units
        box(min(x1, x2), min(y1, y2), max(x1, x2) + 0.5, max(y1, y2) + 0.5, COLOURS["clock"])
    for name, layer, lx, ly, ux, uy, x, y in design["pins"]:
        x = float(x) / units
        y = float(y) / units
        box(x - 1.0, y - 1.0, x + 1.0, y + 1.0, COLOURS["port"])
    write_png(png_path, image)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
