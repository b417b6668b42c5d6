#!/usr/bin/env python3
"""usage: scan_enable_cut.py NETLIST OUT

Copies NETLIST with the scan enable of its first scan flop tied low, as if
the enable tree had missed that flop.
"""

import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
if not match:
    sys.exit("no scan flop in " + sys.argv[1])
statement = match.group(0)
cut = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", statement)
if cut == statement:
    sys.exit("no SE pin on " + match.group(1))
open(sys.argv[2], "w").write(text.replace(statement, cut, 1))
print(f"{match.group(1)}: SE tied low")
