import argparse
import re
import sys

HEADER = re.compile(
    r"chain (\d+) scan_in (\S+) scan_out (\S+) flops (\d+) lockups (\d+) domains \{(.*)\}$")
ELEMENT = re.compile(r"\s+(\S+) (flop|lockup) (\S+)$")


def fail(message):
    sys.exit(f"scan_chain_table: {message}")


def read_chains(path):
    chains = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            header = HEADER.match(line)
            element = ELEMENT.match(line)
            if header:
                index, scan_in, scan_out, flops, lockups, domains = header.groups()
                chains.append({
                    "index": int(index), "scan_in": scan_in, "scan_out": scan_out,
                    "flops": int(flops), "lockups": int(lockups), "domains": domains,
                    "elements": []})
            elif element and chains:
                chains[-1]["elements"].append(element.groups())
            else:
                fail(f"{path}:{number}: not a chain header or element: {line}")
    return chains


def check_chains(chains):
    if not chains:
        fail("no chains")
    for position, chain in enumerate(chains):
        index = chain["index"]
        if index != position:
            fail(f"chain {index} is listed in place {position}")
        if chain["scan_in"] != f"adc_b_data[{index}]" or chain["scan_out"] != f"afe_ctrl[{index}]":
            fail(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        flops = [name for name, kind, _ in chain["elements"] if kind == "flop"]
        lockups = [name for name, kind, _ in chain["elements"] if kind == "lockup"]
        if len(flops) != chain["flops"] or len(lockups) != chain["lockups"]:
            fail(f"chain {index} lists {len(flops)} flops and {len(lockups)} lockups, "
                 f"its header {chain['flops']} and {chain['lockups']}")


# The DEF escapes are dropped, because the netlist writes each name as one
# escaped identifier.
def netlist_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def check_netlist(chains, path):
    with open(path) as source:
        text = source.read()
    instances = set(re.findall(r"^\s*sg13g2_\w+\s+\\?(\S+)\s*\(", text, re.MULTILINE))
    missing = [name for chain in chains for name, _, _ in chain["elements"]
               if netlist_name(name) not in instances]
    if missing:
        fail(f"{len(missing)} chain elements are not in {path}, first {missing[0]}")


def write_table(chains, path):
    longest = max(chain["flops"] for chain in chains)
    lines = [
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int LONGEST_CHAIN = {longest};",
        "localparam int CHAIN_FLOPS [CHAIN_COUNT] = '{"
        + ", ".join(str(chain["flops"]) for chain in chains) + "};",
        "localparam int CHAIN_LOCKUPS [CHAIN_COUNT] = '{"
        + ", ".join(str(chain["lockups"]) for chain in chains) + "};",
        "",
        "string chain_flop_name [CHAIN_COUNT][LONGEST_CHAIN];",
        "logic  chain_flop_q [CHAIN_COUNT][LONGEST_CHAIN];",
        "",
        "function automatic void name_chain_flops();",
    ]
    for chain in chains:
        flops = [name for name, kind, _ in chain["elements"] if kind == "flop"]
        for position, name in enumerate(flops):
            lines.append(f'  chain_flop_name[{chain["index"]}][{position}] = "{netlist_name(name)}";')
    lines += ["endfunction", "", "function automatic void read_chain_flops();"]
    for chain in chains:
        flops = [name for name, kind, _ in chain["elements"] if kind == "flop"]
        for position, name in enumerate(flops):
            lines.append(f"  chain_flop_q[{chain['index']}][{position}] = dut.\\{netlist_name(name)} .Q;")
    lines.append("endfunction")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Scan chain table for the scan shift bench")
    parser.add_argument("chains", help="scan_chains.txt written by the stitch stage")
    parser.add_argument("output", help="include file for the bench")
    parser.add_argument("--netlist", help="netlist whose instances must hold every element")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    check_chains(chains)
    if args.netlist:
        check_netlist(chains, args.netlist)
    write_table(chains, args.output)
    for chain in chains:
        print(f"chain {chain['index']}: {chain['flops']} flops, {chain['lockups']} lockups, "
              f"domains {chain['domains']}")


if __name__ == "__main__":
    main()
