import re
import sys

CHAIN = 3

netlist_in, chains_path, netlist_out = sys.argv[1:4]

# MIDDLE FLOP OF THE CHAIN
flops = []
inside = False
with open(chains_path) as chains:
    for line in chains:
        if line.startswith("chain "):
            inside = line.split()[1] == str(CHAIN)
        elif inside and line.split()[1:2] == ["flop"]:
            flops.append(line.split()[0])
if not flops:
    sys.exit(f"no flops in chain {CHAIN}")
position = len(flops) // 2
name = flops[position].replace("\\", "")

# SCAN DATA PIN TIED LOW
with open(netlist_in) as source:
    text = source.read()
instance = re.compile(r"(^\s*sg13g2_\w+\s+\\?" + re.escape(name) + r"\s*\(.*?\);)", re.MULTILINE | re.DOTALL)
found = instance.findall(text)
if len(found) != 1:
    sys.exit(f"{len(found)} instances named {name}")
edited, pins = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", found[0])
if pins != 1:
    sys.exit(f"{name} has {pins} SCD pins")
with open(netlist_out, "w") as target:
    target.write(text.replace(found[0], edited))
print(f"chain {CHAIN} flop {position} {name}: SCD tied low")
