#!/usr/bin/env python3
"""usage: design_copy.py DESIGN_JSON FROM TO [--run PLUSARGS]... > design.json
Writes the design description of a copy of the sources: every file under
FROM is named under TO instead. Each --run keeps that bench run alone.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--run", action="append", default=[])
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    source = args.source.rstrip("/") + "/"
    copy = args.copy.rstrip("/") + "/"

    def moved(path):
        return copy + path[len(source):] if path.startswith(source) else path

    bench = design["bench"]
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    design["model"] = moved(design["model"])

    # a misspelt run would otherwise leave the bench with nothing to run
    unknown = [run for run in args.run if run not in bench["plusargs"]]
    if unknown:
        sys.exit(f"design_copy: {', '.join(unknown)} is not a run of {args.design}")
    if args.run:
        bench["plusargs"] = args.run

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
