#!/usr/bin/env python3
"""usage: check_floorplan.py BUILD_DIR [SETTINGS]

SETTINGS defaults to flow/config.tcl.
"""

import bisect
import glob
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
PIN_EDGE_LEFT = {"R0", "MX"}
failures = []
checks = {}
current = [None]


def check(name):
    current[0] = name
    checks.setdefault(name, 0)


def fail(message):
    failures.append(message)
    checks[current[0]] = checks.get(current[0], 0) + 1
    print("FAIL " + message)


def need(path):
    if not os.path.isfile(path):
        print(f"FAIL missing input {path}")
        sys.exit(1)
    return path


def tcl_settings(path):
    settings = {}
    with open(need(path)) as source:
        for line in source:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        print(f"FAIL no LEF sizes under {platform}")
        sys.exit(1)
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}}
    section = None
    statement = ""
    with open(need(path)) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(value) for value in re.findall(r"-?\d+", line)]
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.search(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    design["components"][name] = (master, status, float(x), float(y), orient)
            elif section == "PINS":
                name = statement.split()[1]
                layers = re.findall(r"LAYER (\S+)", statement)
                place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                location = (float(place.group(2)), float(place.group(3))) if place else None
                design["pins"][name] = (layers, location)
            elif section == "NETS":
                name = statement.split()[1]
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
            statement = ""
    return design


def main(build, settings=None):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    config = tcl_settings(settings or os.path.join(root, "flow", "config.tcl"))
    tech = open(need(os.path.join(root, "flow", "tech", "layers.tcl"))).read()
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    sizes = lef_sizes(platform)
    placed = read_def(os.path.join(build, "placed.def"))
    first = read_def(os.path.join(build, "5_global_place.def"))

    units = placed["units"]
    die = [value / units for value in placed["die"]]
    margin = float(config["die_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height
    print(f"core {core_width:.3f} x {core_height:.3f} um, aspect {core_height / core_width:.3f}")

    # outline
    check("outline")
    aspect = float(config["core_aspect"])
    if abs(core_height / core_width - aspect) > 0.05:
        fail(f"core aspect {core_height / core_width:.3f}, planned {aspect}")

    # utilization at the first placement and after repair
    check("utilization")
    def utilization(design):
        area = 0.0
        for master, _, _, _, _ in design["components"].values():
            if master not in sizes:
                fail(f"no LEF size for {master}")
                continue
            area += sizes[master][0] * sizes[master][1]
        return area / core_area

    target = float(config["core_utilization"])
    first_use = utilization(first)
    placed_use = utilization(placed)
    print(f"utilization {100 * first_use:.1f}% at global placement, {100 * placed_use:.1f}% placed")
    if abs(first_use - target) > 0.01:
        fail(f"utilization {100 * first_use:.1f}% at global placement, planned {100 * target:.0f}%")

    # macros
    check("macros")
    strip_master = config["strip_master"]
    staging_master = config["staging_master"]
    halo_x = float(config["macro_halo_x"])
    halo_y = float(config["macro_halo_y"])
    channel = float(config["pin_channel"])
    macros = {}
    for name, (master, status, x, y, orient) in placed["components"].items():
        if master in (strip_master, staging_master):
            width, height = sizes[master]
            index = int(re.search(r"g_bank\\?\[(\d+)\\?\]", name).group(1))
            box = (x / units, y / units, x / units + width, y / units + height)
            macros[name] = (master, index, status, box, ORIENTATIONS.get(orient, orient))
    strips = {index: (name, box, orient, status) for name, (master, index, status, box, orient) in macros.items() if master == strip_master}
    stagings = {index: (name, box, orient, status) for name, (master, index, status, box, orient) in macros.items() if master == staging_master}
    if sorted(strips) != list(range(20)) or sorted(stagings) != [0, 1]:
        fail(f"macros: strip banks {sorted(strips)}, staging banks {sorted(stagings)}")
        return
    for name, (master, index, status, box, orient) in macros.items():
        if status != "FIXED":
            fail(f"{name} is {status}, not FIXED")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            fail(f"{name} leaves the core")
    boxes = [(name, item[3]) for name, item in macros.items()]
    for i, (name_a, a) in enumerate(boxes):
        for name_b, b in boxes[i + 1:]:
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                fail(f"{name_a} overlaps {name_b}")

    # strip rows: north groups 0 to 4 and south 5 to 9, west to east, pins facing the group's channel
    for group in range(10):
        even_name, even, even_orient, _ = strips[2 * group]
        odd_name, odd, odd_orient, _ = strips[2 * group + 1]
        north = group < 5
        expected = ("MY", "R0") if north else ("R180", "MX")
        if (even_orient, odd_orient) != expected:
            fail(f"group {group}: orientations {even_orient}, {odd_orient}, planned {expected[0]}, {expected[1]}")
        if north and (abs(even[3] - core[3]) > 1e-3 or abs(odd[3] - core[3]) > 1e-3):
            fail(f"group {group} is not flush with the north core edge")
        if not north and (abs(even[1] - core[1]) > 1e-3 or abs(odd[1] - core[1]) > 1e-3):
            fail(f"group {group} is not flush with the south core edge")
        if odd[0] - even[2] < channel - 1e-3:
            fail(f"group {group}: pin channel {odd[0] - even[2]:.3f} um, planned {channel}")
        if group % 5 > 0:
            previous = strips[2 * (group - 1) + 1][1]
            if even[0] < previous[2] - 1e-3:
                fail(f"group {group} is not east of group {group - 1}")
    spine_bottom = max(box[3] for _, box, _, _ in (strips[m] for m in range(10, 20)))
    spine_top = min(box[1] for _, box, _, _ in (strips[m] for m in range(10)))
    print(f"spine {spine_top - spine_bottom:.1f} um between the rows")
    west_name, west, west_orient, _ = stagings[0]
    east_name, east, east_orient, _ = stagings[1]
    if (west_orient, east_orient) != ("MY", "R0") or east[0] - west[2] < channel - 1e-3:
        fail("staging macros do not face each other across a pin channel")
    for name, box in ((west_name, west), (east_name, east)):
        if box[1] < spine_bottom or box[3] > spine_top or box[2] > core[0] + core_width / 3:
            fail(f"{name} is not at the west end of the spine")

    # keep-outs around the macros
    check("keep-outs")
    intruders = 0
    macro_boxes = [item[3] for item in macros.values()]
    for name, (master, status, x, y, orient) in placed["components"].items():
        if master in (strip_master, staging_master) or master not in sizes:
            continue
        width, height = sizes[master]
        x1, y1 = x / units, y / units
        x2, y2 = x1 + width, y1 + height
        for box in macro_boxes:
            if x1 < box[2] + halo_x - 1e-3 and box[0] - halo_x + 1e-3 < x2 and y1 < box[3] + halo_y - 1e-3 and box[1] - halo_y + 1e-3 < y2:
                intruders += 1
                if intruders <= 5:
                    fail(f"{name} lies in a macro keep-out")
                break
    if intruders > 5:
        fail(f"{intruders} cells lie in macro keep-outs")

    # taps along each row
    check("taps")
    tap_master = config["tap_master"]
    reach = float(config["tap_reach"])
    taps = defaultdict(list)
    for master, status, x, y, orient in placed["components"].values():
        if master == tap_master:
            taps[y].append(x / units)
    for row in taps.values():
        row.sort()
    far = 0
    for name, (master, status, x, y, orient) in placed["components"].items():
        if master in (tap_master, strip_master, staging_master):
            continue
        row = taps.get(y, [])
        centre = x / units + sizes[master][0] / 2
        position = bisect.bisect_left(row, centre)
        nearest = min([abs(row[k] - centre) for k in (position - 1, position) if 0 <= k < len(row)], default=1e9)
        if nearest > reach:
            far += 1
    if far:
        fail(f"{far} cells lie over {reach} um from a tap in their row")

    # pin sides
    check("pin sides")
    die_width, die_height = die[2], die[3]
    centre = die_width / 2
    north_span = float(config["pin_span_north"]) / 2
    south_span = float(config["pin_span_south"]) / 2
    signal_layers = set()
    edge = 1.0
    for name, (layers, location) in placed["pins"].items():
        if name in ("VDD", "VSS"):
            if not layers or set(layers) - set(config["supply_layers"]):
                fail(f"supply pin {name} on {sorted(set(layers))}, planned {config['supply_layers']}")
            continue
        signal_layers.update(layers)
        if location is None:
            fail(f"port {name} is not placed")
            continue
        x, y = location[0] / units, location[1] / units
        if name.startswith("isp_"):
            ok = x <= edge and spine_bottom <= y <= spine_top
            side = "west at the spine"
        elif name.startswith("comp_"):
            ok = x >= die_width - edge and spine_bottom <= y <= spine_top
            side = "east at the spine"
        elif name.startswith(("pose_", "ring_")):
            ok = y >= die_height - edge and abs(x - centre) <= north_span
            side = "north centre"
        elif name in ("clk", "rst_n", "test_mode", "scan_en") or name.startswith(("scan_in", "scan_out")):
            ok = y <= edge and abs(x - centre) <= south_span
            side = "south centre"
        else:
            ok = False
            side = "no planned side"
        if not ok:
            fail(f"port {name} at ({x:.1f}, {y:.1f}) is not {side}")

    # routing layers
    check("routing layers")
    match = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)(?:\s+-clock\s+(M\d)-(M\d))?", tech)
    if not match:
        fail("the technology settings give no signal layers")
    else:
        top = max(int(layer[1:]) for layer in match.groups() if layer)
        if top > 7:
            fail(f"signals may reach M{top}, above M7")
    for layer in signal_layers:
        if int(layer[1:]) > 7:
            fail(f"a signal pin lies on {layer}")
    if config["supply_layers"] != ["M8", "M9"]:
        fail(f"supply pins on {config['supply_layers']}, not M8 and M9")

    # scan chains
    check("scan chains")
    components = placed["components"]
    nets = placed["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def loads(net):
        return [(instance, pin) for instance, pin in nets.get(net, []) if instance != "PIN" and pin in ("A", "SI")]

    def next_stage(net, seen):
        found = []
        for instance, pin in loads(net):
            master = components.get(instance, ("",))[0]
            if pin == "SI" and master.startswith("SDF"):
                found.append(("flop", instance))
            elif pin == "A" and re.match(r"(BUF|INV|HB)", master) and instance not in seen:
                seen.add(instance)
                found += next_stage(pin_net.get((instance, "Y")), seen)
        if ("PIN", net) in [(instance, net) for instance, _ in nets.get(net, []) if instance == "PIN"]:
            for instance, pin in nets.get(net, []):
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append(("port", pin))
        return found

    scan_flops = {name for name, item in components.items() if item[0].startswith("SDF")}
    chained = set()
    lengths = []
    count = int(config["scan_chains_core"]) + int(config["scan_chains_ring"])
    for index in range(count):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        length = 0
        end = None
        while net is not None and length <= len(scan_flops):
            stages = next_stage(net, set())
            flops = [name for kind, name in stages if kind == "flop"]
            ports = [name for kind, name in stages if kind == "port"]
            if ports:
                end = ports[0]
                break
            if len(flops) != 1:
                fail(f"chain {index} forks or breaks after {length} flops")
                break
            chained.add(flops[0])
            length += 1
            net = pin_net.get((flops[0], "QN"))
        if end != f"scan_out[{index}]":
            fail(f"chain {index} from scan_in[{index}] ends at {end}")
        lengths.append(length)
    print("chain lengths " + " ".join(str(length) for length in lengths))
    if scan_flops - chained:
        fail(f"{len(scan_flops - chained)} scan flops are on no chain")
    core_count = int(config["scan_chains_core"])
    balance = float(config["scan_balance"])
    for clock, group in (("clk", lengths[:core_count]), ("ring_clk", lengths[core_count:])):
        if not group or min(group) == 0:
            fail(f"{clock} has an empty chain or none")
        elif max(group) / min(group) > 1 + balance:
            fail(f"{clock} chains differ by more than {100 * balance:.0f}%: {min(group)} to {max(group)}")

    # scan enable reaches every SE pin through buffers and inverter pairs
    check("scan enable")
    reached = {}
    frontier = [(pin_net.get(("PIN", "scan_en")), 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in nets.get(net, []):
            master = components.get(instance, ("",))[0]
            if pin == "SE" and master.startswith("SDF"):
                reached[instance] = inversions
            elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                frontier.append((pin_net.get((instance, "Y")), inversions + master.startswith("INV")))
    missing = scan_flops - set(reached)
    inverted = [name for name, inversions in reached.items() if inversions % 2]
    if missing:
        fail(f"{len(missing)} scan flops get no scan_en")
    if inverted:
        fail(f"{len(inverted)} scan flops get an inverted scan_en")
    print(f"scan_en reaches {len(reached)} scan flops through {len(seen)} nets")


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        sys.exit(2)
    main(*sys.argv[1:])
    failed = sum(1 for count in checks.values() if count)
    print(f"{len(checks) - failed} passed, {failed} failed")
    sys.exit(1 if failures else 0)
