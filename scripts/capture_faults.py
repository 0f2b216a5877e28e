import argparse
import random
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from scan_chain_table import check_chains, netlist_name, read_chains  # noqa: E402

LATCH_CELL = re.compile(r"\.g_word\[\d+\]\.(g_reset\.g_bit\[\d+\]\.u_cell|word_q\[\d+\]\$_DLATCH_\w+)$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(", re.MULTILINE)


def fail(message):
    sys.exit(f"capture_faults: {message}")


# A register bit's name as the RTL gives it, from its netlist instance
def register_name(instance):
    return instance.split("$", 1)[0]


# The kit's flops have no set, so a register that an asynchronous set starts
# at 1 is a flop that holds its complement.
INVERTED_FORM = re.compile(r"\$_DFFE?_[PN][PN]1[PN]?_$")


def stored_bit(instance, value):
    return value ^ 1 if INVERTED_FORM.search(instance) else value


def read_netlist(path):
    with open(path) as source:
        return {name: cell for cell, name in INSTANCE.findall(source.read())}


def read_faults(path):
    faults = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 5 or words[2] not in ("0", "1") or not words[3].isdigit():
                fail(f"{path}:{number}: expected 'array site stuck captures setting..'")
            settings = []
            for word in words[4:]:
                if "=" not in word:
                    fail(f"{path}:{number}: setting without '=': {word}")
                name, value = word.split("=", 1)
                settings.append((name, int(value, 0)))
            faults.append({"array": words[0], "site": words[1], "stuck": int(words[2]),
                           "captures": int(words[3]), "settings": settings, "line": number})
    if not faults:
        fail(f"{path} lists no faults")
    return faults


def resolve_site(site, instances, registers):
    if "/" not in site:
        fail(f"site {site} names no pin")
    name, pin = site.rsplit("/", 1)
    if name in instances:
        return name, pin
    if name in registers:
        return registers[name], pin
    fail(f"site {site}: no instance or register {name} in the netlist")


# Each setting names a register bit, or a vector whose bits [0..] are set
def chain_bits(settings, places):
    bits = {}
    for name, value in settings:
        if name in places:
            if value not in (0, 1):
                fail(f"{name}={value}: one bit takes 0 or 1")
            bits[places[name]] = value
            continue
        width = 0
        while f"{name}[{width}]" in places:
            width += 1
        if width == 0:
            fail(f"{name} is no register bit or vector on the chains")
        if value >> width:
            fail(f"{name}={value} does not fit {width} bits")
        for bit in range(width):
            bits[places[f"{name}[{bit}]"]] = (value >> bit) & 1
    return bits


def write_include(path, chains, faults, instances, latches, seed):
    longest = max(chain["flops"] for chain in chains)
    places = {}
    registers = {}
    for chain in chains:
        flops = [netlist_name(name) for name, kind, _ in chain["elements"] if kind == "flop"]
        for position, instance in enumerate(flops):
            places[register_name(instance)] = (chain["index"], position)
            registers[register_name(instance)] = instance
    stored = {place: instance for instance, place in
              ((registers[name], place) for name, place in places.items())}

    lines = [
        "// Written by scripts/capture_faults.py from the chain file, the netlist and the fault list.",
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int LONGEST_CHAIN = {longest};",
        f"localparam int PATTERNS = {len(faults)};",
        f"localparam int LATCH_BITS = {len(latches)};",
        "localparam int CHAIN_FLOPS [CHAIN_COUNT] = '{"
        + ", ".join(str(chain["flops"]) for chain in chains) + "};",
        "localparam int CAPTURES [PATTERNS] = '{"
        + ", ".join(str(fault["captures"]) for fault in faults) + "};",
        "localparam string FAULT_NAME [PATTERNS] = '{"
        + ", ".join(f'"{fault["array"]} {fault["site"]} stuck-at-{fault["stuck"]}"' for fault in faults)
        + "};",
        "logic load_bit [PATTERNS][CHAIN_COUNT][LONGEST_CHAIN];",
        "",
        "function automatic void make_loads();",
    ]
    # Each pattern draws the bits that it leaves unset from its own line, so
    # that it loads the same chains whatever the other lists hold.
    for number, fault in enumerate(faults):
        bits = {place: stored_bit(stored[place], value)
                for place, value in chain_bits(fault["settings"], places).items()}
        fill = random.Random(f"{seed} {fault['array']} {fault['site']} {fault['stuck']} {fault['captures']} "
                             + " ".join(f"{name}={value}" for name, value in fault["settings"]))
        for chain in chains:
            index = chain["index"]
            word = "".join(str(bits.get((index, position), fill.getrandbits(1)))
                           for position in reversed(range(chain["flops"])))
            lines.append(f"  for (int j = 0; j < {chain['flops']}; j++) "
                         f"load_bit[{number}][{index}][j] = {chain['flops']}'b{word} >> j;")
    lines += ["endfunction", ""]

    # The latch arrays start from known random words, so that a word that a
    # fault leaves unwritten differs from the good one as on silicon. Each
    # word draws its value from its own name, so that it keeps it when a fault
    # list gains a pattern or another array changes. The words of an array
    # share their data nets, and a force on a pin holds the whole net, so the
    # words are opened one at a time.
    lines.append("task automatic preload_latches();")
    words = {}
    for latch in latches:
        words.setdefault(re.split(r"\.(?:g_bit|word_q)\[", latch, maxsplit=1)[0], []).append(latch)
    for word, bits in words.items():
        start = random.Random(f"{seed} {word}")
        for latch in bits:
            lines.append(f"  force dut.\\{latch} .D = 1'b{start.getrandbits(1)};")
        lines += [f"  force dut.\\{latch} .GATE = 1'b1;" for latch in bits]
        lines.append("  #1;")
        lines += [f"  release dut.\\{latch} .GATE;" for latch in bits]
        lines.append("  #1;")
    for latch in latches:
        lines.append(f"  release dut.\\{latch} .D;")
    lines += ["endtask", ""]

    for verb in ("force", "release"):
        lines += [f"task automatic fault_{'on' if verb == 'force' else 'off'}(input int pattern);",
                  "  case (pattern)"]
        for number, fault in enumerate(faults):
            instance, pin = resolve_site(fault["site"], instances, registers)
            value = f" = 1'b{fault['stuck']}" if verb == "force" else ""
            lines.append(f"    {number}: {verb} dut.\\{instance} .{pin}{value};")
        lines += ["    default: ;", "  endcase", "endtask", ""]

    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Patterns and forced faults for the latch array capture bench")
    parser.add_argument("chains", help="scan_chains.txt written by the stitch stage")
    parser.add_argument("netlist", help="netlist under test")
    parser.add_argument("output", help="include file for the bench")
    parser.add_argument("faults", nargs="+", help="fault lists: array, site, stuck value, captures, settings")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    check_chains(chains)
    instances = read_netlist(args.netlist)
    latches = sorted(name for name, cell in instances.items()
                     if cell == "sg13g2_dlhrq_1" and LATCH_CELL.search(name))
    if not latches:
        fail(f"no latch array bits in {args.netlist}")
    faults = [fault for path in args.faults for fault in read_faults(path)]
    write_include(args.output, chains, faults, instances, latches, args.seed)
    arrays = sorted({fault["array"] for fault in faults})
    print(f"capture_faults: {len(faults)} faults on {len(arrays)} arrays, {len(latches)} latch bits preloaded")


if __name__ == "__main__":
    main()
