#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from pathlib import Path

from check_floorplan import Report, library, outline, overlaps, read_settings

ROOT = Path(__file__).resolve().parent.parent
SIDES = ("west", "north", "east", "south")
JTAG_PORTS = ("tck", "tms", "tdi", "tdo", "trst_n")
SUPPLY_NETS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
               "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
VALUE_FLAGS = ("-clock", "-name", "-period", "-setup", "-hold", "-from", "-to", "-through")
COLUMNS = ("number", "side", "x_um", "y_um", "instance", "master", "net", "direction",
           "clock", "timing", "test", "bond_x_um", "bond_y_um")


# LAYOUT


def read_components(path):
    """Die box and the placed pad and bond pad cells of a DEF, read without its nets."""
    units, die, components = 1000, None, {}
    inside, statement = False, ""
    with open(path) as source:
        for line in source:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) / units for value in re.findall(r"-?\d+", line)[:4]]
                elif line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            found = re.match(r"\s*- \\?(u_(?:pad|bond)_\w+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) "
                             r"\( (-?\d+) (-?\d+) \) (\w+)", " ".join(statement.split()))
            if found:
                name, master, x, y, orient = found.groups()
                components[name] = (master, int(x) / units, int(y) / units, orient)
            statement = ""
    if die is None:
        sys.exit(f"pad_list: {path} has no DIEAREA")
    return die, components


def side_of(box, die):
    return min((box[0] - die[0], "west"), (die[2] - box[2], "east"),
               (box[1] - die[1], "south"), (die[3] - box[3], "north"))[1]


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


# The bond opening is the square at the master's origin, and the exit metal
# above it reaches the pad cell, so its centre is not the cell's.
def bond_centre(component, masters, opening):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    point = (opening / 2, opening / 2)
    turn = {"N": lambda px, py: (px, py), "S": lambda px, py: (-px, -py),
            "FN": lambda px, py: (-px, py), "FS": lambda px, py: (px, -py),
            "W": lambda px, py: (-py, px), "E": lambda px, py: (py, -px),
            "FW": lambda px, py: (py, px), "FE": lambda px, py: (-py, -px)}[orient]
    corners = [turn(cx, cy) for cx in (0, width) for cy in (0, height)]
    moved = turn(*point)
    return (x + moved[0] - min(c[0] for c in corners), y + moved[1] - min(c[1] for c in corners))


# NETLIST


def read_netlist(path):
    """Port directions and the pad pin net of every pad and bond pad instance."""
    text = Path(path).read_text()
    directions = {}
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+?)\s*[;,)]",
            text, re.M):
        for name in names.replace(",", " ").split():
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    directions[f"{name}[{bit}]"] = kind
            else:
                directions[name] = kind
    instances = {}
    for master, name, body in re.findall(
            r"^\s*(?:\(\* keep \*\)\s*)?(sg13g2_IOPad\w+|pectolite_bond_pad)\s+\\?(u_(?:pad|bond)_\w+)\s*\((.*?)\);",
            text, re.M | re.S):
        pins = {pin: " ".join(net.split()).replace("\\", "")
                for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[name] = (master, pins)
    return directions, instances


def core_ports(path):
    """The core port that each pad cell of the RTL chip top reaches."""
    text = Path(path).read_text()
    inner = {}
    for name, body in re.findall(r"^\s*sg13g2_IOPad\w+\s+(u_pad_\w+)\s*\((.*?)\);", text, re.M | re.S):
        for pin, net in re.findall(r"\.(p2c|c2p)\s*\(\s*([^()]*?)\s*\)", body):
            inner[net] = name
    core = re.search(r"pectolite_core\s+u_core\s*\((.*?)\);", text, re.S)
    ports = {}
    for port, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", core.group(1) if core else ""):
        if net in inner:
            ports[inner[net]] = port
    return ports


def scan_ports(path):
    uses = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"chain (\d+) scan_in (\S+) scan_out (\S+)", line)
            if found:
                chain, scan_in, scan_out = found.groups()
                uses[scan_in] = f"scan_in chain {chain}"
                uses[scan_out] = f"scan_out chain {chain}"
    return uses


# CONSTRAINTS


def sdc_commands(path):
    """Command lines of an SDC file and the files it sources, comments and continuations removed."""
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("source "):
            yield from sdc_commands(ROOT / line.split()[1])
        else:
            yield line


def tcl_words(line):
    """Words of one Tcl command, with bracketed and braced words kept whole."""
    words, word, depth = [], "", 0
    for char in line:
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
            continue
        depth += {"[": 1, "{": 1, "]": -1, "}": -1}.get(char, 0)
        word += char
    return words + [word] if word else words


def glob_match(pattern, name):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def read_timing(path):
    """Per port pattern: its clock and what the constraints bound it by."""
    variables, clocks, bounds = {}, {}, []
    for line in sdc_commands(path):
        tokens = tcl_words(line)

        def ports(token):
            if token.startswith("$"):
                return variables.get(token[1:], [])
            if not token.startswith("[get_ports "):
                return []
            return token[len("[get_ports "):-1].strip("{} ").split()

        def option(flag):
            return tokens[tokens.index(flag) + 1] if flag in tokens else None

        numbers = [token for index, token in enumerate(tokens[1:], 1)
                   if re.fullmatch(r"-?[\d.]+", token) and tokens[index - 1] not in VALUE_FLAGS]
        command = tokens[0]
        if command == "set" and len(tokens) == 3 and tokens[2].startswith("[get_ports"):
            variables[tokens[1]] = ports(tokens[2])
        elif command == "create_clock":
            for pattern in ports(tokens[-1]):
                clocks[pattern] = (option("-name"), option("-period"))
        elif command in ("set_input_delay", "set_output_delay"):
            limit = "max" if "-max" in tokens else "min"
            kind = "input" if command == "set_input_delay" else "output"
            for pattern in ports(tokens[-1]):
                bounds.append((pattern, option("-clock"), kind, f"{numbers[0]} ns {limit}"))
        elif command == "set_max_delay" and "-to" not in tokens:
            for pattern in ports(option("-from") or ""):
                bounds.append((pattern, "none", "max delay", f"{numbers[0]} ns"))
        elif command == "set_multicycle_path" and "-setup" in tokens:
            for pattern in ports(option("-to") or ""):
                bounds.append((pattern, None, "over", f"{option('-setup')} cycles"))
        elif command == "set_case_analysis":
            for pattern in ports(tokens[2]):
                bounds.append((pattern, "none", "held at", tokens[1]))
    return clocks, bounds


def timing_of(port, clocks, bounds):
    for pattern, (name, period) in clocks.items():
        if glob_match(pattern, port):
            return name, f"clock, {period} ns period"
    clock, parts, kinds = "", [], set()
    for pattern, bound_clock, kind, text in bounds:
        if glob_match(pattern, port):
            clock = clock or bound_clock or ""
            parts.append(text if kind in kinds else f"{kind} {text}")
            kinds.add(kind)
    return clock, ", ".join(parts)


# CHECKS


def check_ring(die, components, settings, masters, netlist, report):
    wanted = {name: side for side in SIDES
              for name in settings.get(f"pads_{side}", []) + settings.get(f"supplies_{side}", [])}
    placed = {name: component for name, component in components.items() if component[0].startswith("sg13g2_IOPad")}
    per_side = int(settings["pads_per_side"])
    counts = dict.fromkeys(SIDES, 0)
    for name in sorted(set(placed) - set(wanted)):
        report.item("pad_listed", False, name, "placed but in no pad list of the settings")
    for name, side in wanted.items():
        if name not in placed:
            report.item("pad_placed", False, name, f"not placed (wanted {side})")
            continue
        box = outline(placed[name], masters)
        found = side_of(box, die)
        counts[found] += 1
        report.item("pad_side", found == side, name, f"{found} (wanted {side})")

        bond = "u_bond_" + name[len("u_pad_"):]
        if bond not in components:
            report.item("bond_pad", False, name, f"{bond} is not placed")
            continue
        bond_box = outline(components[bond], masters)
        across = {"west": bond_box[2] <= box[0], "east": bond_box[0] >= box[2],
                  "south": bond_box[3] <= box[1], "north": bond_box[1] >= box[3]}[found]
        along = centre(bond_box)[1] if found in ("west", "east") else centre(bond_box)[0]
        span = (box[1], box[3]) if found in ("west", "east") else (box[0], box[2])
        outside = across and not overlaps(box, bond_box) and span[0] <= along <= span[1]
        report.item("bond_pad", outside, name, f"{bond} outside the pad cell" if outside
                    else f"{bond} at {bond_box[0]:.3f} {bond_box[1]:.3f} is not outside the {found} edge of the pad cell")

        pad_net = netlist[1].get(name, (None, {}))[1].get("pad")
        bond_net = netlist[1].get(bond, (None, {}))[1].get("pad")
        if pad_net is not None:
            report.item("bond_net", pad_net == bond_net, name, f"{bond} on {bond_net}, the pad cell on {pad_net}")
    for side in SIDES:
        report.item("pad_count", counts[side] == per_side, side, f"{counts[side]} pads (wanted {per_side})")
    report.item("pad_total", len(placed) == 4 * per_side, "ring", f"{len(placed)} pads (wanted {4 * per_side})")


# LIST


def pad_rows(die, components, settings, masters, netlist, ports, scan, timing):
    directions, instances = netlist
    opening = float(settings["bond_pad_size"])
    pads = [(side_of(outline(component, masters), die), name) for name, component in components.items()
            if component[0].startswith("sg13g2_IOPad")]

    # Clockwise from the south-west corner: up the west side, along the north
    # side, down the east side and back along the south side.
    def position(item):
        side, name = item
        x, y = centre(outline(components[name], masters))
        return SIDES.index(side), {"west": y, "north": x, "east": -y, "south": -x}[side]

    rows = []
    for number, (side, name) in enumerate(sorted(pads, key=position), 1):
        master = components[name][0]
        x, y = centre(outline(components[name], masters))
        bond = "u_bond_" + name[len("u_pad_"):]
        net = instances.get(name, (None, {}))[1].get("pad") or instances.get(bond, (None, {}))[1].get("pad") \
            or SUPPLY_NETS.get(master, "")
        if master in SUPPLY_NETS:
            direction, clock, bound = "supply", "", ""
        else:
            direction = {"input": "in", "output": "out", "inout": "inout"}.get(directions.get(net), "")
            if "TriOut" in master:
                direction = "tri-state"
            clock, bound = timing_of(net, *timing)
        core = ports.get(name)
        uses = [scan[net]] if net in scan else []
        if core in JTAG_PORTS:
            uses.append(f"JTAG {core}")
        if core == "test_mode":
            uses.append("test_mode")
        if name == settings.get("scan_enable_pad"):
            uses.append("scan_en")
        bond_x, bond_y = bond_centre(components[bond], masters, opening) if bond in components else ("", "")
        rows.append([number, side, f"{x:.3f}", f"{y:.3f}", name, master, net, direction, clock, bound,
                     ", ".join(uses), f"{bond_x:.3f}" if bond_x != "" else "", f"{bond_y:.3f}" if bond_y != "" else ""])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the pad list of a final layout and hold it to the pad settings.")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist, for nets and directions")
    parser.add_argument("--rtl", required=True, help="RTL chip top, for the core port behind each pad")
    parser.add_argument("--chains", required=True, help="scan chain table")
    parser.add_argument("--sdc", required=True, help="constraints of normal operation")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--output", required=True, help="pad list (CSV)")
    parser.add_argument("--target", default="make pad-list", help="command named in the first line")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = library(settings)
    die, components = read_components(args.layout)
    netlist = read_netlist(args.netlist)

    report = Report()
    check_ring(die, components, settings, masters, netlist, report)
    failed = report.print()
    if failed:
        print(f"PAD LIST FAIL: {failed} of {len(report.checks)} checks failed, {args.output} not written")
        return 1

    rows = pad_rows(die, components, settings, masters, netlist, core_ports(args.rtl),
                    scan_ports(args.chains), read_timing(args.sdc))
    with open(args.output, "w", newline="") as target:
        target.write(f"# Generated by scripts/pad_list.py ({args.target}) from {args.layout} and "
                     f"{args.netlist}. Pads are numbered clockwise from the south-west corner. Do not edit.\n")
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    print(f"PAD LIST PASS: {len(rows)} pads written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
