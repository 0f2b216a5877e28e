# MBIST runs on the functional clocks and pads, so it shares their constraints.
source constraints/func.sdc
