#!/usr/bin/env python3

import re
import sys

values = {}
for line in open(sys.argv[1]):
    match = re.match(r"\s*set\s+(\w+)\s+([0-9.]+)", line)
    if match:
        values[match.group(1)] = float(match.group(2))
margin = values["core_ring_space"] + values["io_depth"] + values["io_outside"]
print(f"{values['core_side'] + 2 * margin:.1f}")
