#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# damage_netlist.py : deliberate test bugs in a copy's netlist and chains
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# Relative, as the faults run on a copy of the project and its build. The
# --build option names another level's folder (the ECO's).
NETLIST = os.path.join("build", "lre", "6_final.v")
CHAINS = os.path.join("build", "lre", "scan_chains.txt")

SHORT_CHAIN = 5
CUT_CHAIN, CUT_POSITION = 7, 432


def replace(path, text):
    # A new file in place of the old, so that a linked file is never written through
    temporary = path + ".damaged"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def slvt_share():
    text = open(NETLIST).read()
    pattern = re.compile(r"^(\s*\w+_ASAP7_75t_)(L|R)(\s)", re.M)
    swapped = 0

    def swap(match):
        nonlocal swapped
        swapped += 1
        if swapped % 2:
            return match.group(0)
        return match.group(1) + "SL" + match.group(3)

    text = pattern.sub(swap, text)
    if swapped < 2:
        sys.exit("damage_netlist: no LVT or RVT cell in the netlist")
    replace(NETLIST, text)
    return f"{swapped // 2} of {swapped} LVT and RVT cells swapped to SLVT"


def chain_entries():
    entries = {}
    for line in open(CHAINS):
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#"):
            entries.setdefault(int(fields[0]), []).append(line)
    return entries


def short_chain():
    lines = open(CHAINS).readlines()
    dropped = chain_entries()[SHORT_CHAIN][-2:]
    header = re.compile(r"^#\s*chain\s+%d\s+length\s+(\d+)" % SHORT_CHAIN)
    kept = []
    for line in lines:
        if line in dropped:
            continue
        match = header.match(line)
        if match:
            length = int(match.group(1))
            line = line[:match.start(1)] + str(length - 2) + line[match.end(1):]
        kept.append(line)
    replace(CHAINS, "".join(kept))
    names = ", ".join(line.split()[2] for line in dropped)
    return f"chain {SHORT_CHAIN} ends two flops early, without {names}"


def cut_link():
    entry = next(line for line in chain_entries()[CUT_CHAIN] if int(line.split()[1]) == CUT_POSITION)
    flop = entry.split()[2]
    text = open(NETLIST).read()
    start = re.search(r"^\s*SDFH\w+ \\?%s\s+\(" % re.escape(flop), text, re.M)
    if not start:
        sys.exit(f"damage_netlist: no scan flop {flop} in the netlist")
    end = text.index(";", start.end())
    link = re.compile(r"\.SI\([^()]*\)")
    match = link.search(text, start.end(), end)
    if not match:
        sys.exit(f"damage_netlist: {flop} has no SI connection")
    replace(NETLIST, text[:match.start()] + ".SI()" + text[match.end():])
    return f"SI of {flop} (chain {CUT_CHAIN} position {CUT_POSITION}) left open, was {match.group(0)}"


def revert_odd():
    # The odd bits of one unit buffer macro take the even bits' BIST data
    # again, as in release 1.1, so that a bridge of bits 4 and 5 goes unseen.
    text = open(NETLIST).read()
    nets = {}
    for register in ("test_data_odd", "test_data"):
        pattern = re.compile(r"\\u_ubuf\.g_mem\[2\]\.u_ram\." + register + r"\$\S*\s*\((.*?)\);", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"damage_netlist: no u_ubuf.g_mem[2].u_ram.{register} in the netlist")
        output = re.search(r"\.QN\(([^)]+)\)", match.group(1))
        nets[register] = output.group(1).strip()
    odd, even = nets["test_data_odd"], nets["test_data"]
    loads = re.compile(r"(\.(?!QN\()\w+\()" + re.escape(odd) + r"(\))")
    text, count = loads.subn(lambda match: match.group(1) + even + match.group(2), text)
    if count == 0:
        sys.exit(f"damage_netlist: net {odd} has no load")
    replace(NETLIST, text)
    return f"{count} loads of {odd} moved to {even}"


FAULTS = {"slvt-share": slvt_share, "short-chain": short_chain, "cut-link": cut_link, "revert-odd": revert_odd}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--build", default=os.path.join("build", "lre"))
    args = parser.parse_args()
    global NETLIST, CHAINS
    NETLIST = os.path.join(args.build, "6_final.v")
    CHAINS = os.path.join(args.build, "scan_chains.txt")
    print(f"damage_netlist: {FAULTS[args.fault]()}")


if __name__ == "__main__":
    main()
