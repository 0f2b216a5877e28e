#!/usr/bin/env python3

import argparse
import pathlib

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def totals(path):
    scale = {"*C_UNIT": 1.0, "*R_UNIT": 1.0}
    nets = 0
    total = coupling = resistance = 0.0
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in scale:
                scale[key] = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*D_NET":
                nets += 1
                total += float(words[2])
                section = None
            elif key in ("*CONN", "*CAP", "*RES", "*END"):
                section = key
            # Coupling is every two-node entry, also one to a supply net, and
            # each capacitor appears in both of the nets it joins, as in the
            # *D_NET totals.
            elif section == "*CAP" and len(words) == 4:
                coupling += float(words[3])
            elif section == "*RES":
                resistance += float(words[3])
    capacitance_scale = scale["*C_UNIT"]
    return {
        "nets": nets,
        "capacitance": total * capacitance_scale,
        "coupling": coupling * capacitance_scale,
        "resistance": resistance * scale["*R_UNIT"],
        "unit": capacitance_scale,
    }


def main():
    parser = argparse.ArgumentParser(description="Capacitance, coupling and resistance of every net in SPEF files.")
    parser.add_argument("spef", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    width = max(len(path.name) for path in args.spef)
    print(f"{'SPEF':<{width}} {'C_UNIT':>6} {'nets':>6} {'total pF':>9} {'coupling pF':>12} {'share':>6} {'R Mohm':>7}")
    for path in args.spef:
        result = totals(path)
        share = result["coupling"] / result["capacitance"] if result["capacitance"] else 0.0
        print(f"{path.name:<{width}} {result['unit']:>6.2f} {result['nets']:>6d} {result['capacitance']:>9.1f} "
              f"{result['coupling']:>12.1f} {share:>6.0%} {result['resistance'] / 1e6:>7.3f}")


if __name__ == "__main__":
    main()
