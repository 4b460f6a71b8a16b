#!/usr/bin/env python3
"""Registers that the sign-off timing reports list as clocked, against the netlist, per mode."""

import argparse
import glob
import gzip
import re
import sys
from collections import defaultdict

UNKNOWN = None


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = []
        self.launch_pins = set()
        self.sequential = False
        self.gate = False


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(path, cells):
    """Pin directions, output functions, clock pins, and whether a cell holds state or gates a clock."""
    group_pattern = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute_pattern = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    stack = []
    cell = None
    pin = None
    timing = {}
    with open_text(path) as file:
        for line in file:
            opens = line.count("{")
            group = group_pattern.match(line)
            if group and opens:
                kind = group.group(1)
                name = group.group(2).strip().strip('"')
                stack.append(kind)
                opens -= 1
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif kind == "pin" and cell is not None and stack[-2] == "cell":
                    pin = name
                elif kind in ("ff", "latch") and cell is not None:
                    cell.sequential = True
                elif kind == "timing":
                    timing = {}
            stack.extend(["other"] * opens)
            attribute = attribute_pattern.match(line)
            if attribute and cell is not None:
                key, value = attribute.groups()
                value = value.strip()
                if key == "clock_gating_integrated_cell" and stack[-1] == "cell":
                    cell.gate = True
                elif stack[-1] == "timing" and key in ("related_pin", "timing_type"):
                    timing[key] = value
                elif pin is not None and stack[-1] == "pin":
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key == "clock" and value == "true":
                        cell.clock_pins.append(pin)
            for _ in range(line.count("}")):
                if not stack:
                    raise ValueError(f"{path}: more groups closed than opened")
                kind = stack.pop()
                if kind == "timing" and cell is not None and timing.get("timing_type") in ("rising_edge", "falling_edge"):
                    cell.launch_pins.update(timing.get("related_pin", "").split())
                if kind == "pin" and stack and stack[-1] == "cell":
                    pin = None
                elif kind == "cell" and len(stack) == 1:
                    cell = None
    if stack:
        raise ValueError(f"{path}: groups left open at the end")


# Liberty functions: ! and ' negate, * & and a space are AND, + | are OR, ^ is XOR

def tokenize(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unread function {text!r}")
    return tokens


def parse_function(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"unread function {text!r}")
    return tree


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_pins(branch) for branch in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        value = evaluate(tree[1], values)
        return UNKNOWN if value is UNKNOWN else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if 0 in (left, right):
            return 0
        return 1 if (left, right) == (1, 1) else UNKNOWN
    if kind == "or":
        if 1 in (left, right):
            return 1
        return 0 if (left, right) == (0, 0) else UNKNOWN
    if UNKNOWN in (left, right):
        return UNKNOWN
    return left ^ right


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


class Netlist:
    def __init__(self, path, cells):
        self.instances = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.faults = []
        with open(path, errors="replace") as file:
            text = file.read()
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\S+)", text)
        if len(modules) != 1:
            raise ValueError(f"{path}: {len(modules)} modules, one expected")
        self.top = modules[0]
        body = text[text.index(";") + 1:]
        for statement in self.statements(body):
            self.read_statement(statement, cells)

    @staticmethod
    def statements(body):
        # An escaped name runs to the next blank and may hold any character.
        statement = []
        position = 0
        while position < len(body):
            character = body[position]
            if character == "\\":
                end = re.compile(r"\s").search(body, position)
                end = len(body) if end is None else end.start()
                statement.append(body[position:end])
                position = end
                continue
            if character == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(character)
            position += 1
        if "".join(statement).strip() not in ("", "endmodule"):
            raise ValueError("netlist ends inside a statement")

    def read_statement(self, statement, cells):
        if not statement or statement == "endmodule":
            return
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            bus = re.match(r"\w+\s*\[(\d+):(\d+)\]\s*(.*)$", statement, re.S)
            if bus:
                high, low, names = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                bits = range(min(high, low), max(high, low) + 1)
                for name in names.split(","):
                    for bit in bits:
                        self.ports[f"{net_name(name)}[{bit}]"] = keyword
            else:
                for name in statement.split(None, 1)[1].split(","):
                    self.ports[net_name(name)] = keyword
            return
        if keyword == "wire":
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unread statement: {statement[:120]}")
        cell_name, instance, connections = match.groups()
        instance = net_name(instance)
        cell = cells.get(cell_name)
        pins = {}
        for pin, expression in self.connections(connections):
            if expression.startswith("{") or expression == "":
                continue
            pins[pin] = net_name(expression)
        if cell is None:
            if pins:
                self.faults.append(f"{instance}: cell {cell_name} has no Liberty view")
            return
        self.instances[instance] = (cell, pins)
        for pin, net in pins.items():
            direction = cell.directions.get(pin)
            if direction == "output":
                self.drivers[net] = (instance, pin)
            elif direction == "input":
                self.loads[net].append((instance, pin))

    @staticmethod
    def connections(text):
        for match in re.finditer(r"\.(\w+)\s*\(", text):
            start = position = match.end()
            depth = 1
            while depth:
                character = text[position]
                if character == "\\":
                    position = re.compile(r"\s").search(text, position).start()
                    continue
                if character == "(":
                    depth += 1
                elif character == ")":
                    depth -= 1
                position += 1
            yield match.group(1), text[start:position - 1].strip()


class Constants:
    """Values that case analysis sets, carried forward through combinational cells and clock gates."""

    def __init__(self, netlist, port_values, pin_values):
        self.netlist = netlist
        self.port_values = port_values
        self.pin_values = pin_values
        self.known = {}
        self.trees = {}

    def tree(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.trees:
            self.trees[key] = parse_function(cell.functions[pin])
        return self.trees[key]

    def inputs(self, instance, pin):
        cell, pins = self.netlist.instances[instance]
        if cell.gate:
            return ["CLK", "ENA", "SE"]
        if pin in cell.functions and not cell.sequential:
            return sorted(function_pins(self.tree(cell, pin)))
        return None

    def pin_value(self, instance, pin):
        key = f"{instance}/{pin}"
        if key in self.pin_values:
            return self.pin_values[key]
        cell, pins = self.netlist.instances[instance]
        net = pins.get(pin)
        return UNKNOWN if net is None else self.known.get(net, UNKNOWN)

    def value(self, net):
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.known:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                literal = {"1'b0": 0, "1'b1": 1}.get(current, UNKNOWN)
                self.known[current] = self.port_values.get(current, literal)
                stack.pop()
                continue
            instance, pin = driver
            driver_key = f"{instance}/{pin}"
            if driver_key in self.pin_values:
                self.known[current] = self.pin_values[driver_key]
                stack.pop()
                continue
            names = self.inputs(instance, pin)
            if names is None:
                self.known[current] = UNKNOWN
                stack.pop()
                continue
            cell, pins = self.netlist.instances[instance]
            waiting = [pins[name] for name in names
                       if f"{instance}/{name}" not in self.pin_values
                       and name in pins and pins[name] not in self.known]
            if waiting and current not in visiting:
                visiting.add(current)
                stack.extend(waiting)
                continue
            values = {name: self.pin_value(instance, name) for name in names}
            if cell.gate:
                # A gate passes no clock while CLK is low, or while both enables are low.
                closed = values["CLK"] == 0 or (values["ENA"] == 0 and values["SE"] == 0)
                self.known[current] = 0 if closed else UNKNOWN
            else:
                self.known[current] = evaluate(self.tree(cell, pin), values)
            stack.pop()
        return self.known[net]


def gated_registers(netlist, register_pins):
    """{register clock pin: gate instance} for every register that a clock gate drives through buffers."""
    behind = {}
    faults = []
    for instance, (cell, pins) in netlist.instances.items():
        if not cell.gate or "GCLK" not in pins:
            continue
        nets = [pins["GCLK"]]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads.get(net, []):
                load_cell, load_pins = netlist.instances[load]
                key = f"{load}/{pin}"
                if key in register_pins:
                    behind[key] = instance
                elif load_cell.gate and pin == "CLK":
                    nets.append(load_pins.get("GCLK"))
                elif is_buffer(load_cell):
                    output = next(name for name, direction in load_cell.directions.items() if direction == "output")
                    if output in load_pins:
                        nets.append(load_pins[output])
                else:
                    faults.append(f"the clock of gate {instance} reaches {key}, which is neither a buffer, a gate nor a register")
    return behind, faults


def is_buffer(cell):
    inputs = [name for name, direction in cell.directions.items() if direction == "input"]
    outputs = [name for name, direction in cell.directions.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.functions:
        return False
    return re.sub(r"\s+", "", cell.functions[outputs[0]]) in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})")


def read_report(path):
    """Register rows {pin: clocked} and case analysis {object: value} of one sign-off timing session."""
    registers = {}
    cases = {}
    faults = []
    ended = False
    with open(path, errors="replace") as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "register":
                if len(fields) != 8 or fields[4] not in ("0", "1"):
                    faults.append(f"{path}:{number}: unread register row")
                    continue
                if fields[1] in registers:
                    faults.append(f"{path}:{number}: {fields[1]} listed twice")
                registers[fields[1]] = fields[4] == "1"
            elif fields[0] == "sdc" and len(fields) > 1 and fields[1] in ("set_case_analysis", "set_logic_zero", "set_logic_one"):
                if fields[1] == "set_case_analysis":
                    if len(fields) < 4 or fields[2] not in ("0", "1", "zero", "one"):
                        faults.append(f"{path}:{number}: unread case analysis {line.strip()}")
                        continue
                    value = 1 if fields[2] in ("1", "one") else 0
                    objects = fields[3:]
                else:
                    value = 1 if fields[1] == "set_logic_one" else 0
                    objects = fields[2:]
                for item in " ".join(objects).split():
                    kind, _, name = item.partition(":")
                    if kind not in ("ports", "pins") or not name:
                        faults.append(f"{path}:{number}: case analysis on {item}")
                        continue
                    cases[(kind, name)] = value
            elif fields[0] == "end":
                ended = True
    if not ended:
        faults.append(f"{path}: no end row, the report is cut short")
    if not registers:
        faults.append(f"{path}: no register rows")
    return registers, cases, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder, MODE/CORNER/sta.tsv below it")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files or patterns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    faults = []

    def note(text):
        lines.append(text)
        print(text)

    def fault(text):
        faults.append(text)
        note(f"FAIL {text}")

    def finish():
        note(f"clocked registers {arguments.level} {'FAIL' if faults else 'PASS'}")
        with open(arguments.out, "w") as file:
            file.write("\n".join(lines) + "\n")
        sys.exit(1 if faults else 0)

    # libraries and netlist
    cells = {}
    libraries = []
    for pattern in arguments.lib:
        found = sorted(glob.glob(pattern))
        if not found:
            fault(f"no Liberty file matches {pattern}")
        libraries.extend(found)
    try:
        for library in libraries:
            read_liberty(library, cells)
        netlist = Netlist(arguments.netlist, cells)
    except (OSError, ValueError) as error:
        fault(str(error))
        finish()
    for text in netlist.faults:
        fault(text)

    register_pins = {}
    for instance, (cell, pins) in netlist.instances.items():
        if cell.gate:
            continue
        # The timer counts a macro's clock pin as a register only where it launches an
        # output, so a write clock that only has checks is left out, as in the report.
        if cell.sequential:
            clock_pins = cell.clock_pins
        elif not cell.functions:
            clock_pins = [pin for pin in cell.clock_pins if pin in cell.launch_pins]
        else:
            clock_pins = []
        for pin in clock_pins:
            if pin in pins:
                register_pins[f"{instance}/{pin}"] = pins[pin]
    behind, trace_faults = gated_registers(netlist, register_pins)
    for text in trace_faults:
        fault(text)
    gates = set(behind.values())
    note(f"{arguments.level}: {len(register_pins)} register clock pins in {arguments.netlist}, "
         f"{len(behind)} of them behind {len(gates)} clock gates")
    if not register_pins:
        fault("no registers in the netlist")

    # each mode and corner
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = f"{arguments.timing}/{mode}/{corner}/sta.tsv"
            try:
                registers, cases, report_faults = read_report(path)
            except OSError as error:
                fault(f"{mode} {corner}: {error}")
                continue
            for text in report_faults:
                fault(text)
            missing = sorted(set(register_pins) - set(registers))
            extra = sorted(set(registers) - set(register_pins))
            for pin in missing[:10]:
                fault(f"{mode} {corner}: {pin} is a register of the netlist but not in the report")
            for pin in extra[:10]:
                fault(f"{mode} {corner}: {pin} is in the report but not a register of the netlist")
            if len(missing) > 10 or len(extra) > 10:
                fault(f"{mode} {corner}: {len(missing)} registers missing from the report, {len(extra)} unknown to the netlist")

            port_values = {name: value for (kind, name), value in cases.items() if kind == "ports"}
            pin_values = {name: value for (kind, name), value in cases.items() if kind == "pins"}
            for name in port_values:
                if name not in netlist.ports:
                    fault(f"{mode} {corner}: case analysis on {name}, which is no port of the netlist")
            constants = Constants(netlist, port_values, pin_values)

            counts = defaultdict(int)
            for pin, clocked in registers.items():
                if pin not in register_pins:
                    continue
                gated = pin in behind
                group = "gated" if gated else "other"
                counts[group] += 1
                if clocked:
                    counts[group + " clocked"] += 1
                    continue
                held = constants.value(register_pins[pin])
                if held is not UNKNOWN:
                    counts[group + " held"] += 1
                    continue
                where = f" behind gate {behind[pin]}" if gated else ""
                fault(f"{mode} {corner}: {pin}{where} is unclocked, with no constant on its clock")
            note(f"{mode:8s} {corner}: behind gates {counts['gated']:5d}, clocked {counts['gated clocked']:5d}, "
                 f"closed by case analysis {counts['gated held']:4d} | other registers {counts['other']:5d}, "
                 f"clocked {counts['other clocked']:5d}, clock held by case analysis {counts['other held']:4d}")
            if counts["gated"] != len(behind):
                fault(f"{mode} {corner}: the report lists {counts['gated']} of the {len(behind)} registers behind gates")

    finish()


if __name__ == "__main__":
    main()
