#!/usr/bin/env python3
"""Coupling bound: switch factors into grounded parasitics, and the summary of the sessions."""

import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# edges

def read_edges(path):
    """Net name -> (edge ps or None, load fF, clock, driver)."""
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    nets = {}
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "#" or line.startswith("#"):
                continue
            if fields[0] == "end":
                ended = True
                continue
            if fields[0] != "net" or len(fields) != 7:
                raise Failure(f"{path}:{number}: unread line: {line.strip()}")
            _, name, edge, pin_cap, clock, driver, loads = fields
            nets[plain(name)] = (None if edge == "-" else float(edge), float(pin_cap), clock == "1", driver)
    if not ended:
        raise Failure(f"{path}: no closing line, the edge session did not finish")
    if not nets:
        raise Failure(f"{path}: no nets")
    return nets


# SPEF

class Spef:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
        self.path = path
        self.header = []
        self.names = {}
        self.ports = []
        self.nets = []
        self.read()

    def name(self, token):
        if token.startswith("*") and token[1:] in self.names:
            return self.names[token[1:]]
        return token

    def node(self, token):
        """A node as written, with its name mapped: '*12:3' -> 'net:3'."""
        index, colon, rest = token.partition(":")
        return plain(self.name(index)) + colon + rest

    def read(self):
        section = "header"
        net = None
        with open(self.path) as stream:
            for number, raw in enumerate(stream, 1):
                line = raw.rstrip("\n")
                words = line.split()
                if section == "header":
                    if line.startswith("*NAME_MAP"):
                        section = "names"
                    elif line.startswith("*D_NET"):
                        section = "nets"
                    else:
                        self.header.append(line)
                        continue
                if section == "names":
                    if not words or line.startswith("*NAME_MAP"):
                        continue
                    if words[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                        section = "ports"
                        self.ports = [line]
                        continue
                    if words[0].startswith("*D_NET"):
                        section = "nets"
                    elif len(words) == 2 and words[0].startswith("*"):
                        self.names[words[0][1:]] = words[1]
                        continue
                    else:
                        raise Failure(f"{self.path}:{number}: unread name map line: {line}")
                if section == "ports":
                    if not line.startswith("*D_NET"):
                        self.ports.append(line)
                        continue
                    section = "nets"
                if section == "nets":
                    if not words:
                        continue
                    if words[0] == "*D_NET":
                        if net is not None or len(words) != 3:
                            raise Failure(f"{self.path}:{number}: unread net header: {line}")
                        net = {"token": words[1], "name": plain(self.name(words[1])), "conn": [], "ground": [],
                               "coupling": [], "res": [], "part": None}
                    elif net is None:
                        raise Failure(f"{self.path}:{number}: line outside a net: {line}")
                    elif words[0] in ("*CONN", "*CAP", "*RES"):
                        net["part"] = words[0]
                    elif words[0] == "*END":
                        self.nets.append(net)
                        net = None
                    elif net["part"] == "*CONN" and words[0] in ("*I", "*P"):
                        net["conn"].append(line)
                    elif net["part"] == "*CAP" and len(words) == 3:
                        net["ground"].append((words[1], float(words[2])))
                    elif net["part"] == "*CAP" and len(words) == 4:
                        net["coupling"].append((words[1], words[2], float(words[3])))
                    elif net["part"] == "*RES" and len(words) == 4:
                        net["res"].append(line)
                    else:
                        raise Failure(f"{self.path}:{number}: unread line: {line}")
        if net is not None:
            raise Failure(f"{self.path}: net {net['name']} has no *END")
        if not self.nets:
            raise Failure(f"{self.path}: no nets")

    def owners(self):
        """Node as written -> its net's name, from the pins of each net and its own nodes."""
        owner = {}
        for net in self.nets:
            for line in net["conn"]:
                owner[line.split()[1]] = net["name"]
        return owner

    def net_of(self, owner, token):
        if token in owner:
            return owner[token]
        index, colon, rest = token.partition(":")
        if colon and rest.isdigit():
            return plain(self.name(index))
        return None


def write_spef(spef, path, caps):
    """Writes the nets with the grounded values caps[net index] = [(node, pF)]."""
    with open(path + ".new", "w") as out:
        out.write("\n".join(spef.header) + "\n")
        out.write("*NAME_MAP\n")
        for index, name in spef.names.items():
            out.write(f"*{index} {name}\n")
        out.write("\n")
        out.write("\n".join(spef.ports) + "\n")
        for number, net in enumerate(spef.nets):
            ground = caps[number]
            out.write(f"\n*D_NET {net['token']} {sum(value for _, value in ground):.6g}\n*CONN\n")
            out.write("\n".join(net["conn"]) + "\n*CAP\n")
            for count, (node, value) in enumerate(ground, 1):
                out.write(f"{count} {node} {value:.6g}\n")
            out.write("*RES\n")
            out.write("\n".join(net["res"]) + ("\n" if net["res"] else ""))
            out.write("*END\n")
    os.replace(path + ".new", path)


def rewrite(args):
    edges = read_edges(args.edges)
    spef = Spef(args.spef)
    owner = spef.owners()
    os.makedirs(args.out, exist_ok=True)

    couplings = sum(len(net["coupling"]) for net in spef.nets)
    if couplings == 0:
        raise Failure(f"{args.spef} holds no coupling capacitor, so it can't carry a switch factor")

    missing = sorted({net["name"] for net in spef.nets if net["name"] not in edges})
    if missing:
        raise Failure(f"{len(missing)} nets of {args.spef} have no edge, first {missing[0]}")

    # Each coupling line of a victim's section, as (own node, neighbour net, pF).
    sides = []
    for net in spef.nets:
        name = net["name"]
        pairs = []
        for first, second, value in net["coupling"]:
            first_net = spef.net_of(owner, first)
            second_net = spef.net_of(owner, second)
            if first_net == name:
                own, other = first, second_net
            elif second_net == name:
                own, other = second, first_net
            else:
                raise Failure(f"coupling {first} {second} in the section of {name} touches neither of its nodes")
            if other is None:
                raise Failure(f"coupling node {second if own == first else first} of {name} belongs to no net")
            pairs.append((own, other, value))
        sides.append(pairs)

    stores = {variant: [] for variant in ("late", "early", "late_setup", "early_setup")}
    floored = []
    counts = defaultdict(lambda: [0, 0.0])
    victims = defaultdict(int)
    table = []
    for net, pairs in zip(spef.nets, sides):
        name = net["name"]
        edge, pin_cap, clock, driver = edges[name]
        wire = sum(value for _, value in net["ground"]) + sum(value for _, _, value in pairs)
        load = wire + pin_cap * 1e-3
        coupled = sum(value for _, _, value in pairs)

        # A neighbour is faster when its edge is below a fraction of the
        # victim's, and the faster ones count when together they hold a
        # share of its load.
        def faster(other):
            other_edge = edges[other][0] if other in edges else None
            return edge is not None and other_edge is not None and other_edge < args.faster * edge
        fast = sum(value for _, other, value in pairs if faster(other))
        significant = load > 0 and fast >= args.significant * load

        grounds = {}
        for node, value in net["ground"]:
            grounds[node] = grounds.get(node, 0.0) + value
        variants = ("late", "early", "late_setup", "early_setup")
        positive = {variant: dict(grounds) for variant in variants}
        negative = {variant: defaultdict(float) for variant in variants}
        neighbours = defaultdict(float)
        for own, other, value in pairs:
            other_edge = edges[other][0] if other in edges else None
            if edge is None or other_edge is None:
                factors = (1, 1)
            elif significant and faster(other):
                factors = (3, -1)
            else:
                factors = (2, 0)
            counts[factors][0] += 1
            counts[factors][1] += value
            neighbours[other] += value
            setup = (1, 1) if clock else factors
            for variant, factor in zip(variants, factors + setup):
                if factor < 0:
                    negative[variant][own] += factor * value
                else:
                    positive[variant][own] = positive[variant].get(own, 0.0) + factor * value

        # The early side may take no more than the whole load, so that the
        # driver's delay stops at its value for no load at all.
        for variant in variants:
            rest = sum(positive[variant].values()) + pin_cap * 1e-3
            taken = -sum(negative[variant].values())
            scale = 1.0
            if taken > rest:
                scale = rest / taken
                if variant == "early":
                    floored.append(name)
            caps = positive[variant]
            for node, value in negative[variant].items():
                caps[node] = caps.get(node, 0.0) + scale * value
            stores[variant].append(list(caps.items()))
        quiet = edge is None
        victims["quiet" if quiet else ("3" if significant else "2")] += 1
        top = sorted(neighbours.items(), key=lambda item: -item[1])[:args.neighbours]
        table.append([name, "-" if quiet else f"{edge:.1f}", f"{load * 1e3:.3f}", f"{coupled * 1e3:.3f}",
                      f"{fast * 1e3:.3f}", "1" if clock else "0", "-" if quiet else ("3" if significant else "2"),
                      " ".join(f"{other}:{value * 1e3:.3f}:{edges[other][0] if edges.get(other, (None,))[0] is not None else '-'}"
                               for other, value in top)])

    for variant, store in stores.items():
        write_spef(spef, os.path.join(args.out, variant + ".spef"), store)

    with open(os.path.join(args.out, "victims.tsv"), "w") as out:
        out.write("# net\tedge ps\tload fF\tcoupling fF\tfaster neighbours fF\tclock\tlate factor class\t"
                  "largest neighbours (net:fF:edge ps)\n")
        for row in table:
            out.write("\t".join(row) + "\n")

    with open(os.path.join(args.out, "factors.txt"), "w") as out:
        out.write(f"spef {args.spef}\n")
        out.write(f"nets {len(spef.nets)}, coupling capacitors {couplings // 2} ({couplings} sides)\n")
        out.write(f"faster below {args.faster:g} of the victim's edge, significant at {args.significant:.0%} of its load\n")
        for factors in sorted(counts):
            number, value = counts[factors]
            out.write(f"late {factors[0]:2d} early {factors[1]:2d}: {number} sides, {value * 1e3:.1f} fF\n")
        out.write(f"victims: {victims['3']} with a significant faster neighbour, {victims['2']} without, "
                  f"{victims['quiet']} quiet\n")
        out.write(f"early -1 as negative grounded capacitance, held at no load on {len(floored)} nets"
                  f"{': ' + ' '.join(floored[:10]) if floored else ''}\n")
    print(open(os.path.join(args.out, "factors.txt")).read(), end="")


# summary

def read_victims(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    victims = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise Failure(f"{path}: unread line: {line.strip()}")
            victims[fields[0]] = fields[1:]
    return victims


def read_session(path):
    """The figures of one session's summary."""
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    figures = {"spread": [], "faults": [], "verdict": None, "clocks": []}
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            match = re.match(r"^(bound|setup|factor-1)\s+\S+\s+(ss|ff)\s+(setup|hold)\s+(-?[\d.]+) ps\s+(\d+) violating", line)
            if match:
                figures[(match.group(1), match.group(3))] = (float(match.group(4)), int(match.group(5)))
                continue
            match = re.match(r"^bound\s+\S+\s+(ss|ff)\s+(max_slew|max_capacitance)\s+(\d+) violations$", line)
            if match:
                figures[match.group(2)] = int(match.group(3))
                continue
            match = re.match(r"^(bound|setup)\s+\S+\s+(ss|ff)\s+(setup|hold)\s+clock (\S+)\s+(-?[\d.]+) ps$", line)
            if match:
                figures["clocks"].append((match.group(3), match.group(4), float(match.group(5))))
                continue
            match = re.match(r"^setup spread (\S+)\s+(-?[\d.]+) ps", line)
            if match:
                figures["spread"].append((match.group(1), float(match.group(2))))
                continue
            if line.startswith("FAIL "):
                figures["faults"].append(line[5:])
                continue
            match = re.match(r"^crosstalk (\S+) (\S+) (\S+) (PASS|FAIL)$", line)
            if match:
                figures["verdict"] = match.group(4)
    return figures


def stages(points):
    """Delay of each net's stage on a path: from the pin ahead of its driver to its load."""
    found = []
    for index in range(2, len(points)):
        load, driver, before = points[index], points[index - 1], points[index - 2]
        net = load.get("net")
        if net and driver.get("net") == net and driver["pin"] != load["pin"]:
            found.append((net, driver["pin"], load["pin"], load["arrival"] - before["arrival"]))
    return found


def culprits(bound, one, check, level_victims, partition_names):
    """Nets whose coupling changes the path most against its slack, in ps."""
    rows = []
    for part, harm in (("source_clock_path", 1), ("source_path", 1), ("target_clock_path", -1)):
        if check == "hold":
            harm = -harm
        before = {net: delay for net, _, _, delay in stages(one.get(part, []))}
        for net, driver, load, delay in stages(bound.get(part, [])):
            if net not in before:
                continue
            added = (delay - before[net]) * 1e12
            rows.append((harm * added, net, part, added))
    rows.sort(reverse=True)
    deficit = -bound["slack"] * 1e12
    listed = []
    covered = 0.0
    for harm, net, part, added in rows:
        if harm <= 0.05 or (covered >= deficit and len(listed) >= 3) or len(listed) >= 8:
            break
        covered += harm
        head, _, tail = net.rpartition("/")
        table = level_victims.get("partition" if head in partition_names else "top", {})
        info = table.get(tail if head in partition_names else net)
        listed.append((net, part, added, info))
    return listed


def summary(args):
    status = 0
    lines = []
    victims = {}
    for item in args.victims:
        role, _, path = item.partition("=")
        victims[role] = read_victims(path)
    header = f"{'session':26s} {'setup':>8s} {'factor 1':>8s} {'hold':>8s} {'factor 1':>8s} {'slew':>5s} {'cap':>5s}  verdict"
    lines.append(header)
    details = []
    for path in args.sessions:
        name = os.path.basename(path)[:-4]
        try:
            figures = read_session(path)
        except Failure as failure:
            lines.append(f"{name:26s} {failure}")
            status = 1
            continue
        if figures["verdict"] is None:
            lines.append(f"{name:26s} no verdict line, the session did not finish")
            status = 1
            continue

        def slack(key):
            return f"{figures[key][0]:8.1f}" if key in figures else f"{'-':>8s}"
        corner = name.rsplit("-", 1)[1]
        missing = [key for key in ([("setup", "setup"), ("factor-1", "setup")] if corner == "ss" else [])
                   + [("bound", "hold"), ("factor-1", "hold"), "max_slew", "max_capacitance"] if key not in figures]
        verdict = figures["verdict"]
        if missing:
            verdict = "FAIL"
            figures["faults"].append(f"no figure for {missing}")
        lines.append(f"{name:26s} {slack(('setup', 'setup'))} {slack(('factor-1', 'setup'))} {slack(('bound', 'hold'))} "
                     f"{slack(('factor-1', 'hold'))} {figures.get('max_slew', '-'):>5} {figures.get('max_capacitance', '-'):>5}  "
                     f"{verdict}")
        if verdict != "PASS":
            status = 1
        if figures["spread"]:
            details.append(f"{name}: setup spread " + ", ".join(f"{clock} {value:.1f} ps" for clock, value in figures["spread"]))
        for fault in figures["faults"][:args.faults]:
            details.append(f"{name}: FAIL {fault}")
        if len(figures["faults"]) > args.faults:
            details.append(f"{name}: and {len(figures['faults']) - args.faults} faults more")

        level = name.split("-")[0]
        folder = os.path.dirname(path)
        partition_names = {f"u_{args.partition}{index}" for index in range(args.instances)}
        level_victims = {"top": victims.get("palatka" if level in ("palatka", "flat") else level, {}),
                         "partition": victims.get(args.partition, {}) if level == "flat" else {}}
        for check in ("setup", "hold"):
            paths_file = os.path.join(folder, f"{name}-{check}-paths.json")
            if not os.path.isfile(paths_file):
                continue
            try:
                bound_paths = json.load(open(paths_file))["checks"]
            except (ValueError, KeyError) as error:
                details.append(f"{name}: FAIL cannot read {paths_file}: {error}")
                status = 1
                continue
            for number, bound in enumerate(bound_paths, 1):
                one_file = os.path.join(folder, f"{name}-{check}-one-{number}.json")
                try:
                    one_paths = json.load(open(one_file))["checks"]
                except (OSError, ValueError, KeyError) as error:
                    details.append(f"{name}: FAIL cannot read {one_file}: {error}")
                    status = 1
                    continue
                if not one_paths:
                    details.append(f"{name}: {check} path {number} {bound['startpoint']} -> {bound['endpoint']}: "
                                   f"{bound['slack'] * 1e12:.1f} ps, not found again at factor 1")
                    continue
                one = one_paths[0]
                details.append(f"{name}: {check} path {number} {bound['startpoint']} -> {bound['endpoint']}: "
                               f"{bound['slack'] * 1e12:.1f} ps under the bound, {one['slack'] * 1e12:.1f} ps at factor 1")
                for net, part, added, info in culprits(bound, one, check, level_victims, partition_names):
                    where = {"source_clock_path": "launch clock", "source_path": "data",
                             "target_clock_path": "capture clock"}[part]
                    if info:
                        edge, load, coupled, fast, clock, factor, neighbours = info
                        share = float(coupled) / float(load) if float(load) > 0 else 0.0
                        details.append(f"    {net} ({where}) {added:+.1f} ps: edge {edge} ps, coupling {share:.0%} of "
                                       f"{float(load):.1f} fF, factor {factor}/{'-1' if factor == '3' else '0'}, "
                                       f"neighbours {neighbours}")
                    else:
                        details.append(f"    {net} ({where}) {added:+.1f} ps: not in the victims' table")
    text = "\n".join(lines + [""] + details) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    print(text, end="")
    print(f"crosstalk {'FAIL' if status else 'PASS'}")
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("rewrite")
    command.add_argument("--edges", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--faster", type=float, default=0.8)
    command.add_argument("--significant", type=float, default=0.01)
    command.add_argument("--neighbours", type=int, default=5)
    command = commands.add_parser("summary")
    command.add_argument("--sessions", nargs="+", required=True)
    command.add_argument("--victims", nargs="*", default=[])
    command.add_argument("--partition", default="dematch")
    command.add_argument("--instances", type=int, default=4)
    command.add_argument("--faults", type=int, default=20)
    command.add_argument("--out")
    args = parser.parse_args()
    try:
        if args.command == "rewrite":
            rewrite(args)
        elif summary(args):
            sys.exit(1)
    except Failure as failure:
        print(f"crosstalk: FAIL {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
