#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_scan.py : scan chain order view against the netlist
# ----------------------------------------------------------------------------
"""Check the chain order view written by flow/scan_chains.tcl.

Without a netlist only the view itself is checked (chain count, length
balance, duplicates, synchronizer first stages at a chain end). With a flat
netlist or DEF every scan flop must be on exactly one chain, and each chain
is traced pin by pin from scan_in to scan_out, polarity included.
"""

import argparse
import re
import sys

from check_cells import cell_outputs, plain, read_design

SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(SDF|DFF)")
SYNC_FIRST = re.compile(r"(^|\.)meta($|[$\[])")


def is_sync_first(inst):
    return bool(SYNC_FIRST.search(inst.split(".")[-1]))


def read_chains(path):
    """Return {chain: [(instance, inverted), ...]} and {chain: (length, out_inverted)}."""
    chains = {}
    headers = {}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("#"):
                match = re.match(r"#\s*chain\s+(\d+)\s+length\s+(\d+)\s+scan_out_inverted\s+([01])", line)
                if match:
                    headers[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() \
                    or fields[3] not in ("0", "1"):
                problems.append(f"line {number}: cannot read '{line}'")
                continue
            chain, position = int(fields[0]), int(fields[1])
            entries = chains.setdefault(chain, {})
            if position in entries:
                problems.append(f"line {number}: chain {chain} position {position} given twice")
            entries[position] = (plain(fields[2]), int(fields[3]))
    ordered = {}
    for chain, entries in chains.items():
        if sorted(entries) != list(range(len(entries))):
            problems.append(f"chain {chain}: positions are not 0 to {len(entries) - 1}")
        ordered[chain] = [entries[position] for position in sorted(entries)]
    return ordered, headers, problems


def trace_chain(netlist, chain, flops, out_inverted):
    """Follow chain from scan_in[chain] to scan_out[chain]; return problems."""
    problems = []

    def source_of(net):
        return netlist.trace_back(net, cell_outputs) if net is not None else None

    expected_source = ("PORT", f"scan_in[{chain}]")
    state = 0
    for position, (inst, inverted) in enumerate(flops):
        master = netlist.master.get(inst)
        if master is None:
            problems.append(f"chain {chain} position {position}: {inst} is not in the netlist")
            return problems
        source = source_of(netlist.net(inst, "SI"))
        if source is None or source[:2] != expected_source:
            problems.append(f"chain {chain} position {position}: SI of {inst} comes from "
                            f"{source[:2] if source else 'nothing'}, expected {expected_source}")
            return problems
        state ^= source[2] % 2
        if state != inverted:
            problems.append(f"chain {chain} position {position}: {inst} is listed with polarity "
                            f"{inverted}, the netlist gives {state}")
            return problems
        enable = source_of(netlist.net(inst, "SE"))
        if enable is None or enable[:2] != ("PORT", "scan_en") or enable[2] % 2:
            problems.append(f"chain {chain} position {position}: SE of {inst} is not on scan_en")
        output = "QN" if netlist.net(inst, "QN") is not None else "Q"
        if netlist.net(inst, output) is None:
            problems.append(f"chain {chain} position {position}: {inst} has no output net")
            return problems
        state ^= output == "QN"
        expected_source = (inst, output)

    port = f"scan_out[{chain}]"
    if port not in netlist.ports:
        problems.append(f"chain {chain}: no port {port}")
        return problems
    source = source_of(netlist.ports[port][1])
    if source is None or source[:2] != expected_source:
        problems.append(f"chain {chain}: {port} comes from {source[:2] if source else 'nothing'}, "
                        f"expected {expected_source}")
        return problems
    state ^= source[2] % 2
    if out_inverted is not None and state != out_inverted:
        problems.append(f"chain {chain}: {port} is listed with polarity {out_inverted}, "
                        f"the netlist gives {state}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", default="build/lre/scan_chains.txt")
    parser.add_argument("--netlist", help="flat Verilog netlist or DEF after stitching")
    parser.add_argument("--count", type=int, default=16)
    parser.add_argument("--balance", type=float, default=10.0, help="percent")
    args = parser.parse_args()

    chains, headers, failures = read_chains(args.chains)

    # Chains and lengths
    if sorted(chains) != list(range(args.count)):
        failures.append(f"chains {sorted(chains)}, expected 0 to {args.count - 1}")
    lengths = {chain: len(flops) for chain, flops in chains.items()}
    for chain, length in lengths.items():
        if chain in headers and headers[chain][0] != length:
            failures.append(f"chain {chain}: header gives length {headers[chain][0]}, "
                            f"the view lists {length}")
    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        print(f"chains: {len(lengths)}, flops: {sum(lengths.values())}, "
              f"lengths {shortest} to {longest}")
        if shortest == 0 or longest > shortest * (1 + args.balance / 100.0):
            failures.append(f"chain lengths {shortest} to {longest} differ by more than "
                            f"{args.balance:.0f}%")

    # Each flop once, and no synchronizer first stage at a chain end
    seen = {}
    for chain, flops in sorted(chains.items()):
        for position, (inst, _inverted) in enumerate(flops):
            if inst in seen:
                failures.append(f"{inst} is on chain {seen[inst][0]} position {seen[inst][1]} "
                                f"and on chain {chain} position {position}")
            else:
                seen[inst] = (chain, position)
        if flops and is_sync_first(flops[-1][0]):
            failures.append(f"chain {chain} ends on synchronizer first stage {flops[-1][0]}")

    # Against the netlist
    if args.netlist:
        netlist = read_design(args.netlist)
        scan = {inst for inst, master in netlist.master.items() if SCAN_FLOP.match(master)}
        other = sorted(inst for inst, master in netlist.master.items()
                       if FLOP.match(master) and inst not in scan)
        print(f"netlist: {len(scan)} scan flops, {len(other)} other flops")
        for inst in sorted(scan - set(seen)):
            failures.append(f"scan flop {inst} is on no chain")
        for inst in sorted(set(seen) - scan):
            master = netlist.master.get(inst, "missing from the netlist")
            failures.append(f"{inst} ({master}) is on a chain but is no scan flop")
        for inst in other:
            if not netlist.master[inst].startswith("DFFASRHQN"):
                failures.append(f"flop {inst} ({netlist.master[inst]}) is no scan flop")
        if len(other) > 4:
            failures.append(f"{len(other)} flops outside scan, the reset synchronizers have 4")
        for chain, flops in sorted(chains.items()):
            out_inverted = headers.get(chain, (None, None))[1]
            failures.extend(trace_chain(netlist, chain, flops, out_inverted))
        print("netlist: every chain traced from scan_in to scan_out" if not failures else
              "netlist: chain trace found problems")
    else:
        print("netlist: not given, connectivity not checked")

    shown = failures[:40]
    for line in shown:
        print(f"FAIL: {line}")
    if len(failures) > len(shown):
        print(f"FAIL: ... and {len(failures) - len(shown)} more")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
