#!/usr/bin/env python3
"""Test enables of the clock gates that synthesis puts in for register enables.

gatesyn ties the SE pin of each clock gate that it infers (instances named
clockgate$_N) to a constant 0, so in scan shift a gated register is clocked
only while its functional enable happens to be 1, and the chains break. This
step wires each such SE pin to the level's scan enable port instead, as the
RTL's own gates have it. Under scan_en = 0, the case of every function mode
and of the equivalence proof, the netlist is unchanged.

  clock_gate_test_enable.py NETLIST [--port scan_en]

The netlist is rewritten in place. The step fails (exit 1) if it finds no
inferred gate, if a gate's SE is not on a net that a tie-low cell drives, or
if the port is not an input of the netlist's module.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(ICG\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--port", default="scan_en")
    args = parser.parse_args()

    with open(args.netlist) as netlist_file:
        text = netlist_file.read()
    if not re.search(r"^\s*input\s+" + re.escape(args.port) + r"\s*;", text, re.M):
        fail(f"{args.netlist}: no input port {args.port}")

    tie_nets = set(re.findall(r"TIELO\w*\s+\S+\s*\(\s*\.L\(([^()]*)\)\s*\)\s*;", text))
    rewired = 0

    def rewire(match):
        nonlocal rewired
        indent, cell, name, body = match.groups()
        if not re.match(r"^\\?clockgate\$_\d+$", name):
            return match.group(0)
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        if "SE" not in pins:
            fail(f"{name}: no SE pin")
        if pins["SE"] == args.port:
            fail(f"{name}: SE is already on {args.port}")
        if pins["SE"] not in tie_nets:
            fail(f"{name}: SE is on {pins['SE']}, which no tie-low cell drives")
        rewired += 1
        new_body = re.sub(r"\.SE\([^()]*\)", f".SE({args.port})", body)
        return f"{indent}{cell} {name} ({new_body});"

    text = INSTANCE.sub(rewire, text)
    if rewired == 0:
        fail(f"{args.netlist}: no clock gate of synthesis (clockgate$_N) found")
    with open(args.netlist, "w") as netlist_file:
        netlist_file.write(text)
    print(f"clock_gate_test_enable: {rewired} inferred clock gates take {args.port} on SE")


def fail(message):
    print(f"clock_gate_test_enable: FAIL {message}", file=sys.stderr)
    sys.exit(1)


if __name__ == "__main__":
    main()
