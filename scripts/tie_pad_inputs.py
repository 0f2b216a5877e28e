#!/usr/bin/env python3
"""Copy a netlist with one input pin of named instances tied low.

The pin is by default c2p, the core-side input of a pad cell. In test_mode
the afe_ctrl[5:0] output pads carry the scan chain ends in the laid-out
netlist and the RTL's tied-low scan outputs in the reference, so a
comparison in test_mode takes them off both copies this way. With --pin B
on an ECO gate it makes a damaged netlist for a comparison's bad input.
Several --pin options tie each of those pins, as on the SRAM macros' enable
pins for the reference of the shift proof. Every named instance must be
found exactly once, with each pin connected.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", action="append", default=[])
    parser.add_argument("--instance", action="append", default=[])
    parser.add_argument("--driver-of", metavar="INSTANCE:PIN")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.driver_of:
        return tie_driver(text, args.driver_of, args.output)
    if not args.instance:
        print("no instance named", file=sys.stderr)
        return 1
    pins = args.pin or ["c2p"]
    for name in args.instance:
        start = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(", re.MULTILINE)
        matches = list(start.finditer(text))
        if len(matches) != 1:
            print(f"instance {name}: found {len(matches)} times, expected once", file=sys.stderr)
            return 1
        end = text.index(";", matches[0].end())
        body = text[matches[0].end():end]
        for pin_name in pins:
            pin = re.compile(r"\." + re.escape(pin_name) + r"\s*\(([^()]*)\)")
            connections = pin.findall(body)
            if len(connections) != 1 or not connections[0].strip():
                print(f"instance {name}: pin {pin_name} not connected once", file=sys.stderr)
                return 1
            body = pin.sub(f".{pin_name}(1'b0)", body)
            print(f"{name}.{pin_name}: {connections[0].strip()} tied low")
        text = text[:matches[0].end()] + body + text[end:]

    with open(args.output, "w") as output:
        output.write(text)
    return 0


def instance_body(text, name):
    start = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(", re.MULTILINE)
    matches = list(start.finditer(text))
    if len(matches) != 1:
        return None
    return matches[0].end(), text.index(";", matches[0].end())


def tie_driver(text, target, output_path):
    name, _, pin_name = target.partition(":")
    span = instance_body(text, name)
    if span is None or not pin_name:
        print(f"instance {name}: not found once", file=sys.stderr)
        return 1
    pin = re.compile(r"\." + re.escape(pin_name) + r"\s*\(\s*([^()\s]+)\s*\)")
    nets = pin.findall(text[span[0]:span[1]])
    if len(nets) != 1:
        print(f"{target}: not connected once", file=sys.stderr)
        return 1
    net = nets[0]

    # Cell outputs are X, Y or Q in this library
    driver = re.compile(r"^\s*(\w+)\s+(\S+)\s*\(([^;]*?\.(?:X|Y|Q)\s*\(\s*" + re.escape(net) + r"\s*\)[^;]*);",
                        re.MULTILINE)
    drivers = list(driver.finditer(text))
    if len(drivers) != 1:
        print(f"{target}: net {net} has {len(drivers)} cell drivers, expected one", file=sys.stderr)
        return 1
    found = drivers[0]
    body = found.group(3)
    inputs = re.compile(r"\.(?!(?:X|Y|Q)\b)(\w+)\s*\(([^()]*)\)")
    tied = [pin for pin, connection in inputs.findall(body) if connection.strip()]
    if not tied:
        print(f"{target}: driver {found.group(2)} has no connected input", file=sys.stderr)
        return 1
    body = inputs.sub(lambda match: f".{match.group(1)}(1'b0)", body)
    text = text[:found.start(3)] + body + text[found.end(3):]
    print(f"{target}: driver {found.group(1)} {found.group(2)}, inputs {' '.join(tied)} tied low")
    with open(output_path, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
