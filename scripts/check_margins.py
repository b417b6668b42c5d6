#!/usr/bin/env python3
"""usage: check_margins.py SIGNOFF_TIMING_TSV STAGE:MARGIN_PS:SLACK_FILE...

SIGNOFF_TIMING_TSV is sign-off's timing/func/SS/sta.tsv. Each SLACK_FILE is
written by check_margins.tcl from that stage's database.
"""

import os
import statistics
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import fail, finish, need, stop

WORST = 1000
MATCHED_SHARE = 0.9


def signoff_slacks(path):
    slacks = {}
    with open(need(path)) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                stop(f"{path}:{number}: unparsed slack row")
            _, side, _, _, value, end, _ = fields
            if side != "max":
                continue
            try:
                picoseconds = 1000.0 * float(value)
            except ValueError:
                stop(f"{path}:{number}: unparsed slack '{value}'")
            slacks[end] = min(picoseconds, slacks.get(end, picoseconds))
    if not slacks:
        stop(f"{path}: no setup slack rows")
    return slacks


def stage_slacks(path):
    slacks = {}
    with open(need(path)) as source:
        header = source.readline()
        if not header.startswith("#") or "setup slack in ps" not in header:
            stop(f"{path}: no header line")
        for number, line in enumerate(source, 2):
            fields = line.split()
            if len(fields) != 2:
                stop(f"{path}:{number}: unparsed line")
            try:
                value = float(fields[0])
            except ValueError:
                stop(f"{path}:{number}: unparsed slack '{fields[0]}'")
            # an endpoint can end paths of several groups, and its worst counts
            slacks[fields[1]] = min(value, slacks.get(fields[1], value))
    if not slacks:
        stop(f"{path}: no endpoint")
    return slacks


def main(arguments):
    if len(arguments) < 2:
        print(__doc__)
        sys.exit(2)
    signoff = signoff_slacks(arguments[0])
    worst = sorted(signoff, key=signoff.get)[:WORST]
    print(f"sign-off: {len(signoff)} endpoints, worst {signoff[worst[0]]:.1f} ps, "
          f"{len(worst)}th {signoff[worst[-1]]:.1f} ps")
    print(f"{'stage':10} {'margin':>7} {'matched':>8} {'median':>8} {'95%':>8} {'worst':>8} {'over':>5}  worst endpoint")
    for entry in arguments[1:]:
        parts = entry.split(":", 2)
        if len(parts) != 3:
            stop(f"unparsed stage entry '{entry}'")
        stage, margin, path = parts[0], float(parts[1]), parts[2]
        slacks = stage_slacks(path)
        losses = sorted((slacks[end] - signoff[end], end) for end in worst if end in slacks)
        if len(losses) < MATCHED_SHARE * len(worst):
            fail(f"{stage}: only {len(losses)} of the worst {len(worst)} sign-off endpoints are timed in {path}")
            continue
        values = [loss for loss, _ in losses]
        median = statistics.median(values)
        high = values[int(0.95 * (len(values) - 1))]
        loss, end = losses[-1]
        over = sum(1 for value in values if value > margin)
        print(f"{stage:10} {margin:7.0f} {len(losses):8d} {median:8.1f} {high:8.1f} {loss:8.1f} {over:5d}  {end}")
        if over:
            fail(f"{stage}: {over} of {len(values)} endpoints lose more than the {margin:.0f} ps margin, "
                 f"worst {loss:.1f} ps at {end}")
    finish("check_margins")


if __name__ == "__main__":
    main(sys.argv[1:])
