#!/usr/bin/env python3
"""Routed nets of a level longer than a threshold, by layer, with their drivers and load slews."""

import argparse
import csv
import re
import sys
from collections import defaultdict


class ReadError(Exception):
    pass


def statements(path, section):
    """Yield the token lists of the statements of one DEF section."""
    with open(path) as stream:
        inside = False
        tokens = []
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not inside:
                if words and words[0] == section and len(words) >= 2:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                if tokens:
                    raise ReadError(f"{path}:{number}: statement without ';' before END {section}")
                return
            for word in words:
                if word == ";":
                    if tokens:
                        yield tokens, number
                    tokens = []
                else:
                    tokens.append(word)
        if not inside:
            raise ReadError(f"{path}: no {section} section")
        raise ReadError(f"{path}: no END {section}")


def read_units(path):
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words and words[0] in ("COMPONENTS", "NETS"):
                break
    raise ReadError(f"{path}: no UNITS DISTANCE MICRONS line")


def read_pin_directions(paths):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    directions.setdefault(macro, {})
                elif macro and words[0] == "CLASS" and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not directions:
        raise ReadError("no macros in the LEF files")
    return directions, blocks


def read_components(path):
    cells = {}
    for tokens, number in statements(path, "COMPONENTS"):
        if tokens[0] != "-" or len(tokens) < 3:
            raise ReadError(f"{path}:{number}: unreadable component")
        cells[tokens[1]] = tokens[2]
    return cells


def read_ports(path):
    ports = {}
    for tokens, number in statements(path, "PINS"):
        if tokens[0] != "-" or "DIRECTION" not in tokens:
            raise ReadError(f"{path}:{number}: pin without a direction")
        ports[tokens[1]] = tokens[tokens.index("DIRECTION") + 1]
    return ports


def coordinate(token, previous, where):
    if token == "*":
        if previous is None:
            raise ReadError(f"{where}: '*' with no point before it")
        return previous
    try:
        return int(token)
    except ValueError:
        raise ReadError(f"{where}: unparsable wire statement, coordinate '{token}'")


def wire_lengths(tokens, where):
    """Length per layer, in database units, of a net's wiring tokens."""
    lengths = defaultdict(int)
    i = 0
    count = len(tokens)
    while i < count:
        if tokens[i] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            raise ReadError(f"{where}: unparsable wire statement at '{tokens[i]}'")
        i += 1
        if i >= count:
            raise ReadError(f"{where}: unparsable wire statement, no layer")
        layer = tokens[i]
        i += 1
        point = None
        shapes = 0
        via = False
        while i < count and tokens[i] != "NEW":
            word = tokens[i]
            if word == "TAPER":
                i += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                i += 2
            elif word == "(":
                # the router writes a via last in its statement, so no layer changes within one
                if via:
                    raise ReadError(f"{where}: unparsable wire statement, point after a via on {layer}")
                try:
                    close = tokens.index(")", i, i + 5)
                except ValueError:
                    close = -1
                if close < 0 or close - i not in (3, 4):
                    raise ReadError(f"{where}: unparsable wire statement, point on {layer}")
                x = coordinate(tokens[i + 1], point[0] if point else None, where)
                y = coordinate(tokens[i + 2], point[1] if point else None, where)
                if point is not None:
                    if x != point[0] and y != point[1]:
                        raise ReadError(f"{where}: unparsable wire statement, diagonal segment on {layer}")
                    lengths[layer] += abs(x - point[0]) + abs(y - point[1])
                point = (x, y)
                shapes += 1
                i = close + 1
            elif word == "RECT":
                if i + 6 >= count or tokens[i + 1] != "(" or tokens[i + 6] != ")":
                    raise ReadError(f"{where}: unparsable wire statement, patch on {layer}")
                shapes += 1
                i += 7
            elif word == "VIRTUAL":
                if i + 4 >= count or tokens[i + 1] != "(" or tokens[i + 4] != ")":
                    raise ReadError(f"{where}: unparsable wire statement, virtual point on {layer}")
                point = None
                shapes += 1
                i += 5
            elif re.match(r"^[A-Za-z]\w*$", word) and point is not None:
                # a via at the last point, with an optional orientation
                via = True
                i += 1
                if i < count and tokens[i] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    i += 1
            else:
                raise ReadError(f"{where}: unparsable wire statement at '{word}' on {layer}")
        if not shapes:
            raise ReadError(f"{where}: unparsable wire statement, no point on {layer}")
    return lengths


def read_nets(path, cells, directions, blocks, ports):
    nets = []
    for tokens, number in statements(path, "NETS"):
        where = f"{path}:{number}"
        if tokens[0] != "-" or len(tokens) < 2:
            raise ReadError(f"{where}: unreadable net")
        name = tokens[1]
        where = f"{path}:{number} ({name})"
        i = 2
        drivers, loads, partition_pins = [], [], 0
        while i < len(tokens) and tokens[i] == "(":
            if i + 3 >= len(tokens) or tokens[i + 3] != ")":
                raise ReadError(f"{where}: unreadable connection")
            owner, pin = tokens[i + 1], tokens[i + 2]
            if owner == "PIN":
                direction = ports.get(pin)
                if direction is None:
                    raise ReadError(f"{where}: port {pin} is not in PINS")
                driving = direction == "INPUT"
                label = (pin, "port")
            else:
                cell = cells.get(owner)
                if cell is None:
                    raise ReadError(f"{where}: instance {owner} is not in COMPONENTS")
                direction = directions.get(cell, {}).get(pin)
                if direction is None:
                    raise ReadError(f"{where}: no direction for {cell}/{pin} in the LEF files")
                driving = direction in ("OUTPUT", "OUTPUT TRISTATE")
                if cell in blocks:
                    partition_pins += 1
                label = (f"{owner}/{pin}", cell)
            (drivers if driving else loads).append(label)
            i += 4
        use = "SIGNAL"
        wiring = []
        while i < len(tokens):
            if tokens[i] != "+":
                raise ReadError(f"{where}: unparsable net statement at '{tokens[i]}'")
            keyword = tokens[i + 1] if i + 1 < len(tokens) else ""
            j = i + 2
            while j < len(tokens) and tokens[j] != "+":
                j += 1
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                wiring += tokens[i + 1:j]
            elif keyword == "USE":
                use = tokens[i + 2]
            elif keyword == "SHIELD":
                raise ReadError(f"{where}: shield wiring is not read")
            i = j
        lengths = wire_lengths(wiring, where) if wiring else {}
        nets.append({"name": name, "use": use, "drivers": drivers, "loads": loads,
                     "partition_pins": partition_pins, "lengths": lengths})
    return nets


def read_slews(path):
    """Worst load slew and its limit per net, from the timing session's table."""
    slews = {}
    with open(path) as stream:
        for number, row in enumerate(csv.reader(stream, delimiter="\t"), 1):
            if not row or row[0].startswith("#"):
                continue
            if row[0] == "end":
                return slews, row[1:]
            if row[0] != "net" or len(row) != 6:
                raise ReadError(f"{path}:{number}: unparsed line")
            try:
                slews[row[1]] = (float(row[2]), float(row[3]), row[4], int(row[5]))
            except ValueError:
                raise ReadError(f"{path}:{number}: unparsed line")
    raise ReadError(f"{path}: no closing line, the timing session did not finish")


def read_coupling(path, names):
    """Wire and coupling capacitance (fF) and the count of coupled nets, for the named nets."""
    wanted = {name.replace("\\", ""): name for name in names}
    indices = {}
    found = {}
    with open(path) as stream:
        section = None
        net = None
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                name = words[1].replace("\\", "")
                if name in wanted:
                    indices[words[0]] = wanted[name]
                continue
            if words[0] == "*D_NET":
                section = None
                net = indices.get(words[1])
                if net is not None:
                    try:
                        found[net] = {"total": float(words[2]) * 1000, "coupling": 0.0, "neighbours": set()}
                    except (IndexError, ValueError):
                        raise ReadError(f"{path}:{number}: unparsed line")
                continue
            if net is None:
                continue
            if words[0] == "*CAP":
                section = "cap"
            elif words[0].startswith("*"):
                section = "other"
                if words[0] == "*END":
                    net = None
            elif section == "cap":
                if len(words) == 4:
                    try:
                        found[net]["coupling"] += float(words[3]) * 1000
                    except ValueError:
                        raise ReadError(f"{path}:{number}: unparsed line")
                    found[net]["neighbours"].add(words[2].split(":")[0])
                elif len(words) != 3:
                    raise ReadError(f"{path}:{number}: unparsed line")
    missing = [name for name in names if name not in found]
    if missing:
        raise ReadError(f"{path}: no parasitics for {len(missing)} long nets, first {missing[0]}")
    return found


def strength(cell):
    """Drive strength from the cell name (xp33 is 0.33), or None for a port or macro."""
    match = re.search(r"x(p?)(\d+)f?_ASAP7", cell)
    if not match:
        return None
    return float("0." + match.group(2)) if match.group(1) else float(match.group(2))


def weak(cell, most=1.0):
    value = strength(cell)
    return value is not None and value <= most


def report(nets, threshold, units, layers, slews, slews_note, spef, out):
    def um(value):
        return value / units

    long_signal = []
    long_clock = []
    for net in nets:
        total = sum(net["lengths"].values())
        if um(total) <= threshold or net["use"] in ("POWER", "GROUND"):
            continue
        (long_clock if net["use"] == "CLOCK" else long_signal).append((total, net))
    long_signal.sort(key=lambda item: (-item[0], item[1]["name"]))
    long_clock.sort(key=lambda item: (-item[0], item[1]["name"]))

    lines = []
    routed = sum(1 for net in nets if net["lengths"])
    lines.append(f"nets read: {len(nets)}, routed: {routed}")
    lines.append(f"threshold: {threshold:g} um of routed wire")
    lines.append("")
    for label, group in (("signal", long_signal), ("clock", long_clock)):
        per_layer = defaultdict(int)
        for _, net in group:
            for layer, length in net["lengths"].items():
                per_layer[layer] += length
        total = sum(per_layer.values())
        lines.append(f"{label} nets longer than {threshold:g} um: {len(group)}, {um(total):.1f} um of wire")
        for layer in layers:
            if per_layer.get(layer):
                lines.append(f"  {layer:4s} {um(per_layer[layer]):10.1f} um  {100.0 * per_layer[layer] / total:5.1f}%")
        if group:
            drivers = defaultdict(int)
            for _, net in group:
                for _, cell in net["drivers"] or [("", "none")]:
                    drivers[cell] += 1
            weak_count = sum(1 for _, net in group if any(weak(cell) for _, cell in net["drivers"]))
            lines.append(f"  driven by a cell of strength x1 or less: {weak_count}, x2: "
                         f"{sum(1 for _, net in group if any(strength(cell) == 2.0 for _, cell in net['drivers']))}")
            lines.append("  drivers: " + ", ".join(f"{cell} {count}" for cell, count in
                                                    sorted(drivers.items(), key=lambda item: (-item[1], item[0]))))
        lines.append("")

    if slews is not None:
        missing = [net["name"] for _, net in long_signal + long_clock if net["name"] not in slews]
        if missing:
            raise ReadError(f"no slew for {len(missing)} long nets, first {missing[0]}")
        lines.append(f"load slews: {slews_note}")
        for label, group in (("signal", long_signal), ("clock", long_clock)):
            if not group:
                continue
            values = [(slews[net["name"]][0], net) for _, net in group]
            worst, worst_net = max(values, key=lambda item: item[0])
            limit = slews[worst_net["name"]][1]
            lines.append(f"{label}: worst {worst:.1f} ps on {worst_net['name']} "
                         f"(limit {limit:.1f} ps at {slews[worst_net['name']][2]})")
            bounds = (30, 50, 80, 100, 150)
            counts = ", ".join(f"above {bound} ps {sum(1 for value, _ in values if value > bound)}" for bound in bounds)
            lines.append(f"  {counts}")
            lines.append(f"  least margin to the limit: "
                         f"{min(slews[net['name']][1] - slews[net['name']][0] for _, net in group):.1f} ps")
            both = [net["name"] for value, net in values
                    if value > 80 and any(weak(cell) for _, cell in net["drivers"])]
            lines.append(f"  x1 or weaker driver and a slew above 80 ps: {len(both)}"
                         + (f" ({', '.join(both[:10])})" if both else ""))
            both = [net["name"] for value, net in values
                    if value > 150 and any(weak(cell, 2.0) for _, cell in net["drivers"])]
            lines.append(f"  x2 or weaker driver and a slew above 150 ps: {len(both)}"
                         + (f" ({', '.join(both[:10])})" if both else ""))
        lines.append("")

    coupling = None
    if spef:
        coupling = read_coupling(spef, [net["name"] for _, net in long_signal + long_clock])
        lines.append(f"coupling: {spef}")
        for label, group in (("signal", long_signal), ("clock", long_clock)):
            if not group:
                continue
            shares = sorted(coupling[net["name"]]["coupling"] / coupling[net["name"]]["total"] for _, net in group)
            lines.append(f"{label}: coupling share of the net's wire capacitance, median {100 * shares[len(shares) // 2]:.0f}%, "
                         f"highest {100 * shares[-1]:.0f}%, above 50% on {sum(1 for share in shares if share > 0.5)} nets")
        lines.append("")

    header = ["net", "use", "length_um"] + [f"{layer}_um" for layer in layers] + \
        ["driver", "driver_cell", "fanout", "partition_pins"]
    if slews is not None:
        header += ["worst_load_slew_ps", "slew_limit_ps", "worst_load"]
    if coupling is not None:
        header += ["wire_capacitance_ff", "coupling_ff", "coupled_nets"]
    lines.append("\t".join(header))
    for total, net in long_signal + long_clock:
        driver = net["drivers"][0] if net["drivers"] else ("none", "none")
        row = [net["name"], net["use"].lower(), f"{um(total):.2f}"]
        row += [f"{um(net['lengths'].get(layer, 0)):.2f}" for layer in layers]
        row += [driver[0], driver[1], str(len(net["loads"])), str(net["partition_pins"])]
        if slews is not None:
            slew, limit, load, _ = slews[net["name"]]
            row += [f"{slew:.1f}", f"{limit:.1f}", load]
        if coupling is not None:
            parasitics = coupling[net["name"]]
            row += [f"{parasitics['total']:.2f}", f"{parasitics['coupling']:.2f}", str(len(parasitics["neighbours"]))]
        lines.append("\t".join(row))

    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("\t".join(header))]))
    if slews is None:
        with open(out + ".nets", "w") as stream:
            for _, net in long_signal + long_clock:
                stream.write(net["name"] + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--threshold", type=float, default=100.0)
    parser.add_argument("--slews", help="table of load slews from scripts/long_net_slews.tcl")
    parser.add_argument("--spef", help="parasitics, for the coupling capacitance of the long nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        units = read_units(args.def_path)
        directions, blocks = read_pin_directions(args.lef)
        cells = read_components(args.def_path)
        ports = read_ports(args.def_path)
        nets = read_nets(args.def_path, cells, directions, blocks, ports)
        if not nets:
            raise ReadError(f"{args.def_path}: no nets")
        layers = sorted({layer for net in nets for layer in net["lengths"]},
                        key=lambda name: (len(name), name))
        slews = note = None
        if args.slews:
            slews, closing = read_slews(args.slews)
            note = " ".join(closing)
        report(nets, args.threshold, units, layers, slews, note, args.spef, args.out)
    except (ReadError, OSError) as error:
        print(f"long_nets: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
