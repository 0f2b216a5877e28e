"""Write a copy of the ECO netlist in which one tracker load of the gated
track takes the track register's output again, as the bad input of the ECO's
equivalence runs."""
import re
import sys

source, output = sys.argv[1:3]
text = open(source).read()

register = re.search(r"\\u_core\.u_regs\.track\$_DFFE_PN1P_\s*\((.*?)\);", text, re.S)
if not register:
    sys.exit("no track register in " + source)
track = re.search(r"\.Q\(([^()]*?)\s*\)", register.group(1)).group(1)

loads = [match for match in re.finditer(r"\.(A|A1|A2|B|B1|B2|C|D)\(eco_track_gated_n\)", text)]
if not loads:
    sys.exit("no load of eco_track_gated_n in " + source)
load = loads[0]
text = text[:load.start()] + f".{load.group(1)}({track})" + text[load.end():]
open(output, "w").write(text)
print(f"pin .{load.group(1)} of the first load of eco_track_gated_n now on {track}")
