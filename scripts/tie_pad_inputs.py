#!/usr/bin/env python3
"""Copy a netlist with one input pin of named instances tied low.

The pin is by default c2p, the core-side input of a pad cell. In test_mode
the afe_ctrl[5:0] output pads carry the scan chain ends in the laid-out
netlist and the RTL's tied-low scan outputs in the reference, so a
comparison in test_mode takes them off both copies this way. With --pin B
on an ECO gate it makes a damaged netlist for a comparison's bad input.
Every named instance must be found exactly once, with the pin connected.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", default="c2p")
    parser.add_argument("--instance", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for name in args.instance:
        start = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(", re.MULTILINE)
        matches = list(start.finditer(text))
        if len(matches) != 1:
            print(f"instance {name}: found {len(matches)} times, expected once", file=sys.stderr)
            return 1
        end = text.index(";", matches[0].end())
        body = text[matches[0].end():end]
        pin = re.compile(r"\." + re.escape(args.pin) + r"\s*\(([^()]*)\)")
        connections = pin.findall(body)
        if len(connections) != 1 or not connections[0].strip():
            print(f"instance {name}: pin {args.pin} not connected once", file=sys.stderr)
            return 1
        body = pin.sub(f".{args.pin}(1'b0)", body)
        text = text[:matches[0].end()] + body + text[end:]
        print(f"{name}.{args.pin}: {connections[0].strip()} tied low")

    with open(args.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
