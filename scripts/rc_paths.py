#!/usr/bin/env python3
"""usage: rc_paths.py OUT_DIR [LAYER_RC]

OUT_DIR holds what rc_paths.tcl wrote, LAYER_RC the wire RC file of the flow
(flow/tech/layer_rc.tcl). Writes path_nets.csv and path_ends.csv there.
"""

import collections
import csv
import os
import re
import sys

UNITS = {"FF": 1.0, "PF": 1000.0, "OHM": 1.0, "KOHM": 1000.0}
# capacitance of one via with its landing pads, from the layer RC fit
VIA_CAP_FF = 0.033
Parasitics = collections.namedtuple("Parasitics", "total ground coupling resistance")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_table(path):
    with open(path) as source:
        header = source.readline().lstrip("#").split()
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in source if line.strip()]


def read_spef(path, wanted):
    """Capacitance in fF, split into ground and coupling, and summed
    resistance in ohm, of the wanted nets."""
    names = {}
    found = {}
    cap_scale = res_scale = None
    section = None
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                cap_scale = float(words[1]) * UNITS[words[2].upper()]
            elif words[0] == "*R_UNIT":
                res_scale = float(words[1]) * UNITS[words[2].upper()]
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] == "*D_NET":
                name = unescape(names.get(words[1], words[1]))
                net = name if name in wanted else None
                if net:
                    found[net] = [float(words[2]), 0.0, 0.0, 0.0]
                section = None
            elif net is None:
                if section == "map" and len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                elif section == "map" and words[0].startswith("*"):
                    section = None
            elif words[0] in ("*CAP", "*RES"):
                section = words[0]
            elif words[0] in ("*CONN", "*END"):
                section = None
            elif section == "*CAP":
                found[net][1 if len(words) == 3 else 2] += float(words[-1])
            elif section == "*RES":
                found[net][3] += float(words[3])
    return {name: Parasitics(total * cap_scale, ground * cap_scale, coupling * cap_scale, resistance * res_scale)
            for name, (total, ground, coupling, resistance) in found.items()}


def read_layer_rc(path):
    layers = {}
    vias = {}
    wire = {}
    for line in open(path):
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            layers[match.group(1)] = (1000 * float(match.group(2)), float(match.group(3)))
        match = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
        if match:
            vias[match.group(1)] = 1000 * float(match.group(2))
        match = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            wire[match.group(1)] = (1000 * float(match.group(2)), float(match.group(3)))
    return layers, vias, wire


def stages(points, launch):
    """Delay of each net's stage: the driving cell's arc and the wire to the
    next pin on the path, keyed by net."""
    found = collections.OrderedDict()
    previous = launch
    for index, point in enumerate(points):
        if point["direction"] != "output":
            previous = float(point["arrival"])
            continue
        arrival = float(point["arrival"])
        following = float(points[index + 1]["arrival"]) if index + 1 < len(points) else arrival
        found[point["net"]] = {"cell": arrival - previous, "wire": following - arrival,
                               "slew": float(points[index + 1]["slew"]) if index + 1 < len(points) else 0.0,
                               "wire_cap": float(point["wire_cap"]), "pin": point["pin"]}
    return found


def main(arguments):
    if len(arguments) not in (1, 2):
        print(__doc__)
        sys.exit(2)
    out = arguments[0]
    layer_rc = arguments[1] if len(arguments) == 2 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "flow", "tech", "layer_rc.tcl")
    layout, spef, period = open(os.path.join(out, "source.txt")).read().split()
    layers, vias, wire = read_layer_rc(layer_rc)

    endpoints = read_table(os.path.join(out, "endpoints.txt"))
    ends = {(row["endpoint"], row["path"], row["parasitics"]): row for row in read_table(os.path.join(out, "path_ends.txt"))}
    points = collections.defaultdict(list)
    for row in read_table(os.path.join(out, "path_points.txt")):
        points[(row["endpoint"], row["path"], row["parasitics"])].append(row)
    geometry = {row["net"]: row for row in read_table(os.path.join(out, "path_nets.txt"))}
    estimated = read_spef(os.path.join(out, "estimated.spef"), geometry)
    extracted = read_spef(spef, geometry)
    layer_names = [name for name in layers if name in next(iter(geometry.values()))]
    cut_names = [name for name in vias if name in next(iter(geometry.values()))]

    # The path that carries the difference: for a pessimistic estimate the
    # estimate's worst path, for an optimistic one the extraction's, so that
    # the same-path difference is at least the endpoint's.
    end_rows = []
    net_rows = []
    for endpoint in endpoints:
        name = endpoint["endpoint"]
        difference = float(endpoint["estimated_ps"]) - float(endpoint["extracted_ps"])
        path = "estimate" if difference < 0 else "extraction"
        before = ends[(name, path, "estimate")]
        after = ends[(name, path, "extraction")]
        delta = {key: float(before[key]) - float(after[key])
                 for key in ("slack", "launch_clock", "capture_clock", "crpr", "setup", "data")}
        end_rows.append({
            "endpoint": name, "estimated_ps": endpoint["estimated_ps"], "extracted_ps": endpoint["extracted_ps"],
            "difference_ps": f"{difference:+.1f}", "path": path, "same_path_ps": f"{delta['slack']:+.1f}",
            "data_ps": f"{-delta['data']:+.1f}", "launch_clock_ps": f"{-delta['launch_clock']:+.1f}",
            "capture_clock_ps": f"{delta['capture_clock']:+.1f}", "crpr_ps": f"{delta['crpr']:+.1f}",
            "setup_ps": f"{-delta['setup']:+.1f}",
            "launch_clock_est_ext": f"{float(before['launch_clock']):.1f}/{float(after['launch_clock']):.1f}",
            "capture_clock_est_ext": f"{float(before['capture_clock']):.1f}/{float(after['capture_clock']):.1f}"})

        first = stages(points[(name, path, "estimate")], float(before["launch_clock"]))
        second = stages(points[(name, path, "extraction")], float(after["launch_clock"]))
        for net, stage in first.items():
            other = second[net]
            shape = geometry[net]
            lengths = {layer: float(shape[layer]) for layer in layer_names}
            counts = {cut: int(shape[cut]) for cut in cut_names}
            routed = float(shape["routed_um"])
            hpwl = float(shape["hpwl_um"])
            steiner = stage["wire_cap"] / wire["signal"][1]
            layer_cap = sum(lengths[layer] * layers[layer][1] for layer in layer_names) + VIA_CAP_FF * sum(counts.values())
            layer_res = (sum(lengths[layer] * layers[layer][0] for layer in layer_names)
                         + sum(counts[cut] * vias[cut] for cut in cut_names))
            used = sorted(((length, layer) for layer, length in lengths.items() if length > 0), reverse=True)
            mix = " ".join(f"{layer} {100 * length / routed:.0f}%" for length, layer in used
                           if routed > 0 and length / routed >= 0.05)
            spef_before = estimated.get(net)
            spef_after = extracted.get(net)
            coupling = (100 * spef_after.coupling / (spef_after.ground + spef_after.coupling)
                        if spef_after and spef_after.ground + spef_after.coupling > 0 else 0.0)
            net_rows.append({
                "endpoint": name, "net": net, "driver": shape["driver"], "fanout": int(shape["pins"]) - 1,
                "x_um": shape["x"], "y_um": shape["y"], "density": shape["density"],
                "hpwl_um": f"{hpwl:.1f}", "steiner_um": f"{steiner:.1f}", "routed_um": f"{routed:.1f}",
                "detour": f"{routed / hpwl:.2f}" if hpwl > 0 else "-",
                "layers": mix, "vias": sum(counts.values()),
                "cap_est_fF": f"{spef_before.total if spef_before else stage['wire_cap']:.2f}",
                "cap_ext_fF": f"{spef_after.total if spef_after else other['wire_cap']:.2f}",
                "cap_layers_fF": f"{layer_cap:.2f}",
                "coupling_pct": f"{coupling:.0f}",
                "res_est_ohm": f"{spef_before.resistance:.0f}" if spef_before else "-",
                "res_ext_ohm": f"{spef_after.resistance:.0f}" if spef_after else "-",
                "res_layers_ohm": f"{layer_res:.0f}",
                "slew_est_ext_ps": f"{stage['slew']:.1f}/{other['slew']:.1f}",
                "cell_delta_ps": f"{stage['cell'] - other['cell']:+.1f}",
                "wire_delta_ps": f"{stage['wire'] - other['wire']:+.1f}",
                "stage_delta_ps": f"{stage['cell'] + stage['wire'] - other['cell'] - other['wire']:+.1f}"})

    for file, rows in (("path_ends.csv", end_rows), ("path_nets.csv", net_rows)):
        with open(os.path.join(out, file), "w", newline="") as target:
            writer = csv.DictWriter(target, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)

    print(f"layout {layout}, extraction {spef}, period {float(period):.0f} ps")
    print("endpoint  difference  path  same-path  data  launch  capture  crpr  setup")
    for row in end_rows:
        print(f"{row['endpoint']}  {row['difference_ps']}  {row['path']}  {row['same_path_ps']}  {row['data_ps']}  "
              f"{row['launch_clock_ps']}  {row['capture_clock_ps']}  {row['crpr_ps']}  {row['setup_ps']}")
    print("nets with a stage difference of 3 ps or more")
    for row in net_rows:
        if abs(float(row["stage_delta_ps"])) >= 3.0:
            print(f"{row['endpoint']}  {row['net']}  {row['driver']}  fanout {row['fanout']}  hpwl {row['hpwl_um']}  "
                  f"routed {row['routed_um']}  detour {row['detour']}  {row['layers']}  vias {row['vias']}  "
                  f"cap {row['cap_est_fF']}/{row['cap_ext_fF']} (layers {row['cap_layers_fF']}, coupling "
                  f"{row['coupling_pct']}%)  res {row['res_est_ohm']}/{row['res_ext_ohm']}  "
                  f"density {row['density']}  stage {row['stage_delta_ps']}")


if __name__ == "__main__":
    main(sys.argv[1:])
