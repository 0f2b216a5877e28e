import re
import sys

# The group of the first inferred clock gate keeps two of its registers, and
# the others take the ungated clock, so the group falls under eight bits.
source, target = sys.argv[1:3]
text = open(source).read()
gates = [dict(re.findall(r"\.(\w+)\(([^()]*?)\)", body))
         for body in re.findall(r"sg13g2_slgcp_1 \\?clockgate\S* +\((.*?)\);", text, re.S)]
if not gates:
    sys.exit("clock_gate_groups_small: no inferred clock gate")
first = gates[0]
group = [gate for gate in gates if gate["GATE"] == first["GATE"] and gate["CLK"] == first["CLK"]]
clock = first["CLK"].strip()
kept = 0


def move(match):
    global kept
    kept += 1
    return match.group(0) if kept <= 2 else f".CLK({clock})"


for gate in group:
    text = re.sub(r"\.CLK\(" + re.escape(gate["GCLK"].strip()) + r"\)", move, text)
if kept < 3:
    sys.exit("clock_gate_groups_small: the group drives fewer than three registers")
open(target, "w").write(text)
