#!/usr/bin/env python3

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+\s|\S+)\s*\(", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the open scan data pins tied low.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", default="SCD")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pieces = []
    position = 0
    tied = 0
    for match in SCAN_FLOP.finditer(text):
        end = text.index(";", match.end())
        if f".{args.pin}(" in text[match.end():end]:
            continue
        pieces.append(text[position:match.end()])
        pieces.append(f".{args.pin}(1'b0), ")
        position = match.end()
        tied += 1
    pieces.append(text[position:])

    with open(args.output, "w") as output:
        output.write("".join(pieces))
    print(f"scan flops with {args.pin} tied low: {tied}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
