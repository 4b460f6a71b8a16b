#!/usr/bin/env python3
"""Cell power of a routed level by kind of cell, from its sign-off run."""

import argparse
import gzip
import json
import re
import sys
from collections import OrderedDict

from cell_breakdown import BreakdownError, read_def_components

CELL_CLASSES = ["clock tree", "clock gates", "registers", "spare flops", "other spares",
                "hold cells", "other logic"]
LABELS = {
    "clock tree": "clock tree buffers and inverters",
    "clock gates": "clock gates",
    "registers": "registers",
    "spare flops": "spare flops and their clock share",
    "other spares": "other spares (gates and ties)",
    "hold cells": "hold cells",
    "other logic": "other logic",
}
SPARES = re.compile(r"^spare\d+_")
HOLDS = re.compile(r"^hold\d+$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
POWER_GROUPS = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
                "combinational": "combinational_power_mw"}
# classes folded into sign-off's groups, which count the spare flops with
# the registers and their tree share with the clock
GROUP_OF = {"clock tree": "clock", "clock gates": "clock", "registers": "sequential",
            "other spares": "combinational", "hold cells": "combinational", "other logic": "combinational"}
# a classification that strays this far from sign-off's groups is wrong
GROUP_TOLERANCE = 0.01


def read_lef(paths):
    """Master name to its class and the directions of its pins."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                    masters[macro] = {"class": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and masters[macro]["class"] is None:
                    masters[macro]["class"] = words[1]
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    masters[macro]["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[macro]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not masters:
        raise BreakdownError("no macros in the LEF files")
    return masters


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


LIBERTY = re.compile(
    r"(?<![\w])(?:(?P<group>cell|pin)\s*\(\s*\"?(?P<name>[^\")\s]+)\"?\s*\)"
    r"|capacitance\s*:\s*(?P<cap>[-\d.eE+]+)"
    r"|(?P<state>ff|latch|ff_bank|latch_bank)\s*\("
    r"|(?P<gate>clock_gating_integrated_cell)"
    r"|capacitive_load_unit\s*\(\s*(?P<scale>[\d.]+)\s*,\s*\"?(?P<unit>\w+)\"?\s*\))")


def read_liberty(paths):
    """Cell name to its kind (register, clock gate or logic) and input pin capacitances in fF."""
    cells = {}
    for path in paths:
        scale = None
        cell = None
        pin = None
        with open_text(path) as lib:
            for line in lib:
                for match in LIBERTY.finditer(line):
                    if match.group("unit"):
                        unit = {"ff": 1.0, "pf": 1e3}.get(match.group("unit").lower())
                        if unit is None:
                            raise BreakdownError(f"{path}: unknown capacitance unit {match.group('unit')}")
                        scale = float(match.group("scale")) * unit
                    elif match.group("group") == "cell":
                        cell = {"kind": "logic", "caps": {}}
                        cells[match.group("name")] = cell
                        pin = None
                    elif cell is None:
                        continue
                    elif match.group("group") == "pin":
                        pin = match.group("name")
                    elif match.group("state") and cell["kind"] == "logic":
                        cell["kind"] = "register"
                    elif match.group("gate"):
                        cell["kind"] = "clock gate"
                    elif match.group("cap") and pin is not None and pin not in cell["caps"]:
                        if scale is None:
                            raise BreakdownError(f"{path}: capacitance before capacitive_load_unit")
                        cell["caps"][pin] = float(match.group("cap")) * scale
    if not cells:
        raise BreakdownError("no cells in the Liberty files")
    return cells


def read_def_nets(path):
    """Net name to its use and its (instance, pin) connections, ports as ('PIN', name)."""
    nets = {}
    inside = False
    net = None
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                if re.match(r"^NETS\s+\d+\s*;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                return nets
            match = re.match(r"^\s*-\s+(\S+)(.*)", line)
            if match:
                net = {"use": None, "pins": [], "open": True}
                nets[match.group(1).replace("\\", "")] = net
                rest = match.group(2)
            elif net is None:
                raise BreakdownError(f"{path}: unreadable NETS line: {line.strip()}")
            else:
                rest = line
            if net["open"]:
                head, plus, _ = rest.partition("+")
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    net["pins"].append((inst.replace("\\", ""), pin))
                if plus or ";" in head:
                    net["open"] = False
            match = re.search(r"\+\s*USE\s+(\w+)", rest)
            if match:
                net["use"] = match.group(1)
    raise BreakdownError(f"{path}: no complete NETS section")


def read_spef_wire_caps(path, wanted):
    """Extracted wire capacitance in fF of the wanted nets."""
    names = {}
    caps = {}
    scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = {"FF": 1.0, "PF": 1e3}.get(words[2].upper())
                if unit is None:
                    raise BreakdownError(f"{path}: unknown capacitance unit {words[2]}")
                scale = float(words[1]) * unit
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                if name in wanted:
                    if scale is None:
                        raise BreakdownError(f"{path}: no *C_UNIT before the nets")
                    caps[name] = float(words[2]) * scale
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    missing = sorted(set(wanted) - set(caps))
    if missing:
        raise BreakdownError(f"{path}: no parasitics for {len(missing)} clock nets, such as {missing[0]}")
    return caps


def read_power_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: unreadable line")
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:6])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unreadable figures")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise BreakdownError(f"{path}:{number}: parts do not add up to the total")
            rows[fields[0]] = {"cell": fields[1], "parts": (internal, switching, leakage)}
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def output_net(name, master, masters, pins_of):
    outputs = [pin for pin, direction in masters[master]["pins"].items() if direction == "OUTPUT"]
    nets = [pins_of[name][pin] for pin in outputs if pin in pins_of.get(name, {})]
    return nets


def level_classes(args):
    masters = read_lef(args.lef)
    library = read_liberty(args.liberty)
    components = read_def_components(args.def_file)
    nets = read_def_nets(args.def_file)
    table = read_power_table(args.power)
    with open(args.report) as report_file:
        report = json.load(report_file)
    figures = report["figures"]
    for key in ["power_mw", "macro_power_mw"] + list(POWER_GROUPS.values()):
        if not isinstance(figures.get(key), (int, float)):
            raise BreakdownError(f"{args.report}: no figure {key}")

    for name in components:
        if name not in table:
            raise BreakdownError(f"{args.power}: no row for {name}")
    for name in table:
        if name not in components:
            raise BreakdownError(f"{args.power}: {name} is not in {args.def_file}")

    pins_of = {}
    for net_name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst != "PIN":
                pins_of.setdefault(inst, {})[pin] = net_name

    def kind(name):
        master = components[name]
        if master not in masters:
            raise BreakdownError(f"{name}: master {master} is in no LEF file")
        if masters[master]["class"] == "BLOCK":
            return "macro"
        if PHYSICAL.match(master):
            return "physical"
        if master not in library:
            raise BreakdownError(f"{name}: cell {master} is in no Liberty file")
        return library[master]["kind"]

    kinds = {name: kind(name) for name in components}

    # clock tree cells: all but registers and gates that drive a clock net
    tree = {}
    for name, master in components.items():
        if kinds[name] != "logic":
            continue
        clock_nets = [net for net in output_net(name, master, masters, pins_of) if nets[net]["use"] == "CLOCK"]
        if len(clock_nets) > 1:
            raise BreakdownError(f"{name}: drives more than one clock net")
        if clock_nets:
            tree[name] = clock_nets[0]

    wire = read_spef_wire_caps(args.spef, {net for net in tree.values()})

    def load_cap(inst, pin):
        master = components[inst]
        caps = library.get(master, {}).get("caps", {})
        if pin not in caps:
            raise BreakdownError(f"clock load {inst} {pin}: no capacitance for {master} pin {pin} in Liberty")
        return caps[pin]

    def is_spare_flop(name):
        return bool(SPARES.match(name)) and kinds[name] == "register"

    # The power table charges a net's switching power to its driver, so a
    # spare flop's row holds only its clock pin's internal energy and its
    # clock load sits with the tree. Each tree cell's power is shared among
    # the loads of its net by capacitance (the pin's from Liberty and an equal
    # part of the extracted wire), and a load that is itself a tree cell
    # passes on its own spare share. The share by load count is printed
    # beside it, to show how much the weighting matters.
    share = {}
    count_share = {}
    visiting = set()

    def spare_share(name):
        if name in share:
            return share[name], count_share[name]
        if name in visiting:
            raise BreakdownError(f"{name}: the clock tree loops")
        visiting.add(name)
        net_name = tree[name]
        loads = [(inst, pin) for inst, pin in nets[net_name]["pins"] if inst != name]
        if not loads:
            share[name] = count_share[name] = 0.0
            visiting.discard(name)
            return 0.0, 0.0
        wire_part = wire[net_name] / len(loads)
        weighted = total = counted = 0.0
        for inst, pin in loads:
            if inst == "PIN":
                weight, spare, spare_count = wire_part, 0.0, 0.0
            else:
                weight = load_cap(inst, pin) + wire_part
                if is_spare_flop(inst):
                    spare = spare_count = 1.0
                elif inst in tree:
                    spare, spare_count = spare_share(inst)
                else:
                    spare = spare_count = 0.0
            weighted += weight * spare
            total += weight
            counted += spare_count
        share[name] = weighted / total if total > 0 else 0.0
        count_share[name] = counted / len(loads)
        visiting.discard(name)
        return share[name], count_share[name]

    for name in tree:
        spare_share(name)

    spare_flops = [name for name in components if is_spare_flop(name)]
    drivers = {net: name for name, net in tree.items()}
    fed = sum(1 for name in spare_flops
              if any(net in drivers for net in pins_of.get(name, {}).values()))

    rows = OrderedDict((cls, {"cells": 0, "internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0})
                       for cls in CELL_CLASSES)
    tree_share = {"capacitance_mw": 0.0, "count_mw": 0.0}
    macros = {"srams": {"cells": 0, "table_mw": 0.0}, "partitions": {"cells": 0, "table_mw": 0.0}}
    partition_level = None
    if args.partition:
        with open(args.partition) as partition_file:
            partition = json.load(partition_file)
        partition_level = partition["level"]

    def add(cls, parts, fraction=1.0, count=1):
        row = rows[cls]
        row["cells"] += count
        for key, value in zip(("internal_mw", "switching_mw", "leakage_mw"), parts):
            row[key] += value * fraction

    for name, master in components.items():
        parts = table[name]["parts"]
        cell_kind = kinds[name]
        if cell_kind == "macro":
            group = "partitions" if master == partition_level else "srams"
            macros[group]["cells"] += 1
            macros[group]["table_mw"] += sum(parts)
            continue
        counted = 0 if cell_kind == "physical" else 1
        if SPARES.match(name):
            add("spare flops" if cell_kind == "register" else "other spares", parts)
        elif name in tree:
            fraction = share[name]
            add("clock tree", parts, 1.0 - fraction)
            add("spare flops", parts, fraction, count=0)
            tree_share["capacitance_mw"] += sum(parts) * fraction
            tree_share["count_mw"] += sum(parts) * count_share[name]
        elif cell_kind == "clock gate":
            add("clock gates", parts)
        elif cell_kind == "register":
            add("registers", parts)
        elif HOLDS.match(name):
            add("hold cells", parts)
        else:
            add("other logic", parts, count=counted)

    for row in rows.values():
        row["mw"] = row["internal_mw"] + row["switching_mw"] + row["leakage_mw"]
    cell_power = figures["power_mw"] - figures["macro_power_mw"]
    classes_sum = sum(row["mw"] for row in rows.values())
    if abs(classes_sum - cell_power) > 1e-6 * max(1.0, cell_power):
        raise BreakdownError(f"classes add up to {classes_sum:.6f} mW against sign-off's cell power "
                             f"{cell_power:.6f} mW ({args.report})")

    result = {"level": args.level, "power_mw": figures["power_mw"], "macro_power_mw": figures["macro_power_mw"],
              "cell_power_mw": cell_power, "classes": rows, "spare_tree_share_mw": tree_share,
              "spare_flops": len(spare_flops), "spare_flops_on_tree": fed,
              "tree_cells": len(tree)}

    # macros: a partition counts with its own run's power, the rest is SRAMs.
    # A partial run of the top leaves that power out and counts each copy by
    # its Liberty view alone, so the partition's own run is added here.
    if macros["partitions"]["cells"]:
        if not args.partition:
            raise BreakdownError(f"{args.level} places a partition: give --partition")
        counted_with = None
        for note in report["checks"]["power"].get("notes", []):
            match = re.search(rf"each {re.escape(partition_level)} counts with the ([\d.]+) mW", note)
            if match:
                counted_with = float(match.group(1))
        if counted_with is not None and abs(counted_with - partition["power_mw"]) > 0.006:
            raise BreakdownError(f"{args.report}: each {partition_level} counts with {counted_with} mW, "
                                 f"but {args.partition} gives {partition['power_mw']:.3f} mW")
        copies = macros["partitions"]["cells"]
        own_runs = copies * partition["power_mw"]
        counted = own_runs if counted_with is not None else macros["partitions"]["table_mw"]
        result["partitions"] = {"level": partition_level, "copies": copies, "mw": own_runs,
                                "counted_mw": counted, "own_runs_counted": counted_with is not None}
        result["srams"] = {"cells": macros["srams"]["cells"], "mw": figures["macro_power_mw"] - counted}
        result["level_mw"] = figures["power_mw"] - counted + own_runs
    elif args.partition:
        raise BreakdownError(f"{args.def_file}: no instance of {partition_level}")
    else:
        result["srams"] = {"cells": macros["srams"]["cells"], "mw": figures["macro_power_mw"]}
        result["level_mw"] = figures["power_mw"]
    if result["srams"]["mw"] < macros["srams"]["table_mw"] - 1e-6:
        raise BreakdownError(f"SRAMs at {result['srams']['mw']:.3f} mW, under their own rows' "
                             f"{macros['srams']['table_mw']:.3f} mW")

    # sign-off's own groups, against the classes folded the same way
    groups = {group: 0.0 for group in POWER_GROUPS}
    for cls, row in rows.items():
        if cls != "spare flops":
            groups[GROUP_OF[cls]] += row["mw"]
    spare_own = rows["spare flops"]["mw"] - tree_share["capacitance_mw"]
    groups["sequential"] += spare_own
    groups["clock"] += tree_share["capacitance_mw"]
    result["groups_mw"] = {group: {"classes": groups[group], "signoff": figures[key]}
                           for group, key in POWER_GROUPS.items()}
    for group, pair in result["groups_mw"].items():
        if abs(pair["classes"] - pair["signoff"]) > GROUP_TOLERANCE * cell_power:
            raise BreakdownError(f"the {group} group is {pair['classes']:.3f} mW by class and "
                                 f"{pair['signoff']:.3f} mW by sign-off")
    return result


def report_level(result):
    cell_power = result["cell_power_mw"]
    print(f"level {result['level']}: sign-off power {result['power_mw']:.3f} mW, "
          f"macros {result['macro_power_mw']:.3f} mW, cells {cell_power:.3f} mW")
    print(f"{'class':36s} {'cells':>7s} {'int mW':>8s} {'sw mW':>8s} {'leak mW':>8s} {'mW':>8s} {'%':>6s}")
    for cls, row in result["classes"].items():
        print(f"{LABELS[cls]:36s} {row['cells']:7d} {row['internal_mw']:8.3f} {row['switching_mw']:8.3f} "
              f"{row['leakage_mw']:8.3f} {row['mw']:8.3f} {100 * row['mw'] / cell_power:6.1f}")
    print(f"{'cells':36s} {'':7s} {'':8s} {'':8s} {'':8s} {cell_power:8.3f} {100.0:6.1f}")
    print(f"{'SRAMs':36s} {result['srams']['cells']:7d} {'':8s} {'':8s} {'':8s} {result['srams']['mw']:8.3f}")
    if "partitions" in result:
        part = result["partitions"]
        label = f"partitions ({part['level']})"
        print(f"{label:36s} {part['copies']:7d} {'':8s} {'':8s} {'':8s} {part['mw']:8.3f}")
        if not part["own_runs_counted"]:
            print(f"sign-off counted each {part['level']} by its Liberty view alone ({part['counted_mw']:.3f} mW "
                  f"in all) and gave {result['power_mw']:.3f} mW, so the partitions' own runs are added here")
    print(f"{'level':36s} {'':7s} {'':8s} {'':8s} {'':8s} {result['level_mw']:8.3f}")
    share = result["spare_tree_share_mw"]
    print(f"spare flops: {result['spare_flops']}, {result['spare_flops_on_tree']} of them clocked by tree cells; "
          f"their share of the tree {share['capacitance_mw']:.3f} mW by load capacitance "
          f"({share['count_mw']:.3f} mW by load count)")
    print("sign-off groups, by class and by sign-off: " + ", ".join(
        f"{group} {pair['classes']:.3f} / {pair['signoff']:.3f} mW" for group, pair in result["groups_mw"].items()))


def block(args):
    releases = [("after", args.block)]
    if args.before:
        releases.insert(0, ("before", args.before))
    loaded = []
    for label, (partition_path, top_path) in releases:
        with open(partition_path) as first, open(top_path) as second:
            partition, top = json.load(first), json.load(second)
        if top.get("partitions", {}).get("level") != partition["level"]:
            raise BreakdownError(f"{top_path}: the top places no {partition['level']}")
        loaded.append((label, partition, top))

    for index, level in enumerate(("partition", "top")):
        results = [(label, pair[index]) for label, *pair in loaded]
        name = results[-1][1]["level"]
        columns = " (before, after, change)" if args.before else ""
        print(f"{level} {name}, mW and % of the level's cell power{columns}")
        for cls in CELL_CLASSES:
            cells = [result["classes"][cls]["mw"] for _, result in results]
            line = "  ".join(f"{value:7.3f} {100 * value / result['cell_power_mw']:5.1f}%"
                             for value, (_, result) in zip(cells, results))
            change = f"  {cells[-1] - cells[0]:+7.3f}" if args.before else ""
            print(f"  {LABELS[cls]:36s} {line}{change}")
        totals = [result["cell_power_mw"] for _, result in results]
        line = "  ".join(f"{value:7.3f} {100.0:5.1f}%" for value in totals)
        change = f"  {totals[-1] - totals[0]:+7.3f}" if args.before else ""
        print(f"  {'cells':36s} {line}{change}")
        extra = [("srams", "SRAMs")] + ([("partitions", "partitions")] if level == "top" else [])
        for key, label in extra:
            values = [result[key]["mw"] for _, result in results]
            line = "  ".join(f"{value:7.3f}       " for value in values)
            change = f"  {values[-1] - values[0]:+7.3f}" if args.before else ""
            print(f"  {label:36s} {line}{change}")
        values = [result["level_mw"] for _, result in results]
        line = "  ".join(f"{value:7.3f}       " for value in values)
        change = f"  {values[-1] - values[0]:+7.3f}" if args.before else ""
        print(f"  {'level':36s} {line}{change}")

    print("block cell power (copies x partition + top)" + (", before and after" if args.before else ""))
    block_rows = []
    for label, partition, top in loaded:
        copies = top["partitions"]["copies"]
        by_class = {cls: copies * partition["classes"][cls]["mw"] + top["classes"][cls]["mw"] for cls in CELL_CLASSES}
        total = copies * partition["cell_power_mw"] + top["cell_power_mw"]
        block_rows.append((label, copies, partition, top, by_class, total))
    for cls in CELL_CLASSES:
        values = [row[4][cls] for row in block_rows]
        line = "  ".join(f"{value:7.3f}" for value in values)
        change = f"  {values[-1] - values[0]:+7.3f}" if args.before else ""
        print(f"  {LABELS[cls]:36s} {line}{change}")
    for label, copies, partition, top, by_class, total in block_rows:
        print(f"  {label}: {total:.3f} mW = {copies} x {partition['cell_power_mw']:.3f} + {top['cell_power_mw']:.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level")
    parser.add_argument("--def", dest="def_file", help="the level's routed DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--spef", help="the extracted parasitics that the power check read")
    parser.add_argument("--power", help="sign-off per-instance power table")
    parser.add_argument("--report", help="sign-off report.json of the same run")
    parser.add_argument("--partition", help="the placed partition's output, for a top")
    parser.add_argument("--json", help="where the level's classes go")
    parser.add_argument("--block", nargs=2, metavar=("PARTITION", "TOP"))
    parser.add_argument("--before", nargs=2, metavar=("PARTITION", "TOP"))
    args = parser.parse_args()
    try:
        if args.block:
            block(args)
        else:
            needed = (args.level, args.def_file, args.lef, args.liberty, args.spef, args.power, args.report, args.json)
            if not all(needed):
                raise BreakdownError("--level, --def, --lef, --liberty, --spef, --power, --report and --json "
                                     "are needed")
            result = level_classes(args)
            with open(args.json, "w") as out:
                json.dump(result, out, indent=1)
            report_level(result)
    except (BreakdownError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"power_classes: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
