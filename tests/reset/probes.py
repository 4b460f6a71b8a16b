#!/usr/bin/env python3
"""Probe list, cell aliases and Verilator model list for the reset release testbench."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from chains import Failure, read_instances, write_aliases  # noqa: E402

FLOP_MODEL = "tests/reset/async_flop.v"

# kind, path, clock, source (a port or another probe's path), expected edge
PARTITION = [
    ("sync", "u_core_reset_sync", "clk", "rst_n", 2),
    ("sync", "u_ring_reset_sync", "ring_clk", "ring_rst_n", 2),
    ("sync", "u_ring_node.u_core_alive_sync", "ring_clk", "u_core_reset_sync", 2),
]

TOP = [
    ("sync", "u_test_ctrl.u_core_reset_sync", "clk", "rst_n", 2),
    ("sync", "u_test_ctrl.u_ring_reset_sync", "ring_clk", "ring_rst_n", 2),
] + [
    ("stage", f"u_{unit}_reset", "clk", "rst_n", 3)
    for unit in ("ring_node", "regs", "demap", "deint", "dealer", "merge")
] + [
    ("sync", "u_ring_node.u_core_alive_sync", "ring_clk", "u_ring_node_reset", 2),
]

PORTS = ("clk", "ring_clk", "rst_n", "ring_rst_n")


def probe_list(level, partitions):
    if level == "dematch":
        return [(None,) + row for row in PARTITION]
    rows = [(None,) + row for row in TOP]
    for index in range(partitions):
        rows += [(f"u_dematch{index}",) + row for row in PARTITION]
    return rows


def escaped(name):
    return "\\" + name + " "


def netlist_value(instances, partition, kind, path):
    """The probe's value in a flat netlist, from the cell that drives the reset."""
    if kind == "sync":
        cell_name = f"{path}.u_test_mux.u_clock_and_or"
        cell = instances.get(cell_name)
        if cell is None or not cell.startswith("AO22"):
            raise Failure(f"{cell_name}: no AO22 test mux in the netlist")
        pin = ".Y"
        invert = ""
    else:
        names = [name for name in instances if re.fullmatch(re.escape(f"{path}.rst_n_out") + r"(\$\w*_)?", name)]
        if len(names) != 1 or not instances[names[0]].startswith("DFFASRHQN"):
            raise Failure(f"{path}: {len(names)} reset stage flops in the netlist")
        cell_name = names[0]
        pin = ".QN"
        invert = "!"
    scope = f"harness.dut.{partition}." if partition else "harness.dut."
    return f"{invert}{scope}{escaped(cell_name)}{pin}"


def rtl_value(partition, path):
    scope = f"harness.dut.{partition}." if partition else "harness.dut."
    return f"{scope}{path}.rst_n_out"


def write_probes(path, rows, values):
    with open(path, "w") as out:
        out.write("// Generated reset probes\n")
        out.write(f"localparam int PROBES = {len(rows)};\n")
        out.write("int probe_passed [PROBES];\n")
        out.write("int probe_failed [PROBES];\n")
        for index, (partition, kind, probe_path, clock, source, expected) in enumerate(rows):
            name = f"{partition}/{probe_path}" if partition else probe_path
            source_value = source if source in PORTS else values[(partition, source)]
            out.write(f"\nrelease_probe #(.NAME(\"{name}\"), .CLOCK(\"{clock}\"), .EXPECTED({expected})) probe_{index} (\n")
            out.write(f"  .clock  ({clock}),\n")
            out.write(f"  .source ({source_value}),\n")
            out.write(f"  .value  ({values[(partition, probe_path)]}),\n")
            out.write("  .round  (round),\n")
            out.write("  .report (report),\n")
            out.write(f"  .passed (probe_passed[{index}]),\n")
            out.write(f"  .failed (probe_failed[{index}])\n);\n")


def apply_case(case, netlist_path, out_path):
    """Netlist edits of a faulty case; returns whether the kit's own flop model is asked for."""
    with open(netlist_path) as stream:
        netlist = stream.read()
    kit_model = False
    edits = 0
    with open(case) as stream:
        for line in stream:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if fields == ["flop-model", "kit"]:
                kit_model = True
            elif len(fields) == 5 and fields[0] == "connect" and fields[3] == "to":
                netlist = connect(netlist, fields[1], fields[2], fields[4])
                edits += 1
            else:
                raise Failure(f"{case}: unread line: {line.strip()}")
    if not kit_model and not edits:
        raise Failure(f"{case}: no fault")
    with open(out_path, "w") as out:
        out.write(netlist)
    return kit_model


def instance_text(netlist, name):
    """Span of the pin list of the one instance named NAME, or NAME with synthesis's $_..._ suffix."""
    pattern = re.compile(r"^\s*\w+\s+\\" + re.escape(name) + r"(\$\w*_)?\s+\((.*?)\);", re.MULTILINE | re.DOTALL)
    matches = list(pattern.finditer(netlist))
    if len(matches) != 1:
        raise Failure(f"{name}: {len(matches)} instances in the netlist")
    return matches[0].span(2)


def connect(netlist, target, pin, source):
    """The target's pin takes the net on the same pin of the source instance."""
    start, end = instance_text(netlist, source)
    found = re.search(r"\." + pin + r"\(([^)]*)\)", netlist[start:end])
    if not found:
        raise Failure(f"{source}: no pin {pin}")
    net = found.group(1)
    start, end = instance_text(netlist, target)
    pins, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", netlist[start:end])
    if count != 1:
        raise Failure(f"{target}: {count} pins {pin}")
    return netlist[:start] + pins + netlist[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("dematch", "palatka"))
    parser.add_argument("--view", required=True, choices=("rtl", "netlist"))
    parser.add_argument("--netlist", help="the level's netlist")
    parser.add_argument("--partition-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--partitions", type=int, default=4, help="partition instances at the top")
    parser.add_argument("--kit", help="folder of the kit's cell models")
    parser.add_argument("--case", help="faulty case from tests/cases/reset")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    try:
        os.makedirs(args.out, exist_ok=True)
        rows = probe_list(args.level, args.partitions)
        kit_model = False
        netlist = args.netlist
        if args.view == "netlist":
            if not netlist or not args.kit:
                raise Failure("a netlist run needs --netlist and --kit")
            if args.case:
                netlist = os.path.join(args.out, "netlist.v")
                kit_model = apply_case(args.case, args.netlist, netlist)
            instances = read_instances(netlist)
            netlists = [instances]
            scopes = {None: instances}
            if args.level == "palatka":
                if not args.partition_netlist:
                    raise Failure("the top needs --partition-netlist")
                inner = read_instances(args.partition_netlist)
                netlists.append(inner)
                for index in range(args.partitions):
                    if instances.get(f"u_dematch{index}") != "dematch":
                        raise Failure(f"{netlist}: no dematch instance u_dematch{index}")
                    scopes[f"u_dematch{index}"] = inner
            values = {(row[0], row[2]): netlist_value(scopes[row[0]], row[0], row[1], row[2]) for row in rows}
            aliases = write_aliases(os.path.join(args.out, "cell_aliases.v"), netlists, args.kit)
        else:
            if args.case:
                raise Failure("faulty cases are netlist edits")
            values = {(row[0], row[2]): rtl_value(row[0], row[2]) for row in rows}
            aliases = 0
        write_probes(os.path.join(args.out, "probes.svh"), rows, values)
        with open(os.path.join(args.out, "verilator.f"), "w") as out:
            out.write("" if kit_model or args.view == "rtl" else FLOP_MODEL + "\n")
    except (Failure, OSError) as error:
        print(f"probes.py: {error}", file=sys.stderr)
        return 1
    print(f"{args.level} {args.view}: {len(rows)} probes, {aliases} cell aliases"
          + (", the kit's set-reset flop model in Verilator" if kit_model else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
