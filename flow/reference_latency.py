#!/usr/bin/env python3
"""usage: reference_latency.py SIGNOFF_OUT CORNER CLOCK

Prints, in ps, the clock latency of the register that sign-off chose as the
reference of the CLOCK port budgets in func at CORNER (SS, FF).
"""

import re
import sys


def main(arguments):
    if len(arguments) != 3:
        print(__doc__)
        sys.exit(2)
    folder, corner, clock = arguments[0], arguments[1].upper(), arguments[2]
    timing = f"{folder}/timing/func/{corner}"
    try:
        constraints = open(f"{timing}/effective.sdc").read()
        facts = open(f"{timing}/sta.tsv").read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL {error}")
    reference = (r"-clock \[get_clocks \{" + re.escape(clock)
                 + r"\}\] -max -add_delay -reference_pin \[get_pins \{([^}]+)\}\]")
    found = re.search(reference, constraints)
    if not found:
        sys.exit(f"FAIL no reference pin of {clock} in {timing}/effective.sdc")
    pin = found.group(1)
    for line in facts:
        fields = line.split("\t")
        if fields[:3] == ["sink", clock, pin]:
            print(f"{1000 * float(fields[3]):.1f}")
            return
    sys.exit(f"FAIL no clock latency of {pin} in {timing}/sta.tsv")


if __name__ == "__main__":
    main(sys.argv[1:])
