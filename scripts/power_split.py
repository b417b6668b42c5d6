#!/usr/bin/env python3
"""usage: power_split.py LIMITS.toml CLOCK_CELLS.txt SIGNOFF_OUT
Splits the power of a sign-off run by kind of instance, from its per-instance
report (power/instances.tsv): the macros' own views, the allowance that the
limits add for each macro, the clock tree and the rest of the logic. The
allowance is counted once, as sign-off counts it into the block's power.
"""
import csv
import json
import sys
import tomllib

TREE_PREFIXES = ("clkbuf_", "clkload", "macro_clock_")


def main(limits_path, cells_path, out):
    with open(limits_path, "rb") as handle:
        allowance = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not allowance:
        sys.exit(f"FAIL {limits_path}: no power.macro_mw")
    clock_cells = set()
    with open(cells_path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                if len(fields) != 2:
                    sys.exit(f"FAIL {cells_path}: unparsed line: {line.strip()}")
                clock_cells.add(fields[1])

    parts = {"macro views": 0.0, "clock tree": 0.0, "clock gates": 0.0, "logic": 0.0}
    macro_parts = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    macros = {}
    rows = 0
    with open(f"{out}/power/instances.tsv") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"FAIL {out}/power/instances.tsv: no column {field}")
        for row in reader:
            rows += 1
            try:
                total = float(row["total_w"]) * 1e3
            except (TypeError, ValueError):
                sys.exit(f"FAIL {out}/power/instances.tsv: unparsed row {rows}")
            cell = row["cell"]
            name = row["instance"]
            if cell in allowance:
                macros[cell] = macros.get(cell, 0) + 1
                parts["macro views"] += total
                for key in macro_parts:
                    macro_parts[key] += float(row[f"{key}_w"]) * 1e3
            elif cell in clock_cells and cell.startswith("ICG"):
                parts["clock gates"] += total
            elif cell in clock_cells and (name.startswith(TREE_PREFIXES) or name.endswith("_tree")):
                parts["clock tree"] += total
            else:
                parts["logic"] += total
    if rows == 0 or not macros:
        sys.exit(f"FAIL {out}/power/instances.tsv: no instance or no macro")
    added = sum(count * allowance[cell] for cell, count in macros.items())

    with open(f"{out}/report.json") as handle:
        report = json.load(handle)
    figure = report.get("figures", {}).get("power_mw")
    if figure is None:
        sys.exit(f"FAIL {out}/report.json: no power_mw figure")

    print(f"power of {out} by kind of instance (mW)")
    for part, value in parts.items():
        print(f"  {part:<24} {value:8.2f}")
    print(f"  {'macro allowance':<24} {added:8.2f}  ({', '.join(f'{count} x {allowance[cell]} mW' for cell, count in sorted(macros.items()))})")
    total = sum(parts.values()) + added
    print(f"  {'sum':<24} {total:8.2f}")
    print(f"  {'sign-off power_mw':<24} {figure:8.2f}")
    print("macro views by kind (mW): " + ", ".join(f"{key} {value:.2f}" for key, value in macro_parts.items()))
    if abs(total - figure) > 0.01 * figure:
        sys.exit(f"FAIL the parts add up to {total:.2f} mW, sign-off gives {figure:.2f} mW")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
