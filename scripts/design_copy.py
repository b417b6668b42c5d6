#!/usr/bin/env python3
"""usage: design_copy.py DESIGN_JSON FROM TO [--bench CONFIG TOP] [--run PLUSARGS]... > design.json
Writes the design description of a copy of the sources: every file under
FROM is named under TO instead (FROM "." stands for every relative path).
--bench takes the extra bench TOP of the sign-off configuration CONFIG in
place of the design's own bench. Each --run keeps that bench run alone.
"""
import argparse
import json
import sys
import tomllib


def extra_bench(config, top):
    with open(config, "rb") as file:
        settings = tomllib.load(file)
    for bench in settings.get("extra_bench", []):
        if bench["top"] == top:
            return bench
    sys.exit(f"design_copy: {config} has no extra bench {top}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--bench", nargs=2, metavar=("CONFIG", "TOP"))
    parser.add_argument("--run", action="append", default=[])
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    source = "" if args.source in (".", "./") else args.source.rstrip("/") + "/"
    copy = args.copy.rstrip("/") + "/"

    def moved(path):
        if path.startswith("/") or not path.startswith(source):
            return path
        return copy + path[len(source):]

    if args.bench:
        extra = extra_bench(*args.bench)
        design["bench"].update({key: extra[key] for key in ("top", "files", "plusargs")})
        design["bench"]["inc"] = extra.get("inc", [])

    bench = design["bench"]
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    design["model"] = moved(design["model"])

    # a misspelt run would otherwise leave the bench with nothing to run
    unknown = [run for run in args.run if run not in bench["plusargs"]]
    if unknown:
        sys.exit(f"design_copy: {', '.join(unknown)} is not a run of the bench {bench['top']}")
    if args.run:
        bench["plusargs"] = args.run

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
