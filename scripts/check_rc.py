#!/usr/bin/env python3
"""usage: check_rc.py OUT_DIR PERIOD_PS

OUT_DIR holds what check_rc.tcl wrote.
"""

import os
import re
import statistics
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import fail, finish, need, stop
from check_margins import stage_slacks

MIN_LENGTH_UM = 20.0
CAP_ERROR = 0.10
SLACK_SHARE = 0.04
WORST = 1000
UNITS = {"FF": 1.0, "PF": 1000.0}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def spef_caps(path):
    """Total capacitance of every net, in fF."""
    names = {}
    caps = {}
    scale = None
    section = None
    with open(need(path)) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in UNITS:
                    stop(f"{path}: unparsed unit line '{line.strip()}'")
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                words = line.split()
                if len(words) != 3:
                    stop(f"{path}: unparsed net line '{line.strip()}'")
                name = names.get(words[1], words[1])
                caps[unescape(name)] = float(words[2])
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) != 2:
                    if line.startswith(("*PORTS", "*POWER", "*GROUND", "*DEFINE")):
                        section = None
                        continue
                    stop(f"{path}: unparsed name map line '{line.strip()}'")
                names[words[0]] = words[1]
    if scale is None:
        stop(f"{path}: no *C_UNIT line")
    if not caps:
        stop(f"{path}: no *D_NET section")
    return {name: value * scale for name, value in caps.items()}


def lengths(path):
    found = {}
    with open(need(path)) as source:
        if not source.readline().startswith("# routed length"):
            stop(f"{path}: no header line")
        for number, line in enumerate(source, 2):
            fields = line.split()
            if len(fields) != 2:
                stop(f"{path}:{number}: unparsed line")
            found[unescape(fields[1])] = float(fields[0])
    if not found:
        stop(f"{path}: no net")
    return found


def constant_nets(path):
    with open(need(path)) as source:
        if not source.readline().startswith("# nets with a constant driver"):
            stop(f"{path}: no header line")
        return {unescape(line.strip()) for line in source if line.strip()}


def main(arguments):
    if len(arguments) != 2:
        print(__doc__)
        sys.exit(2)
    out, period = arguments[0], float(arguments[1])
    source = open(need(os.path.join(out, "extracted_source.txt"))).read().strip()
    source = os.path.join(out, source)
    print(f"extraction: {source}")

    # wire capacitance on nets over 20 um
    estimated = spef_caps(os.path.join(out, "estimated.spef"))
    extracted = spef_caps(source)
    routed = lengths(os.path.join(out, "lengths.txt"))
    constant = constant_nets(os.path.join(out, "constant_nets.txt"))
    long_nets = [name for name, length in routed.items() if length > MIN_LENGTH_UM]
    errors = []
    skipped = 0
    missing = []
    for name in long_nets:
        if name in constant and name not in estimated:
            skipped += 1
        elif name not in estimated or name not in extracted or extracted[name] <= 0:
            missing.append(name)
        else:
            errors.append((estimated[name] - extracted[name]) / extracted[name])
    print(f"{len(long_nets)} routed nets over {MIN_LENGTH_UM:g} um, {skipped} of them held constant without an estimate")
    if missing:
        fail(f"{len(missing)} of {len(long_nets)} nets over {MIN_LENGTH_UM:g} um lack a capacitance in one of the files, "
             f"first {', '.join(missing[:3])}")
    if not errors:
        stop(f"no net over {MIN_LENGTH_UM:g} um has both capacitances")
    # The signed median shows only the bias, which one scale per layer can
    # take to zero at any scatter, so the absolute median is judged.
    absolute = statistics.median(abs(error) for error in errors)
    signed = statistics.median(errors)
    print(f"{len(errors)} nets over {MIN_LENGTH_UM:g} um: median absolute capacitance error {100 * absolute:.1f}% "
          f"(estimated against extracted), signed median {100 * signed:+.1f}%")
    if absolute > CAP_ERROR:
        over = sum(1 for error in errors if abs(error) > CAP_ERROR)
        fail(f"median absolute capacitance error {100 * absolute:.1f}% is over {100 * CAP_ERROR:.0f}%, "
             f"{over} of {len(errors)} nets are off by more")

    # slack on the worst endpoints after extraction
    before = stage_slacks(os.path.join(out, "estimated_slacks.txt"))
    after = stage_slacks(os.path.join(out, "extracted_slacks.txt"))
    worst = sorted(after, key=after.get)[:WORST]
    differences = sorted((before[end] - after[end], end) for end in worst if end in before)
    if len(differences) < len(worst):
        fail(f"{len(worst) - len(differences)} of the worst {len(worst)} endpoints are not timed with the estimate")
    if not differences:
        stop("no endpoint to compare")
    limit = SLACK_SHARE * period
    largest, end = max(differences, key=lambda item: abs(item[0]))
    print(f"worst {len(worst)} endpoints: slack difference median {statistics.median(d for d, _ in differences):+.1f} ps, "
          f"largest {largest:+.1f} ps at {end}, limit {limit:.1f} ps")
    over = [d for d, _ in differences if abs(d) > limit]
    if over:
        fail(f"{len(over)} of {len(differences)} endpoints differ by more than {limit:.1f} ps")
    finish("check_rc")


if __name__ == "__main__":
    main(sys.argv[1:])
