#!/usr/bin/env python3

import os
import re
import sys

values = {}
for line in open(sys.argv[1]):
    match = re.match(r"\s*set\s+(\w+)\s+([0-9.]+)", line)
    if match:
        values[match.group(1)] = float(match.group(2))

# a trial core, as the settings take it
core_side = float(os.environ.get("CORE_SIDE", values["core_side"]))
margin = values["core_ring_space"] + values["io_depth"] + values["io_outside"]
print(f"{core_side + 2 * margin:.1f}")
