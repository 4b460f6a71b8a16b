#!/usr/bin/env python3
"""Cells, cell area and power of a routed level, by the class of each cell.

Each instance is put in a class by the layout stage whose database first
holds it and by the name that the stage gave it:

  synthesized logic     in the floorplan's database (the synthesized netlist)
  clock-tree buffers    the tree's buffers and the SRAM clock buffers, and the
    and gates           netlist's clock gates
  port buffers          the buffers that the clock-tree stage puts on ports
  placement repair      added by the repair stage or the clock-tree stage's
                        repair (setup buffers, rebuilt logic), holds apart
  global-route repair   added at global routing, holds apart
  hold cells            hold buffers, at any stage
  ECO                   added by the ECO stage, holds apart
  spares                the spare-cell clusters and their tie cells, by
                        name (spareNN_* and spare_gateNN), whatever stage
                        resized them
  ties and taps         tie cells, tap cells and end caps
  fill                  filler cells (not logic)
  macros                SRAMs and partitions (not logic)

Placed logic cells are all but taps, end caps, fill and macros, as the
specification counts them, and are given with and without the spares. Power per class comes from the sign-off run's
per-instance power table (internal, switching and leakage, in watts), and
the level's sign-off figures (report.json) give the total and macro power
and the power of its clock, sequential and combinational groups.

  cell_breakdown.py --level NAME --stages DIR --lef LEF [--lef LEF ...]
                    [--power TSV --report JSON] --json OUT

  cell_breakdown.py --block OUT_PARTITION.json OUT_TOP.json

The first form writes one level's breakdown; the second sums the top and
its partitions (each counted as many times as the top places it) and
prints the block's table. Any line that can't be read, a stage database
that is missing, an instance in the power table that no stage holds, or a
power figure that is missing stops the script with exit status 1.
"""

import argparse
import json
import re
import sys
from collections import OrderedDict

STAGES = ["floorplan", "scan_swap", "tap", "pdn", "place", "scan_stitch", "repair", "cts", "spares",
          "global_route", "route", "eco", "fill", "final"]

CLASSES = ["synthesized logic", "clock-tree buffers and gates", "port buffers", "placement repair",
           "global-route repair", "hold cells", "ECO", "spares", "ties and taps", "fill", "macros"]
NOT_LOGIC = {"fill", "macros"}
# sign-off's power groups of a level's own cells
POWER_GROUPS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw")
TAPS = re.compile(r"^(TAPCELL|TAP_|PHY_EDGE_ROW|ENDCAP)")
SPARES = re.compile(r"^spare(\d+|_gate\d+)_?")


class BreakdownError(Exception):
    pass


def read_lef_sizes(paths):
    """Macro name to (width, height) in microns, from LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    try:
                        sizes[macro] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise BreakdownError(f"{path}: unreadable SIZE line: {line.strip()}")
                elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                    macro = None
    if not sizes:
        raise BreakdownError("no macro sizes in the LEF files")
    return sizes


def read_def_components(path):
    """Instance name to master, from a DEF's COMPONENTS section."""
    components = OrderedDict()
    expected = None
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    expected = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                components[name] = match.group(2)
            elif line.strip() and not line.strip().startswith("+") and not line.strip() == ";":
                raise BreakdownError(f"{path}: unreadable COMPONENTS line: {line.strip()}")
    if expected is None:
        raise BreakdownError(f"{path}: no COMPONENTS section")
    if inside:
        raise BreakdownError(f"{path}: COMPONENTS section does not end")
    if len(components) != expected:
        raise BreakdownError(f"{path}: COMPONENTS gives {expected} but lists {len(components)}")
    return components


def classify(name, master, stage, is_macro):
    if is_macro:
        return "macros"
    if master.startswith("FILLER") or master.startswith("DECAP"):
        return "fill"
    if TAPS.match(name) or master.startswith("TAPCELL"):
        return "ties and taps"
    if SPARES.match(name):
        return "spares"
    if stage == "spares":
        raise BreakdownError(f"{name}: added with the spares but not named as a spare")
    if master.startswith("TIE"):
        return "ties and taps"
    if name.startswith("hold"):
        return "hold cells"
    if name.startswith("clkbuf") or name.startswith("sram_clock_buffer") or master.startswith("ICG"):
        return "clock-tree buffers and gates"
    if stage in ("floorplan", "scan_swap", "tap", "pdn", "place", "scan_stitch"):
        return "synthesized logic"
    if stage == "cts" and re.match(r"^(input|output)\d+$", name):
        return "port buffers"
    if stage in ("repair", "cts"):
        return "placement repair"
    if stage in ("global_route", "route"):
        return "global-route repair"
    if stage == "eco":
        return "ECO"
    raise BreakdownError(f"{name}: no class for stage {stage}")


def level_breakdown(args):
    sizes = read_lef_sizes(args.lef)
    first_stage = {}
    final = None
    for stage in STAGES:
        path = f"{args.stages}/{stage}.def"
        components = read_def_components(path)
        for name in components:
            first_stage.setdefault(name, stage)
        final = components
    rows = OrderedDict((cls, {"cells": 0, "area_um2": 0.0, "internal_mw": 0.0, "switching_mw": 0.0,
                              "leakage_mw": 0.0}) for cls in CLASSES)
    class_of = {}
    placements = {}
    for name, master in final.items():
        if master not in sizes:
            raise BreakdownError(f"{name}: master {master} has no size in the LEF files")
        width, height = sizes[master]
        is_macro = master.startswith("fake") or master == "dematch"
        cls = classify(name, master, first_stage[name], is_macro)
        class_of[name] = cls
        rows[cls]["cells"] += 1
        rows[cls]["area_um2"] += width * height
        if is_macro:
            placements[master] = placements.get(master, 0) + 1

    result = {"level": args.level, "classes": rows, "placements": placements}
    if args.power:
        with open(args.report) as report_file:
            figures = json.load(report_file)["figures"]
        for key in ("power_mw", "macro_power_mw") + POWER_GROUPS:
            if not isinstance(figures.get(key), (int, float)):
                raise BreakdownError(f"{args.report}: no figure {key}")
        seen = 0
        with open(args.power) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise BreakdownError(f"{args.power}: unexpected header {header}")
            for number, line in enumerate(table, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise BreakdownError(f"{args.power}:{number}: unreadable line")
                name = fields[0].replace("\\", "")
                if name not in class_of:
                    raise BreakdownError(f"{args.power}:{number}: {name} is in no stage's database")
                try:
                    internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
                except ValueError:
                    raise BreakdownError(f"{args.power}:{number}: unreadable figures")
                row = rows[class_of[name]]
                row["internal_mw"] += internal
                row["switching_mw"] += switching
                row["leakage_mw"] += leakage
                seen += 1
        if seen != len(class_of):
            raise BreakdownError(f"{args.power}: {seen} instances against {len(class_of)} in the layout")
        result["power_mw"] = figures["power_mw"]
        result["macro_power_mw"] = figures["macro_power_mw"]
        result["cell_power_mw"] = figures["power_mw"] - figures["macro_power_mw"]
        result["groups_mw"] = {key: figures[key] for key in POWER_GROUPS}
    return result


def logic_cells(rows):
    return sum(row["cells"] for cls, row in rows.items() if cls not in NOT_LOGIC) - rows["ties and taps"]["taps"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level")
    parser.add_argument("--stages", help="folder holding each stage's DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--power", help="sign-off per-instance power table")
    parser.add_argument("--report", help="sign-off report.json of the same run")
    parser.add_argument("--json", help="where the level's breakdown goes")
    parser.add_argument("--block", nargs=2, metavar=("PARTITION", "TOP"))
    args = parser.parse_args()
    try:
        if args.block:
            block(args.block)
        else:
            if not (args.level and args.stages and args.lef and args.json):
                raise BreakdownError("--level, --stages, --lef and --json are needed")
            if bool(args.power) != bool(args.report):
                raise BreakdownError("--power and --report go together")
            result = level_breakdown(args)
            count_taps(result, args)
            with open(args.json, "w") as out:
                json.dump(result, out, indent=1)
            report_level(result)
    except (BreakdownError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"cell_breakdown: FAIL {error}", file=sys.stderr)
        sys.exit(1)


def count_taps(result, args):
    """Taps and end caps apart from ties, since logic counts leave them out."""
    components = read_def_components(f"{args.stages}/final.def")
    taps = sum(1 for name, master in components.items() if TAPS.match(name) or master.startswith("TAPCELL"))
    result["classes"]["ties and taps"]["taps"] = taps
    result["logic_cells"] = logic_cells(result["classes"])
    result["logic_cells_without_spares"] = result["logic_cells"] - result["classes"]["spares"]["cells"]


def report_level(result):
    rows = result["classes"]
    print(f"level {result['level']}")
    print(f"{'class':30s} {'cells':>8s} {'area um2':>10s} {'int mW':>8s} {'sw mW':>8s} {'leak mW':>8s} {'mW':>8s}")
    for cls, row in rows.items():
        power = row["internal_mw"] + row["switching_mw"] + row["leakage_mw"]
        print(f"{cls:30s} {row['cells']:8d} {row['area_um2']:10.1f} {row['internal_mw']:8.3f} "
              f"{row['switching_mw']:8.3f} {row['leakage_mw']:8.3f} {power:8.3f}")
    print(f"placed logic cells (taps, end caps, fill and macros apart): {result['logic_cells']}")
    print(f"placed logic cells without spares and their tie cells: {result['logic_cells_without_spares']}")
    if "power_mw" in result:
        print(f"sign-off power {result['power_mw']:.2f} mW, macros {result['macro_power_mw']:.2f} mW, "
              f"cells {result['cell_power_mw']:.2f} mW")
        groups = result["groups_mw"]
        print("sign-off power by group: " + ", ".join(
            f"{key[:-len('_power_mw')]} {groups[key]:.2f} mW" for key in POWER_GROUPS))


def block(paths):
    with open(paths[0]) as first, open(paths[1]) as second:
        partition, top = json.load(first), json.load(second)
    copies = top["placements"].get(partition["level"])
    if not copies:
        raise BreakdownError(f"{paths[1]}: the top places no {partition['level']}")
    print(f"block: top {top['level']} and {copies} copies of {partition['level']}")
    print(f"{'class':30s} {'cells':>8s} {'area um2':>10s} {'mW':>8s}")
    total_cells = 0
    for cls in CLASSES:
        if cls == "macros":
            continue
        rows = [(partition["classes"][cls], copies), (top["classes"][cls], 1)]
        cells = sum(row["cells"] * times for row, times in rows)
        area = sum(row["area_um2"] * times for row, times in rows)
        power = sum((row["internal_mw"] + row["switching_mw"] + row["leakage_mw"]) * times for row, times in rows)
        print(f"{cls:30s} {cells:8d} {area:10.1f} {power:8.3f}")
    logic = partition["logic_cells"] * copies + top["logic_cells"]
    print(f"placed logic cells of the block: {logic}")
    logic = partition["logic_cells_without_spares"] * copies + top["logic_cells_without_spares"]
    print(f"placed logic cells of the block without spares and their tie cells: {logic}")
    if "cell_power_mw" in partition and "cell_power_mw" in top:
        cell_power = partition["cell_power_mw"] * copies + top["cell_power_mw"]
        print(f"cell power of the block (sign-off power less macro power): {cell_power:.2f} mW")
        print("sign-off power by group, block: " + ", ".join(
            f"{key[:-len('_power_mw')]} {partition['groups_mw'][key] * copies + top['groups_mw'][key]:.2f} mW"
            for key in POWER_GROUPS))


if __name__ == "__main__":
    main()
