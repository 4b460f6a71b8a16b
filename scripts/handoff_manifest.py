#!/usr/bin/env python3
"""Power and IR summary, manifest and manifest check of the hand-off views."""

import argparse
import hashlib
import json
import os
import re
import sys

MANIFEST = "manifest.tsv"
COLUMNS = ["view", "bytes", "sha256", "target", "script", "stage", "source", "signoff"]

SHIFT_IR_LINE = re.compile(
    r"^ir_shift (pass|FAIL) (VDD|VSS): ([0-9.]+) % \(limit ([0-9.]+) %\), "
    r"([0-9.]+) mV at (\S+), ([0-9]+) pins$")
SHIFT_POWER_LINE = re.compile(
    r"^design_mw ([0-9.]+) srams_mw ([0-9.]+) partitions_mw ([0-9.]+) total_mw ([0-9.]+)$")


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_json(path, faults):
    try:
        with open(path) as file:
            return json.load(file)
    except (OSError, ValueError) as error:
        faults.append(f"{path}: {error}")
        return None


# power and IR summary

def signoff_section(report, path, level, layout_def, faults):
    lines = []
    checks = report.get("checks", {})
    name = report.get("name", "?")

    # The run must have judged the very layout that ships.
    judged = [digest for key, digest in report.get("inputs", {}).items()
              if key.endswith(f"{level}/final.def")]
    shipped = sha256_of(layout_def)
    if not judged:
        faults.append(f"{path}: the run lists no {level}/final.def among its inputs")
    elif shipped not in judged:
        faults.append(f"{path}: the run judged another layout (final.def {judged[0][:12]}, "
                      f"shipped {shipped[:12]})")

    lines.append(f"functional workload: sign-off run {name}, verdict {report.get('verdict', '?')}, "
                 f"layout final.def {shipped[:12]}")
    for check, wanted in (("power", ["total"]), ("ir", ["drop/VDD", "drop/VSS"])):
        section = checks.get(check)
        if not section or section.get("status") not in ("pass", "fail", "open"):
            faults.append(f"{path}: no {check} check in the run")
            continue
        items = {item.get("name"): item for item in section.get("items", [])}
        for item_name in wanted:
            item = items.get(item_name)
            if item is None:
                faults.append(f"{path}: the {check} check has no item {item_name}")
                continue
            lines.append(f"  {check} {item_name}: {item.get('status')}, {item.get('text')}")
        for note in section.get("notes", []):
            lines.append(f"  {check} note: {note}")

    figures = report.get("figures", {})
    for figure in ("power_mw", "macro_power_mw", "clock_power_mw", "leakage_power_mw", "ir_drop_pct", "ir_drop_mv"):
        if figure not in figures:
            faults.append(f"{path}: no figure {figure}")
            continue
        lines.append(f"  {figure} = {figures[figure]:.4g}")
    return lines


def shift_section(folder, layout_db, faults):
    lines = []
    ir_path = os.path.join(folder, "ir_shift.txt")
    power_path = os.path.join(folder, "shift_power.txt")
    for path in (ir_path, power_path):
        if not os.path.isfile(path):
            faults.append(f"{path}: missing")
            return lines

    # The shift run keeps no hash of the database it read, so its date must
    # follow the database's.
    if os.path.getmtime(ir_path) < os.path.getmtime(layout_db):
        faults.append(f"{ir_path}: older than {layout_db}")

    lines.append(f"shift workload: {ir_path}")
    with open(power_path) as file:
        for number, line in enumerate(file, 1):
            match = SHIFT_POWER_LINE.match(line.rstrip("\n"))
            if not match:
                faults.append(f"{power_path} line {number}: unparsed: {line.rstrip()}")
                continue
            design, srams, partitions, total = match.groups()
            lines.append(f"  power: {total} mW (cells and SRAM views {design}, "
                         f"SRAMs at a tenth {srams}, partitions {partitions})")

    rails = set()
    with open(ir_path) as file:
        for number, line in enumerate(file, 1):
            match = SHIFT_IR_LINE.match(line.rstrip("\n"))
            if not match:
                faults.append(f"{ir_path} line {number}: unparsed: {line.rstrip()}")
                continue
            verdict, rail, percent, limit, millivolts, where, pins = match.groups()
            rails.add(rail)
            lines.append(f"  ir drop/{rail}: {verdict}, {percent} % (at most {limit}), "
                         f"{millivolts} mV at {where}, {pins} pins")
    for rail in sorted({"VDD", "VSS"} - rails):
        faults.append(f"{ir_path}: no line for {rail}")
    return lines


def write_reports(args):
    faults = []
    lines = [f"power and IR of {args.level}", ""]
    report = load_json(args.signoff_report, faults)
    if report is not None:
        lines += signoff_section(report, args.signoff_report, args.level, args.layout_def, faults)
    lines.append("")
    lines += shift_section(args.shift_folder, args.layout_db, faults)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"handoff reports: {args.level} written")
    return 0


# manifest

def write_manifest(args):
    judged = {}
    for path in args.signoff:
        faults = []
        report = load_json(path, faults)
        if report is None:
            print(f"FAIL {faults[0]}")
            return 1
        for digest in report.get("inputs", {}).values():
            judged.setdefault(digest, []).append(report.get("name", "?"))

    rows = []
    for row in args.rows:
        fields = row.split("|")
        if len(fields) != 5:
            print(f"FAIL row {row!r}: five fields expected")
            return 1
        view, target, script, stage, source = fields
        path = os.path.join(args.folder, view)
        if not os.path.isfile(path):
            print(f"FAIL {view}: missing")
            return 1
        digest = sha256_of(path)
        runs = ",".join(sorted(set(judged.get(digest, [])))) or "-"
        rows.append([view, str(os.path.getsize(path)), digest, target, script, stage, source, runs])

    with open(os.path.join(args.folder, MANIFEST), "w") as file:
        file.write("\t".join(COLUMNS) + "\n")
        for row in sorted(rows):
            file.write("\t".join(row) + "\n")
    print(f"handoff manifest: {len(rows)} views")
    return 0


def check_manifest(args):
    faults = []
    listed = {}
    manifest = os.path.join(args.folder, MANIFEST)
    try:
        with open(manifest) as file:
            text = file.read().splitlines()
    except OSError as error:
        print(f"FAIL {manifest}: {error}")
        print("handoff-check: no manifest")
        return 1

    if not text or text[0].split("\t") != COLUMNS:
        faults.append(f"{MANIFEST} line 1: header is not {' '.join(COLUMNS)}")
        text = [""] + text
    for number, line in enumerate(text[1:], 2):
        fields = line.split("\t")
        if (len(fields) != len(COLUMNS) or not fields[1].isdigit()
                or not re.fullmatch(r"[0-9a-f]{64}", fields[2])
                or fields[0].startswith("/") or ".." in fields[0].split("/")):
            faults.append(f"{MANIFEST} line {number}: unparsed")
            continue
        view, size, digest = fields[0], int(fields[1]), fields[2]
        if view in listed:
            faults.append(f"{view}: listed twice")
        listed[view] = (size, digest)

    for view, (size, digest) in sorted(listed.items()):
        path = os.path.join(args.folder, view)
        if not os.path.isfile(path):
            faults.append(f"{view}: missing")
            continue
        actual_size = os.path.getsize(path)
        if actual_size != size:
            faults.append(f"{view}: {actual_size} bytes, manifest {size}")
        if sha256_of(path) != digest:
            faults.append(f"{view}: sha256 differs from the manifest")

    for root, _, files in os.walk(args.folder):
        for name in files:
            view = os.path.relpath(os.path.join(root, name), args.folder)
            if view != MANIFEST and view not in listed:
                faults.append(f"{view}: not in the manifest")

    if not listed:
        faults.append(f"{MANIFEST}: lists no view")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"handoff-check: {len(faults)} faults in {args.folder}")
        return 1
    print(f"handoff-check: {len(listed)} views match the manifest")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    reports = commands.add_parser("reports", help="power and IR of both workloads for one level")
    reports.add_argument("--level", required=True)
    reports.add_argument("--signoff-report", required=True)
    reports.add_argument("--layout-def", required=True)
    reports.add_argument("--layout-db", required=True)
    reports.add_argument("--shift-folder", required=True)
    reports.add_argument("--out", required=True)

    write = commands.add_parser("write", help="manifest of a hand-off folder")
    write.add_argument("--folder", required=True)
    write.add_argument("--signoff", nargs="*", default=[])
    write.add_argument("--rows", nargs="+", required=True)

    check = commands.add_parser("check", help="hand-off folder against its manifest")
    check.add_argument("--folder", required=True)

    args = parser.parse_args()
    handlers = {"reports": write_reports, "write": write_manifest, "check": check_manifest}
    return handlers[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
