#!/usr/bin/env python3
"""usage: fit_layer_rc.py NETS SPEF PLATFORM_DIR SOURCE > layer_rc.tcl

NETS is the table of layer_rc_nets.tcl, SPEF the extraction of the same
layout, SOURCE the layout and extraction named in the generated file.
"""

import collections
import os
import re
import statistics
import sys

MIN_LENGTH_UM = 20.0
MIN_LAYER_SHARE = 0.01
Net = collections.namedtuple("Net", "kind steiner lengths vias")
UNITS = {"FF": 1.0, "PF": 1000.0, "OHM": 1.0, "KOHM": 1000.0}


def stop(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_nets(path):
    with open(path) as source:
        header = source.readline().split()
        if header[:4] != ["#", "net", "kind", "steiner_um"]:
            stop(f"{path}: no header line")
        columns = header[4:]
        layers = [column for column in columns if column.startswith("M")]
        cuts = [column for column in columns if column.startswith("V")]
        nets = {}
        for number, line in enumerate(source, 2):
            fields = line.split()
            if len(fields) != 3 + len(columns):
                stop(f"{path}:{number}: unparsed line")
            steiner = None if fields[2] == "-" else float(fields[2])
            values = [float(field) for field in fields[3:]]
            nets[fields[0]] = Net(fields[1], steiner, values[:len(layers)], values[len(layers):])
    if not nets:
        stop(f"{path}: no net")
    return layers, cuts, nets


def read_spef(path):
    """Total capacitance in fF and summed resistance in ohm of every net."""
    names = {}
    caps = {}
    resistances = {}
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
                net = unescape(names.get(words[1], words[1]))
                caps[net] = float(words[2])
                resistances[net] = 0.0
                section = None
            elif words[0] == "*RES":
                section = "res"
            elif words[0] in ("*CONN", "*CAP", "*END"):
                section = None
            elif section == "map" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "map" and words[0].startswith("*"):
                section = None
            elif section == "res":
                if len(words) != 4:
                    stop(f"{path}: unparsed resistor line '{line.strip()}'")
                resistances[net] += float(words[3])
    if cap_scale is None or res_scale is None:
        stop(f"{path}: no unit lines")
    if not caps:
        stop(f"{path}: no *D_NET section")
    return ({name: value * cap_scale for name, value in caps.items()},
            {name: value * res_scale for name, value in resistances.items()})


def rules_values(path, layers):
    """Resistance in ohm/um and capacitance in fF/um from the extraction rules.

    The capacitance is that of a minimum-width wire with routes on the layers
    above and below and one free track on each side.
    """
    pitch = {"M1": 0.036, "M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048,
             "M6": 0.064, "M7": 0.064, "M8": 0.080, "M9": 0.080}
    width = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024,
             "M6": 0.032, "M7": 0.032, "M8": 0.040, "M9": 0.040}
    lines = open(path).read().split("\n")
    tables = {}
    index = 0
    while index < len(lines) - 1:
        match = re.match(r"^Metal (\d+) (.+)$", lines[index].strip())
        if match and lines[index + 1].startswith("DIST"):
            rows = []
            index += 2
            while not lines[index].startswith("END"):
                rows.append([float(word) for word in lines[index].split()])
                index += 1
            tables[(int(match.group(1)), match.group(2).strip())] = rows
        index += 1
    values = {}
    top = len(layers)
    for level, layer in enumerate(layers, 1):
        if level == 1:
            context = "UNDER 2"
        elif level == top:
            context = f"OVER {top - 1}"
        else:
            context = f"OVER {level - 1} UNDER {level + 1}"
        spacing = 2 * pitch[layer] - width[layer]
        points = [(row[0], 2000.0 * (row[1] + row[2])) for row in tables[(level, context)]]
        cap = points[-1][1]
        for (low, low_cap), (high, high_cap) in zip(points, points[1:]):
            if low <= spacing <= high:
                cap = low_cap + (spacing - low) / (high - low) * (high_cap - low_cap)
                break
        if spacing < points[0][0]:
            cap = points[0][1]
        resistance = 1000.0 * tables[(level, "RESOVER 0")][0][3]
        values[layer] = (resistance, cap)
    return values


def platform_vias(path):
    vias = {}
    for line in open(path):
        match = re.match(r"^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            vias[match.group(1)] = 1000.0 * float(match.group(2))
    return vias


def least_squares(rows, targets):
    """Solve the normal equations by elimination with partial pivoting."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)]
              + [sum(row[i] * target for row, target in zip(rows, targets))] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda index: abs(matrix[index][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            stop("the fit is singular: a fitted layer or via has no length or count")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for index in range(size):
            if index != column:
                factor = matrix[index][column] / matrix[column][column]
                matrix[index] = [a - factor * b for a, b in zip(matrix[index], matrix[column])]
    return [matrix[index][size] / matrix[index][index] for index in range(size)]


def dot(first, second):
    return sum(a * b for a, b in zip(first, second))


def column_sums(rows):
    return [sum(column) for column in zip(*rows)]


def median_errors(model, measured):
    errors = [(a - b) / b for a, b in zip(model, measured)]
    return statistics.median(errors), statistics.median(abs(error) for error in errors)


def main(arguments):
    if len(arguments) != 4:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    nets_path, spef_path, platform_dir, source = arguments
    for path in (nets_path, spef_path, f"{platform_dir}/rcx_patterns.rules", f"{platform_dir}/setRC.tcl"):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            stop(f"missing or empty input {path}")
    layers, cuts, nets = read_nets(nets_path)
    caps, resistances = read_spef(spef_path)
    rules = rules_values(f"{platform_dir}/rcx_patterns.rules", layers)
    vias = platform_vias(f"{platform_dir}/setRC.tcl")
    report = sys.stderr

    # signal nets over 20 um that the extraction holds
    long_nets = [name for name, net in nets.items()
                 if net.kind == "signal" and sum(net.lengths) > MIN_LENGTH_UM and caps.get(name, 0) > 0]
    missing = [name for name, net in nets.items() if sum(net.lengths) > MIN_LENGTH_UM and name not in caps]
    if missing:
        stop(f"{len(missing)} routed nets are not in {spef_path}, first {missing[0]}")
    if len(long_nets) < 100:
        stop(f"only {len(long_nets)} signal nets over {MIN_LENGTH_UM:g} um to fit")
    lengths = [nets[name].lengths for name in long_nets]
    via_counts = [nets[name].vias for name in long_nets]
    cap = [caps[name] for name in long_nets]
    resistance = [resistances[name] for name in long_nets]

    # Layers with little routed length keep the rules' figures, and their
    # share is taken off the measured values before the fit.
    totals = column_sums(lengths)
    share = [total / sum(totals) for total in totals]
    fitted = [index for index in range(len(layers)) if share[index] >= MIN_LAYER_SHARE]
    kept = [index for index in range(len(layers)) if index not in fitted]
    rules_res = [rules[layer][0] for layer in layers]
    rules_cap = [rules[layer][1] for layer in layers]
    via_res = [vias[cut] for cut in cuts]

    def kept_part(row, values):
        return sum(row[index] * values[index] for index in kept)

    # Capacitance per um of each layer, and of each via with its landing
    # pads, which a per-length figure alone would spread over the wires.
    solution = least_squares([[row[index] for index in fitted] + [sum(count)] for row, count in zip(lengths, via_counts)],
                             [value - kept_part(row, rules_cap) for row, value in zip(lengths, cap)])
    layer_cap = list(rules_cap)
    for index, value in zip(fitted, solution):
        layer_cap[index] = value
    via_cap = solution[-1]

    # resistance per um, with the platform's vias, then with the vias free
    solution = least_squares([[row[index] for index in fitted] for row in lengths],
                             [value - dot(count, via_res) - kept_part(row, rules_res)
                              for row, count, value in zip(lengths, via_counts, resistance)])
    layer_res = list(rules_res)
    for index, value in zip(fitted, solution):
        layer_res[index] = value
    used_cuts = [index for index in range(len(cuts)) if any(count[index] for count in via_counts)]
    free = least_squares([[row[index] for index in fitted] + [count[index] for index in used_cuts]
                          for row, count in zip(lengths, via_counts)],
                         [value - kept_part(row, rules_res) for row, value in zip(lengths, resistance)])
    free_vias = dict(zip([cuts[index] for index in used_cuts], free[len(fitted):]))

    bias, spread = median_errors([dot(row, layer_cap) + via_cap * sum(count)
                                  for row, count in zip(lengths, via_counts)], cap)
    print(f"{len(long_nets)} signal nets over {MIN_LENGTH_UM:g} um from {spef_path}", file=report)
    print(f"capacitance fit: median error {100 * bias:+.1f}%, median absolute error {100 * spread:.1f}%, "
          f"{via_cap:.4f} fF per via", file=report)
    bias, spread = median_errors([dot(row, layer_res) + dot(count, via_res)
                                  for row, count in zip(lengths, via_counts)], resistance)
    print(f"resistance fit: median error {100 * bias:+.1f}%, median absolute error {100 * spread:.1f}%",
          file=report)
    print("layer  share   fit_fF/um  rules_fF/um  fit_ohm/um  rules_ohm/um", file=report)
    for index, layer in enumerate(layers):
        origin = "" if index in fitted else "  (rules)"
        print(f"{layer:5} {100 * share[index]:5.1f}%  {layer_cap[index]:9.4f}  {rules_cap[index]:11.4f}  "
              f"{layer_res[index]:10.2f}  {rules_res[index]:12.2f}{origin}", file=report)
    print("via    platform_ohm  free_fit_ohm", file=report)
    for cut in cuts:
        fit = f"{free_vias[cut]:12.2f}" if cut in free_vias else "           -"
        print(f"{cut:5}  {vias[cut]:12.2f}  {fit}", file=report)

    # Placement estimates
    # The estimate puts a Steiner tree on each net, with one mean cut at each
    # pin and no via capacitance. Its figures per um are the layer mix of the
    # routed nets scaled by routed over Steiner length. Capacitance loads
    # the driver wherever it sits, so it is taken over every net of the kind,
    # with the via capacitance spread over the length. Resistance matters on
    # long nets, and a via stack near a pin drives little of the wire, so it
    # is the wire alone over the nets over 20 um.
    estimates = {}
    for kind in ("signal", "clock"):
        figures = []
        for minimum in (0.0, MIN_LENGTH_UM):
            rows = [net for net in nets.values() if net.kind == kind and net.steiner and sum(net.lengths) > minimum]
            if not rows:
                stop(f"no {kind} net over {minimum:g} um with a Steiner length")
            routed = column_sums([net.lengths for net in rows])
            total = sum(routed)
            mix = [value / total for value in routed]
            ratio = total / sum(net.steiner for net in rows)
            via_density = sum(column_sums([net.vias for net in rows])) / total
            figures.append((mix, ratio, via_density))
            mix_text = " ".join(f"{layer} {100 * mix[index]:.1f}%" for index, layer in enumerate(layers)
                                if mix[index] > 0)
            print(f"{kind} nets over {minimum:g} um: {len(rows)}, routed over Steiner length {ratio:.3f}, "
                  f"{via_density:.3f} vias per um, mix {mix_text}", file=report)
        mix, ratio, via_density = figures[0]
        cap_estimate = ratio * (dot(mix, layer_cap) + via_cap * via_density)
        mix, ratio, _ = figures[1]
        res_estimate = ratio * dot(mix, layer_res)
        estimates[kind] = (res_estimate, cap_estimate)
        print(f"{kind}: {res_estimate:.2f} ohm/um, {cap_estimate:.4f} fF/um", file=report)

    print(f"# generated by flow/tech/fit_layer_rc.py (make layer-rc) from {source}; do not edit")
    print("# resistance in kohm/um, capacitance in fF/um")
    print()
    for index, layer in enumerate(layers):
        print(f"set_layer_rc -layer {layer} -resistance {layer_res[index] / 1000:.5e} "
              f"-capacitance {layer_cap[index]:.5e}")
    print()
    for cut in cuts:
        print(f"set_layer_rc -via {cut} -resistance {vias[cut] / 1000:.5e}")
    print()
    for kind in ("signal", "clock"):
        print(f"set_wire_rc -{kind} -resistance {estimates[kind][0] / 1000:.5e} "
              f"-capacitance {estimates[kind][1]:.5e}")


if __name__ == "__main__":
    main(sys.argv[1:])
