import re
import sys

# u_pad_adc_clk and its bond pad go to the east column, at the x and
# orientation of u_pad_spi_sclk and its bond pad, and keep their own y.
MOVES = {"u_pad_adc_clk": "u_pad_spi_sclk", "u_bond_adc_clk": "u_bond_spi_sclk"}
PLACEMENT = re.compile(r"^(\s*- (\S+) \S+ \+ FIXED \( )(-?\d+) (-?\d+)( \) )(\w+)( ;.*)$", re.S)

layout_in, layout_out = sys.argv[1:3]

with open(layout_in) as source:
    lines = source.readlines()

# EAST COLUMN
columns = {}
for line in lines:
    found = PLACEMENT.match(line)
    if found and found.group(2) in MOVES.values():
        columns[found.group(2)] = (found.group(3), found.group(6))
if len(columns) != len(MOVES):
    sys.exit(f"found {len(columns)} of the {len(MOVES)} east pads to copy from")

# MOVE
moved = 0
for index, line in enumerate(lines):
    found = PLACEMENT.match(line)
    if found and found.group(2) in MOVES:
        x, orient = columns[MOVES[found.group(2)]]
        lines[index] = f"{found.group(1)}{x} {found.group(4)}{found.group(5)}{orient}{found.group(7)}"
        moved += 1
if moved != len(MOVES):
    sys.exit(f"moved {moved} of {len(MOVES)} cells")

with open(layout_out, "w") as target:
    target.writelines(lines)
print(f"u_pad_adc_clk and u_bond_adc_clk moved to the east side")
