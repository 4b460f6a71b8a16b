#!/usr/bin/env python3
"""Test enables of the clock gates that synthesis puts in for register enables.

gatesyn ties the SE pin of each clock gate that it infers (instances named
clockgate$_N) to a constant 0, so in scan shift a gated register is clocked
only while its functional enable happens to be 1, and the chains break. This
step wires each such SE pin to the level's scan enable port instead, as the
RTL's own gates have it. Under scan_en = 0, the case of every function mode
and of the equivalence proof, the netlist is unchanged.

  clock_gate_test_enable.py NETLIST [--port scan_en]

The netlist is rewritten in place. A tie-low cell that is left without a load
is then removed, with its net's wire declaration where nothing else uses the
net, because the layout would otherwise place a cell that drives nothing. The
step fails (exit 1) if it finds no inferred gate, if a gate's SE is not on a
net that a tie-low cell drives, if a tie-low cell's output cannot be read, or
if the port is not an input of the netlist's module.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(ICG\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
TIE_LOW = re.compile(r"^[ \t]*(TIELO\w*)\s+(\\\S+|\S+)\s*\((.*?)\);[ \t]*\n?", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
NET = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*\])?$")
WORD = re.compile(r"'[sS]?[bodhBODH]\w+|\\(\S+)|([A-Za-z_][\w$]*)")
WIRE = re.compile(r"^[ \t]*wire\b([^;]*);[ \t]*\n?", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--port", default="scan_en")
    args = parser.parse_args()

    with open(args.netlist) as netlist_file:
        text = netlist_file.read()
    if not re.search(r"^\s*input\s+" + re.escape(args.port) + r"\s*;", text, re.M):
        fail(f"{args.netlist}: no input port {args.port}")

    tie_nets = set(tie_output(match) for match in TIE_LOW.finditer(blank_comments(text)))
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
        if net_key(pins["SE"]) not in tie_nets:
            fail(f"{name}: SE is on {pins['SE']}, which no tie-low cell drives")
        rewired += 1
        new_body = re.sub(r"\.SE\([^()]*\)", f".SE({args.port})", body)
        return f"{indent}{cell} {name} ({new_body});"

    text = INSTANCE.sub(rewire, text)
    if rewired == 0:
        fail(f"{args.netlist}: no clock gate of synthesis (clockgate$_N) found")
    text, removed = remove_unloaded_ties(text)
    with open(args.netlist, "w") as netlist_file:
        netlist_file.write(text)
    print(f"clock_gate_test_enable: {rewired} inferred clock gates take {args.port} on SE")
    print(f"clock_gate_test_enable: {removed} tie-low cells without a load removed")


# Comments and attributes are blanked to the same length, so that positions
# in the blanked text hold in the original.
def blank_comments(text):
    return COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def net_key(text):
    net = NET.match(text.strip())
    return (plain(net.group(1)), net.group(2)) if net else None


def tie_output(match):
    cell, name, body = match.groups()
    pins = PIN.findall(body)
    leftover = PIN.sub("", body).replace(",", "").strip()
    nets = [net.strip() for pin, net in pins if pin == "L"]
    if leftover or len(nets) != 1:
        fail(f"{plain(name)}: cannot read the output of tie-low cell {cell}")
    if not nets[0]:
        return "", None
    key = net_key(nets[0])
    if not key:
        fail(f"{plain(name)}: cannot read the output net {nets[0]} of tie-low cell {cell}")
    return key


# Uses of a net outside wire declarations, where a whole bus counts for each of its bits
def uses(text, name, index):
    count = 0
    without_wires = WIRE.sub(lambda match: " " * len(match.group(0)), text)
    for match in WORD.finditer(without_wires):
        if (match.group(1) or match.group(2) or "") != name:
            continue
        select = re.match(r"\s*\[\s*(\d+)\s*\]", without_wires[match.end():])
        if index is None or select is None or select.group(1) == index:
            count += 1
    return count


def remove_unloaded_ties(text):
    removed = 0
    while True:
        blanked = blank_comments(text)
        for match in TIE_LOW.finditer(blanked):
            name, index = tie_output(match)
            rest = blanked[:match.start()] + blanked[match.end():]
            if name and uses(rest, name, index) > 0:
                continue
            text = text[:match.start()] + text[match.end():]
            if name and uses(rest, name, None) == 0:
                text = remove_declaration(text, name)
            removed += 1
            break
        else:
            return text, removed


def remove_declaration(text, name):
    blanked = blank_comments(text)
    for match in WIRE.finditer(blanked):
        body = match.group(1)
        head = re.match(r"\s*(\[[^\]]*\])?", body)
        names = [item.strip() for item in body[head.end():].split(",")]
        if name not in (plain(item) for item in names):
            continue
        kept = [item for item in names if plain(item) != name]
        if not kept:
            return text[:match.start()] + text[match.end():]
        indent = re.match(r"[ \t]*", match.group(0)).group(0)
        range_text = f"{head.group(1)} " if head.group(1) else ""
        line = f"{indent}wire {range_text}{', '.join(kept)};\n"
        return text[:match.start()] + line + text[match.end():]
    return text


def fail(message):
    print(f"clock_gate_test_enable: FAIL {message}", file=sys.stderr)
    sys.exit(1)


if __name__ == "__main__":
    main()
