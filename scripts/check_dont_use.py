#!/usr/bin/env python3
"""usage: check_dont_use.py NETLIST"""

import fnmatch
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import dont_use_patterns, fail, finish, read_netlist


def main(arguments):
    if len(arguments) != 1:
        print(__doc__)
        sys.exit(2)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    patterns = dont_use_patterns(root)
    _, _, instances = read_netlist(arguments[0])

    # every pattern that matches a master must allow the instance
    barred = {}
    allowed = {}
    for name, (master, _) in instances.items():
        for pattern, place, reason in patterns:
            if not fnmatch.fnmatchcase(master, pattern):
                continue
            if place == "scan" or (place != "-" and fnmatch.fnmatchcase(name, place)):
                allowed[pattern] = allowed.get(pattern, 0) + 1
            else:
                barred.setdefault((pattern, master), []).append(name)

    print(f"{arguments[0]}: {len(instances)} instances against {len(patterns)} patterns")
    for pattern, place, _ in patterns:
        if pattern in allowed:
            print(f"  {pattern:28} allowed in {place}: {allowed[pattern]}")
    for (pattern, master), names in sorted(barred.items()):
        shown = ", ".join(sorted(names)[:3]) + (" ..." if len(names) > 3 else "")
        fail(f"{len(names)} {master} ({pattern}) where it is barred: {shown}")
    finish("check_dont_use")


if __name__ == "__main__":
    main(sys.argv[1:])
