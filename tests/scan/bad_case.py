#!/usr/bin/env python3
"""Apply a fault from tests/cases/scan to a copy of a level's chain file and netlist."""

import argparse
import os
import re
import sys


def read_chains(path):
    header = []
    chains = []
    with open(path) as stream:
        for line in stream:
            text = line.rstrip("\n")
            if text.startswith("chain "):
                fields = text.split()
                chains.append([fields[1], fields[2], []])
            elif chains and text.strip():
                chains[-1][2].append(text.strip())
            else:
                header.append(text)
    return header, chains


def write_chains(path, header, chains):
    with open(path, "w") as out:
        for text in header:
            out.write(text + "\n")
        for scan_in, scan_out, flops in chains:
            out.write(f"chain {scan_in} {scan_out} {len(flops)}\n")
            for name in flops:
                out.write(f"  {name}\n")


def open_scan_input(netlist, name):
    """The flop's SI pin left unconnected."""
    plain = re.sub(r"\\(.)", r"\1", name)
    spelled = re.escape("\\" + plain + " ") if re.search(r"[^\w]", plain) else re.escape(plain) + r"\s"
    instance = re.compile(r"(\b\w+\s+" + spelled + r"\s*\()(.*?)(\);)", re.DOTALL)
    match = instance.search(netlist)
    if not match:
        raise ValueError(f"{plain} not found in the netlist")
    pins, count = re.subn(r"\.SI\s*\([^)]*\)", ".SI()", match.group(2))
    if count != 1:
        raise ValueError(f"{plain} has {count} SI pins")
    return netlist[:match.start(2)] + pins + netlist[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="fault file, one fault a line")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out-chains", required=True)
    parser.add_argument("--out-netlist", required=True)
    args = parser.parse_args()

    if os.path.getmtime(args.chains) > os.path.getmtime(args.netlist):
        print(f"bad_case.py: {args.chains} is newer than {args.netlist}", file=sys.stderr)
        return 1
    header, chains = read_chains(args.chains)
    with open(args.netlist) as stream:
        netlist = stream.read()

    faults = 0
    with open(args.case) as stream:
        for line in stream:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            kind, numbers = fields[0], [int(field) for field in fields[1:]]
            flops = chains[numbers[0]][2]
            if kind == "swap":
                first, second = numbers[1], numbers[2]
                flops[first], flops[second] = flops[second], flops[first]
            elif kind == "move":
                chains[numbers[0] + 1][2].insert(0, flops.pop())
            elif kind == "open":
                netlist = open_scan_input(netlist, flops[numbers[1]])
            else:
                print(f"bad_case.py: {args.case}: unknown fault {kind}", file=sys.stderr)
                return 1
            print(f"bad_case.py: {line.strip()}")
            faults += 1
    if faults == 0:
        print(f"bad_case.py: {args.case}: no fault", file=sys.stderr)
        return 1

    write_chains(args.out_chains, header, chains)
    with open(args.out_netlist, "w") as out:
        out.write(netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
