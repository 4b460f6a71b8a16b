#!/usr/bin/env python3
"""Scan chain tables and cell aliases for the gate-level scan testbench."""

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
DIRECTION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.MULTILINE)
CHAIN = re.compile(r"^chain\s+(\w+)\[(\d+)\]\s+(\w+)\[(\d+)\]\s+(\d+)$")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


def read_chains(path):
    """Chains as (scan_in bit, scan_out bit, [flop names]) in file order."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no chain file")
    chains = []
    declared = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = CHAIN.match(text)
            if match:
                if match.group(1) != "scan_in" or match.group(3) != "scan_out":
                    raise Failure(f"{path}:{number}: ports are not scan_in and scan_out: {text}")
                chains.append((int(match.group(2)), int(match.group(4)), []))
                declared.append(int(match.group(5)))
                continue
            if text.startswith("chain") or not chains or " " in text:
                raise Failure(f"{path}:{number}: cannot read: {text}")
            chains[-1][2].append(re.sub(r"\\(.)", r"\1", text))
    if not chains:
        raise Failure(f"{path}: no chains")
    for (scan_in, scan_out, flops), length in zip(chains, declared):
        if len(flops) != length:
            raise Failure(f"{path}: chain scan_in[{scan_in}] declares {length} flops and lists {len(flops)}")
    return chains


def read_instances(path):
    """Instance name to cell name for a flat netlist."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no netlist")
    with open(path) as stream:
        text = stream.read()
    instances = {}
    for cell, name in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name[1:] if name.startswith("\\") else name] = cell
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def input_ports(path, module):
    """Input port names of one module of a netlist."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"^\s*module\s+{module}\s*\((.*?)^\s*endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise Failure(f"{path}: no module {module}")
    ports = set()
    for direction, names in DIRECTION.findall(match.group(1)):
        if direction == "input":
            ports.update(name.strip() for name in names.split(","))
    return ports


def package_value(path, name):
    with open(path) as stream:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", stream.read())
    if not match:
        raise Failure(f"{path}: no {name}")
    return int(match.group(1))


def check_flops(chains, instances, where):
    """Every listed flop is a scan cell of the netlist, listed once, and every scan cell is listed."""
    listed = set()
    for scan_in, scan_out, flops in chains:
        for name in flops:
            cell = instances.get(name)
            if cell is None:
                raise Failure(f"{where}: {name} is not in the netlist")
            if not cell.startswith("SDF"):
                raise Failure(f"{where}: {name} is a {cell}, not a scan flop")
            if name in listed:
                raise Failure(f"{where}: {name} is listed twice")
            listed.add(name)
    unlisted = sorted(name for name, cell in instances.items() if cell.startswith("SDF") and name not in listed)
    if unlisted:
        raise Failure(f"{where}: {len(unlisted)} scan flops in no chain, first {unlisted[0]}")


def escaped(path):
    """A hierarchical reference with each part as an escaped identifier."""
    return ".".join(f"\\{part} " for part in path)


def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def write_table(path, source, rows, scan_ports, groups, clock_pins):
    """rows: (scan_in bit, scan_out bit, group, [(instance path parts, name)]), clock_pins: [(path parts, name)]"""
    flops = [flop for row in rows for flop in row[3]]
    first = []
    count = 0
    for row in rows:
        first.append(count)
        count += len(row[3])
    with open(path, "w") as out:
        out.write(f"// Generated from {source}\n\n")
        out.write(f"localparam int CHAINS = {len(rows)};\n")
        out.write(f"localparam int GROUPS = {groups};\n")
        out.write(f"localparam int SCAN_PORTS = {scan_ports};\n")
        out.write(f"localparam int FLOPS = {len(flops)};\n")
        out.write(f"localparam int MAX_LENGTH = {max(len(row[3]) for row in rows)};\n")
        out.write(f"localparam int CHAIN_IN [CHAINS] = {sv_list(row[0] for row in rows)};\n")
        out.write(f"localparam int CHAIN_OUT [CHAINS] = {sv_list(row[1] for row in rows)};\n")
        out.write(f"localparam int CHAIN_GROUP [CHAINS] = {sv_list(row[2] for row in rows)};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAINS] = {sv_list(len(row[3]) for row in rows)};\n")
        out.write(f"localparam int CHAIN_FIRST [CHAINS] = {sv_list(first)};\n\n")
        out.write("wire [FLOPS-1:0] flop_qn;\n")
        for index, (parts, name) in enumerate(flops):
            out.write(f"assign flop_qn[{index}] = harness.dut.{escaped(parts)}.QN;\n")
        out.write("\nfunction automatic string flop_name(input int index);\n  case (index)\n")
        for index, (parts, name) in enumerate(flops):
            out.write(f"    {index}: return \"{name}\";\n")
        out.write("    default: return \"?\";\n  endcase\nendfunction\n")

        out.write(f"\nlocalparam int CLOCK_PINS = {len(clock_pins)};\n")
        out.write("wire [CLOCK_PINS-1:0] clock_pin;\n")
        for index, (parts, name) in enumerate(clock_pins):
            out.write(f"assign clock_pin[{index}] = harness.dut.{escaped(parts)};\n")
        out.write("\nfunction automatic string clock_pin_name(input int index);\n  case (index)\n")
        for index, (parts, name) in enumerate(clock_pins):
            out.write(f"    {index}: return \"{name}\";\n")
        out.write("    default: return \"?\";\n  endcase\nendfunction\n")


def kit_modules(kit):
    """Port order, directions and text of the kit's RVT cells, from its model files."""
    modules = {}
    texts = {}
    for entry in sorted(os.listdir(kit)):
        if not re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", entry):
            continue
        with open(os.path.join(kit, entry)) as stream:
            text = stream.read()
        for name, ports, body in MODULE.findall(text):
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            order = [port.strip() for port in ports.split(",") if port.strip()]
            modules[name] = [(port, directions.get(port)) for port in order]
            texts[name] = (ports, body)
    if not modules:
        raise Failure(f"{kit}: no cell models")
    return modules, texts


def write_aliases(path, netlists, kit):
    """Other threshold flavours of a cell are copies of its RVT model, and fill cells are empty.

    A copy keeps the model's specify block, so an SDF file annotates it like the RVT cell.
    A wrapper around the RVT cell would take only one delay a pin pair, and its timing
    checks would not make the flop unknown.
    """
    cells = set()
    for instances in netlists:
        cells.update(instances.values())
    modules, texts = kit_modules(kit)
    empty = {"TAPCELL_ASAP7_75t_R", "FILLER_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_R"}
    written = 0
    with open(path, "w") as out:
        out.write("// Generated cell aliases\n")
        for cell in sorted(cells):
            match = CELL.match(cell)
            if not match or cell in modules or cell in empty:
                continue
            base = f"{match.group(1)}_ASAP7_75t_R"
            if match.group(1).startswith(("FILLER", "TAPCELL", "DECAP")):
                out.write(f"\nmodule {cell};\nendmodule\n")
                written += 1
                continue
            if base not in modules:
                raise Failure(f"{cell}: no model for {base} in {kit}")
            ports = modules[base]
            if any(direction is None for port, direction in ports):
                raise Failure(f"{base}: port directions not read")
            header, body = texts[base]
            out.write(f"\nmodule {cell} ({header});{body}endmodule\n")
            written += 1
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain definitions of the level")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--partition-chains", help="the partition's chain definitions, for the top")
    parser.add_argument("--partition-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--partitions", type=int, default=0, help="partition instances at the top")
    parser.add_argument("--package", help="package with TOP_CHAINS and DEMATCH_CHAINS")
    parser.add_argument("--clock-port", required=True, help="the partition's scan clock port")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    try:
        # Chain stitching comes before the netlist is written, so a newer
        # chain file means that a layout run is still going.
        for chains_file, netlist in ((args.chains, args.netlist), (args.partition_chains, args.partition_netlist)):
            if chains_file and os.path.isfile(chains_file) and os.path.isfile(netlist) \
                    and os.path.getmtime(chains_file) > os.path.getmtime(netlist):
                raise Failure(f"{chains_file} is newer than {netlist}")
        chains = read_chains(args.chains)
        instances = read_instances(args.netlist)
        check_flops(chains, instances, args.netlist)
        rows = [(scan_in, scan_out, 0, [([name], name) for name in flops]) for scan_in, scan_out, flops in chains]
        netlists = [instances]
        groups = 1
        scan_ports = len(chains)
        clock_pins = [([args.clock_port], args.clock_port)]
        partition_netlist = args.netlist

        if args.partitions:
            top_chains = package_value(args.package, "TOP_CHAINS")
            partition_chains = package_value(args.package, "DEMATCH_CHAINS")
            if len(chains) != top_chains:
                raise Failure(f"{args.chains}: {len(chains)} chains, TOP_CHAINS is {top_chains}")
            inner = read_chains(args.partition_chains)
            if len(inner) != partition_chains:
                raise Failure(f"{args.partition_chains}: {len(inner)} chains, DEMATCH_CHAINS is {partition_chains}")
            inner_instances = read_instances(args.partition_netlist)
            check_flops(inner, inner_instances, args.partition_netlist)
            netlists.append(inner_instances)
            for index in range(args.partitions):
                instance = f"u_dematch{index}"
                if instances.get(instance) != "dematch":
                    raise Failure(f"{args.netlist}: no dematch instance {instance}")
                offset = top_chains + index * partition_chains
                for scan_in, scan_out, flops in inner:
                    rows.append((offset + scan_in, offset + scan_out, index + 1,
                                 [([instance, name], f"{instance}/{name}") for name in flops]))
            groups = 1 + args.partitions
            scan_ports = top_chains + args.partitions * partition_chains
            clock_pins = [([f"u_dematch{index}", args.clock_port], f"u_dematch{index}/{args.clock_port}")
                          for index in range(args.partitions)]
            partition_netlist = args.partition_netlist

        if args.clock_port not in input_ports(partition_netlist, "dematch"):
            raise Failure(f"{partition_netlist}: dematch has no input {args.clock_port}")

        for position, column in ((0, "scan_in"), (1, "scan_out")):
            bits = sorted(row[position] for row in rows)
            if bits != list(range(scan_ports)):
                raise Failure(f"chains do not use each {column} bit 0 to {scan_ports - 1} once")

        os.makedirs(args.out, exist_ok=True)
        sources = args.chains + (f" and {args.partition_chains}" if args.partitions else "")
        write_table(os.path.join(args.out, "chains.svh"), sources, rows, scan_ports, groups, clock_pins)
        aliases = write_aliases(os.path.join(args.out, "cell_aliases.v"), netlists, args.kit)
    except (Failure, OSError) as error:
        print(f"chains.py: {error}", file=sys.stderr)
        return 1

    lengths = sorted({len(row[3]) for row in rows})
    print(f"chains.py: {len(rows)} chains in {groups} groups, {sum(len(row[3]) for row in rows)} flops, "
          f"lengths {lengths[0]} to {lengths[-1]}, {len(clock_pins)} partition clock pins, {aliases} cell aliases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
