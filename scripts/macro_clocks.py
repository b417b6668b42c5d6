#!/usr/bin/env python3
"""usage: macro_clocks.py [--reference DIR] [--tolerance PS] [--slew-limit PS] DIR

DIR and the reference hold SS.tsv, TT.tsv and FF.tsv, written by
macro_clocks.tcl from one layout each.
"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import fail, finish, need, stop

CORNERS = ("SS", "TT", "FF")
COLUMNS = ["corner", "macro", "arrival_ps", "register_mean_ps", "lead_ps", "slew_ps", "registers"]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_table(folder, corner):
    path = need(os.path.join(folder, f"{corner}.tsv"))
    rows = {}
    with open(path) as source:
        if source.readline().rstrip("\n").split("\t") != COLUMNS:
            stop(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                stop(f"{path}:{number}: unparsed row")
            if fields[0] != corner:
                stop(f"{path}:{number}: corner {fields[0]} in the table of {corner}")
            macro = fields[1]
            try:
                arrival, mean, lead, slew = (float(field) for field in fields[2:6])
                registers = int(fields[6])
            except ValueError:
                stop(f"{path}:{number}: unparsed number")
            # the table rounds to 0.1 ps
            if registers < 1 or abs(mean - arrival - lead) > 0.11:
                stop(f"{path}:{number}: lead or register count does not add up")
            if macro in rows:
                stop(f"{path}:{number}: {macro} twice")
            rows[macro] = {"lead": lead, "slew": slew}
    if not rows:
        stop(f"{path}: no macro")
    return rows


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--reference")
    parser.add_argument("--tolerance", type=float, default=8.0)
    parser.add_argument("--slew-limit", type=float, default=60.0)
    arguments = parser.parse_args()

    tables = {corner: read_table(arguments.folder, corner) for corner in CORNERS}
    references = {}
    if arguments.reference:
        references = {corner: read_table(arguments.reference, corner) for corner in CORNERS}

    print(f"{'corner':6} {'macro':40} {'lead before':>11} {'lead after':>10} {'change':>7} "
          f"{'slew before':>11} {'slew after':>10}")
    # every macro of either layout at every corner
    folders = {arguments.folder: tables}
    if arguments.reference:
        folders[arguments.reference] = references
    macros = set()
    for corners in folders.values():
        for rows in corners.values():
            macros |= set(rows)
    for folder, corners in folders.items():
        for corner in CORNERS:
            for macro in sorted(macros - set(corners[corner]), key=natural):
                fail(f"{corner}: {macro} is missing from {folder}")

    changes = []
    slews = []
    for corner in CORNERS:
        rows = tables[corner]
        reference = references.get(corner, {})
        for macro in sorted(rows, key=natural):
            row = rows[macro]
            slews.append(row["slew"])
            before = reference.get(macro)
            if before:
                change = row["lead"] - before["lead"]
                changes.append(change)
                print(f"{corner:6} {macro:40} {before['lead']:11.1f} {row['lead']:10.1f} {change:+7.1f} "
                      f"{before['slew']:11.1f} {row['slew']:10.1f}")
                if abs(change) > arguments.tolerance:
                    fail(f"{corner}: {macro} leads its registers by {row['lead']:.1f} ps against "
                         f"{before['lead']:.1f} ps in the reference, {change:+.1f} ps")
            else:
                print(f"{corner:6} {macro:40} {'':11} {row['lead']:10.1f} {'':7} {'':11} {row['slew']:10.1f}")
            if row["slew"] > arguments.slew_limit:
                fail(f"{corner}: slew {row['slew']:.1f} ps at the clock pin of {macro}, "
                     f"over the {arguments.slew_limit:.0f} ps limit")

    summary = f"{len(macros)} macros at {len(CORNERS)} corners, slew at most {max(slews):.1f} ps " \
              f"(limit {arguments.slew_limit:.0f} ps)"
    if changes:
        summary += f", lead change {min(changes):+.1f} to {max(changes):+.1f} ps " \
                   f"(tolerance {arguments.tolerance:.0f} ps)"
    else:
        summary += ", no reference"
    print(summary)
    finish("macro_clocks")


if __name__ == "__main__":
    main()
