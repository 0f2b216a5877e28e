#!/usr/bin/env python3

import argparse
import os
import re
import sys
from pathlib import Path

SIDES = ("west", "north", "south", "east")
FLIPPED = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PLAIN_FLOPS = re.compile(r"sg13g2_dfrbp")
BUFFERS = re.compile(r"sg13g2_(buf|inv)_\d+$")
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
UPRIGHT_LAYERS = ("Metal2", "Metal4")


# SETTINGS


def braced(text, start):
    """The text inside the braces that open at start, and the index after them."""
    depth = 0
    for index in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start + 1:index], index + 1
    raise ValueError("unbalanced braces in the settings")


def words(body):
    """A Tcl list, one level deep: words, or lists of words where braces group them."""
    items, index = [], 0
    while index < len(body):
        if body[index] == "{":
            inner, index = braced(body, index)
            items.append(inner.split())
        elif body[index].isspace():
            index += 1
        else:
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            items.append(body[index:end])
            index = end
    return items


def read_settings(path):
    """The literal values of a Tcl settings file, as strings or lists."""
    text = re.sub(r";\s*#[^\n]*", "", Path(path).read_text())
    text = re.sub(r"^\s*#[^\n]*", "", text, flags=re.M)
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            body, _ = braced(text, start)
            settings[match.group(1)] = words(body)
        else:
            value = text[start:].split(None, 1)[0]
            if "$" not in value and "[" not in value:
                settings[match.group(1)] = value
    return settings


# LIBRARY


def read_lef(path, masters):
    """Size, class and signal pin boxes of each macro of a LEF file."""
    text = Path(path).read_text(errors="replace")
    for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        kind = re.search(r"CLASS ([\w ]+?) ;", body)
        pins = []
        for pin, pin_body in re.findall(r"PIN (\S+)\n(.*?)END \1", body, re.S):
            if "USE POWER" in pin_body or "USE GROUND" in pin_body:
                continue
            for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body):
                pins.append(tuple(map(float, rect)))
        masters[name] = {"size": tuple(map(float, size.groups())) if size else (0.0, 0.0),
                         "class": kind.group(1) if kind else "", "pins": pins}


def library(settings):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    masters = {}
    read_lef(platform / "lef/sg13g2_stdcell.lef", masters)
    read_lef(platform / "lef/sg13g2_io.lef", masters)
    for name in settings.get("macro_masters", []):
        read_lef(kit / f"sg13g2_sram/lef/{name}.lef", masters)
    read_lef(Path(__file__).resolve().parent.parent / "flow/bond_pad.lef", masters)
    return masters


# LAYOUT


def statements(text, section):
    found = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
    return [" ".join(part.split()) for part in found.group(1).split(";")] if found else []


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))
    components = {}
    for line in statements(text, "COMPONENTS"):
        found = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if found:
            name, master, _, x, y, orient = found.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        elif line.startswith("- "):
            name, master = line.split()[1:3]
            components[name.replace("\\", "")] = (master, None, None, None)
    pins = {}
    for line in statements(text, "PINS"):
        found = re.match(r"- (\S+) .*?\+ USE (\w+)", line)
        if found:
            pins[found.group(1)] = (found.group(2), re.findall(r"\+ LAYER (\S+)", line))
    nets = {}
    for line in statements(text, "NETS"):
        if line.startswith("- "):
            name = line.split()[1].replace("\\", "")
            connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line)]
            nets[name] = {"pins": connections, "layers": set(re.findall(r"(?:ROUTED|NEW) (\w+)", line))}
    special = [line for line in statements(text, "SPECIALNETS") if "USE SIGNAL" in line]
    blockages = [tuple(int(value) / units for value in found)
                 for found in re.findall(r"PLACEMENT \+ PARTIAL [\d.]+ RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    tracks = re.findall(r"^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M)
    tracks = [(axis, int(step) / units, layer) for axis, _, step, layer in tracks]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special": special, "blockages": blockages, "tracks": tracks}


def outline(component, masters):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if FLIPPED.get(orient, "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# CHECKS


class Report:
    """Items by check: each failure on a line of its own, then one line a check."""

    def __init__(self):
        self.checks = {}

    def item(self, check, passed, subject, detail):
        self.checks.setdefault(check, []).append((passed, subject, detail))

    def print(self):
        failed = 0
        for check, items in self.checks.items():
            bad = [item for item in items if not item[0]]
            for _, subject, detail in bad:
                print(f"FAIL {check} {subject}: {detail}")
            if len(items) == 1 and not bad:
                print(f"PASS {check} {items[0][1]}: {items[0][2]}")
            elif not bad:
                print(f"PASS {check}: {len(items)} of {len(items)}")
            failed += bool(bad)
        return failed


def check_utilization(layout, settings, masters, report):
    rows = layout["rows"]
    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
            max(x + width for x, _, width in rows), max(y for _, y, _ in rows) + ROW_HEIGHT)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in layout["components"].values():
        master = masters.get(component[0])
        if master is None or component[1] is None or "SPACER" in master["class"] or component[0].startswith("sg13g2_fill"):
            continue
        if master["class"].startswith("PAD") or master["class"].startswith("COVER"):
            continue
        used += master["size"][0] * master["size"][1]
    low, high = map(float, settings["utilization_window"])
    percent = 100 * used / core_area
    report.item("utilization", low <= percent <= high, "core",
                f"{percent:.1f}% of {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um (window {low:g} to {high:g}%)")
    return core


def check_outline(layout, settings, core, report):
    """Core and die against the side of the settings, or of a trial that names its own in CORE_SIDE."""
    side = float(os.environ.get("CORE_SIDE", settings["core_side"]))
    margin = sum(float(settings[name]) for name in ("core_ring_space", "io_depth", "io_outside"))
    width, height = core[2] - core[0], core[3] - core[1]
    # Both corners of the core snap inwards, to the site and to the row.
    on_grid = side - 2 * SITE_WIDTH < width <= side + 0.01 and side - 2 * ROW_HEIGHT < height <= side + 0.01
    report.item("outline", on_grid, "core", f"{width:.2f} x {height:.2f} um for a side of {side:g} um")
    die = layout["die"]
    wanted = side + 2 * margin
    square = abs(die[2] - die[0] - wanted) < 0.01 and abs(die[3] - die[1] - wanted) < 0.01
    report.item("outline", square, "die", f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um (wanted {wanted:g})")


def find_macro(layout, unit):
    found = [name for name in layout["components"] if name.endswith(f".{unit}.u_macro")]
    return found[0] if len(found) == 1 else None


def pin_edge(master):
    """The edge that holds the signal pins in R0."""
    height = master["size"][1]
    low = sum(1 for _, y0, _, y1 in master["pins"] if y0 + y1 < height)
    return "down" if low >= len(master["pins"]) - low else "up"


def check_macros(layout, settings, masters, core, report):
    halo = float(settings["macro_halo"])
    components = layout["components"]
    boxes = {}
    tops = []
    for number, (left, right, face) in enumerate(settings["macro_rows"], 1):
        for unit, column in ((left, "left"), (right, "right")):
            name = find_macro(layout, unit)
            if name is None:
                report.item("macro_orientation", False, unit, "no single macro found in this unit")
                continue
            master = masters[components[name][0]]
            orient = FLIPPED.get(components[name][3], components[name][3])
            faces = pin_edge(master) if orient == "R0" else {"down": "up", "up": "down"}[pin_edge(master)] if orient == "MX" else None
            report.item("macro_orientation", faces == face, name, f"row {number} {column}, {orient}, pins face {faces} (wanted {face})")
            boxes[name] = outline(components[name], masters)
            middle = (core[0] + core[2]) / 2
            on_side = boxes[name][2] <= middle if column == "left" else boxes[name][0] >= middle
            report.item("macro_column", on_side, name, f"x {boxes[name][0]:.2f} to {boxes[name][2]:.2f}, {column} of {middle:.2f}")
        tops.append(max((boxes[name][3] for name in boxes if name.endswith((f".{left}.u_macro", f".{right}.u_macro"))), default=0))
        pair = [boxes.get(find_macro(layout, unit)) for unit in (left, right)]
        if None not in pair:
            gap = pair[1][0] - pair[0][2]
            width = float(settings["channel_width"])
            report.item("macro_channel", width - 0.01 <= gap <= width + 2 * SITE_WIDTH, f"row {number}",
                        f"{gap:.2f} um between the columns (wanted {width:g})")
    report.item("macro_rows", tops == sorted(tops, reverse=True), "rows", "stacked from the top in the order of the settings")
    for name, box in boxes.items():
        inside = core[0] - 0.01 <= box[0] and box[2] <= core[2] + 0.01 and core[1] - 0.01 <= box[1] and box[3] <= core[3] + 0.01
        report.item("macro_inside", inside, name, f"within the core")
    for first in boxes:
        for second in boxes:
            if first < second and overlaps(boxes[first], boxes[second]):
                report.item("macro_overlap", False, f"{first} {second}", "outlines overlap")
    intruders = []
    for name, component in components.items():
        master = masters.get(component[0])
        if master is None or component[1] is None or master["class"] != "CORE":
            continue
        box = outline(component, masters)
        for macro, area in boxes.items():
            keep_out = (area[0] - halo, area[1] - halo, area[2] + halo, area[3] + halo)
            if overlaps(box, keep_out):
                intruders.append(f"{name} near {macro}")
    report.item("macro_keep_out", not intruders, f"{halo:g} um halo",
                f"{len(intruders)} cells inside: {', '.join(intruders[:3])}" if intruders else "no cell inside")
    covered = sum(1 for units in settings["macro_rows"] if any(
        blockage[0] <= (core[0] + core[2]) / 2 <= blockage[2] and any(
            blockage[1] <= (boxes[name][1] + boxes[name][3]) / 2 <= blockage[3]
            for name in boxes if name.endswith((f".{units[0]}.u_macro", f".{units[1]}.u_macro")))
        for blockage in layout["blockages"]))
    rows = len(settings["macro_rows"])
    report.item("channel_blockage", covered == rows, "central channel", f"{covered} of {rows} macro rows thinned out beside the channel")


def report_crossings(layout, settings, masters):
    """Nets past each pair of back-to-back macro rows against the upright tracks beside the pair.

    The count is printed, not checked, because the router may fill a gcell
    past its adjusted capacity where free tracks remain, so the share alone
    does not decide whether the pair routes."""
    components, rows = layout["components"], settings["macro_rows"]
    adjustments = dict(zip(settings["route_adjustments"][::2], map(float, settings["route_adjustments"][1::2])))
    per_micron = sum(1 - adjustments.get(layer, 0.0) for layer in UPRIGHT_LAYERS) / float(settings["track_pitch_x"])
    row_list = layout["rows"]
    core = (min(x for x, _, _ in row_list), max(x + width for x, _, width in row_list))
    for upper, lower in zip(rows, rows[1:]):
        if upper[2] != "up" or lower[2] != "down":
            continue
        names = [find_macro(layout, unit) for unit in upper[:2] + lower[:2]]
        if None in names:
            continue
        boxes = [outline(components[name], masters) for name in names]
        bottom, top = min(box[1] for box in boxes), max(box[3] for box in boxes)
        spans = sorted((box[0], box[2]) for box in boxes)
        blocked, reach = 0.0, core[0]
        for left, right in spans:
            blocked += max(0.0, right - max(left, reach))
            reach = max(reach, right)
        width = core[1] - core[0] - blocked
        count = 0
        for net in layout["nets"].values():
            heights = [components[inst][2] for inst, _ in net["pins"]
                       if inst in components and components[inst][2] is not None]
            if heights and min(heights) < bottom and max(heights) > top:
                count += 1
        tracks = width * per_micron
        print(f"NOTE crossings {upper[0]}/{upper[1]} and {lower[0]}/{lower[1]}: {count} nets past the rows, "
              f"{100 * count / tracks:.0f}% of {tracks:.0f} upright tracks in {width:.2f} um")


def check_pads(layout, settings, masters, report):
    die = layout["die"]
    middle = (die[0] + die[2]) / 2
    components = layout["components"]
    ring = [outline(component, masters) + (name,) for name, component in components.items()
            if component[1] is not None and component[0].startswith("sg13g2_IOPad")]
    for side in SIDES:
        signals = settings.get(f"pads_{side}", [])
        supplies = settings.get(f"supplies_{side}", [])
        distances = []
        for name in signals + supplies:
            if name not in components or components[name][1] is None:
                report.item("pad_side", False, name, f"not placed (wanted {side})")
                continue
            x0, y0, x1, y1 = outline(components[name], masters)
            found = min((x0 - die[0], "west"), (die[2] - x1, "east"), (y0 - die[1], "south"), (die[3] - y1, "north"))[1]
            report.item("pad_side", found == side, name, f"{found} (wanted {side})")
            along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
            if name in signals:
                distances.append(abs(along - middle))
        report.item("pad_order", distances == sorted(distances), side, "signal pads run from the centre outwards")
        for name in supplies:
            if name not in components or components[name][1] is None:
                continue
            box = outline(components[name], masters)
            touching = [other[4] for other in ring if other[4] != name and overlaps(
                (box[0] - 0.5, box[1] - 0.5, box[2] + 0.5, box[3] + 0.5), other[:4])]
            report.item("pad_filler", not touching, name, f"abuts {', '.join(touching)}" if touching else "a filler on each side")


def check_layers(layout, settings, report):
    lowest, highest = settings["signal_layers"].split("-")
    allowed = {f"Metal{number}" for number in range(1, 6)}
    report.item("signal_layers", highest in allowed and lowest in allowed, "settings", f"signals on {lowest} to {highest}")
    high_ports = [name for name, (use, layers) in layout["pins"].items() if use == "SIGNAL" and set(layers) - allowed]
    report.item("signal_layers", not high_ports, "ports", f"above Metal5: {', '.join(high_ports[:4])}" if high_ports else "all on Metal5 or below")
    high_nets = [name for name, net in layout["nets"].items() if net["layers"] - allowed]
    high_nets += [line.split()[1] for line in layout["special"] if set(re.findall(r"(?:ROUTED|NEW) (\w+)", line)) - allowed]
    report.item("signal_layers", not high_nets, "nets", f"wired above Metal5: {', '.join(high_nets[:4])}" if high_nets else "no wire above Metal5")
    pitches = {"X": float(settings["track_pitch_x"]), "Y": float(settings["track_pitch_y"])}
    for layer in sorted(allowed):
        found = {(axis, step) for axis, step, name in layout["tracks"] if name == layer}
        wanted = {(axis, pitch) for axis, pitch in pitches.items()}
        report.item("tracks", found == wanted, layer, f"pitches {sorted(found)} (wanted x {pitches['X']:g}, y {pitches['Y']:g})")


def check_scan(layout, settings, spares, report):
    components, nets = layout["components"], layout["nets"]
    # The spare flops are plain by design and join no chain.
    plain = sorted(name for name, component in components.items()
                   if PLAIN_FLOPS.match(component[0]) and name not in spares)
    scan = {name for name, component in components.items() if component[0].startswith("sg13g2_sdfrbp")}
    report.item("scan_flops", not plain and bool(scan), "flops",
                f"{len(scan)} scan flops, {len(plain)} plain ones" + (f" such as {plain[0]}" if plain else ""))

    # The enable reaches SCE through the buffer tree that repair builds.
    net_of = {connection: name for name, net in nets.items() for connection in net["pins"]}
    enable_pad = settings["scan_enable_pad"]
    pending = [(net_of[(enable_pad, "p2c")], False)] if (enable_pad, "p2c") in net_of else []
    reached, seen = set(), set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets[net]["pins"]:
            master = components.get(inst, ("",))[0]
            if pin == "SCE" and not inverted:
                reached.add(inst)
            elif pin == "A" and BUFFERS.match(master):
                flips = master.startswith("sg13g2_inv")
                output = (inst, "Y" if flips else "X")
                if output in net_of:
                    pending.append((net_of[output], inverted != flips))
    loose = sorted(scan - reached)
    report.item("scan_enable", not loose, enable_pad,
                f"{len(loose)} scan flops off the enable, such as {loose[0]}" if loose else f"reaches all {len(scan)} scan flops")

    chained = {inst for inst, pin in net_of if pin == "SCD" and inst in scan}
    if not chained:
        print(f"NOTE scan_chains: not stitched yet ({len(scan)} scan inputs open)")
        return
    report.item("scan_chains", chained == scan, "SCD", f"{len(scan) - len(chained)} scan flops outside a chain")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan targets of the flow settings.")
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--spares", required=True, help="spare list (flow/spares.csv)")
    args = parser.parse_args()
    with open(args.spares) as file:
        spares = {line.split(",")[2] for line in file if line.strip() and not line.startswith(("#", "band,"))}
    if not spares:
        sys.exit(f"{args.spares}: no spare cells")
    settings = read_settings(args.settings)
    masters = library(settings)
    layout = read_def(args.layout)
    report = Report()
    core = check_utilization(layout, settings, masters, report)
    check_outline(layout, settings, core, report)
    check_macros(layout, settings, masters, core, report)
    report_crossings(layout, settings, masters)
    check_pads(layout, settings, masters, report)
    check_layers(layout, settings, report)
    check_scan(layout, settings, spares, report)
    failed = report.print()
    print(f"FLOORPLAN {'FAIL' if failed else 'PASS'}: {failed} of {len(report.checks)} checks failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
