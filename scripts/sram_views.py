#!/usr/bin/env python3
"""Copy of an SRAM Liberty view without the internal power of its clock pins."""

import argparse
import re
import sys

GROUP_START = re.compile(r"\b(pin|bus|internal_power)\s*\(\s*([^)]*?)\s*\)\s*\{")
CLOCK_ATTRIBUTE = re.compile(r"^\s*clock\s*:\s*true\s*;", re.MULTILINE)


def closing_brace(text, opening):
    """Index of the brace that closes the one at `opening`, skipping strings and comments."""
    depth = 0
    index = opening
    while index < len(text):
        if text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                break
            index = end + 2
            continue
        character = text[index]
        if character == '"':
            end = text.find('"', index + 1)
            if end < 0:
                break
            index = end + 1
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise ValueError(f"unbalanced braces from offset {opening}")


def own_statements(body):
    """The body with every nested group cut out, so only the group's own attributes remain."""
    kept = []
    index = 0
    while True:
        brace = body.find("{", index)
        if brace < 0:
            kept.append(body[index:])
            return "".join(kept)
        kept.append(body[index:body.rfind("\n", index, brace) + 1])
        index = closing_brace(body, brace) + 1


def whole_lines(text, start, end):
    """Widens [start, end] to whole lines, newline included."""
    line_start = text.rfind("\n", 0, start) + 1
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if text[line_start:start].strip() or text[end + 1:line_end].strip():
        raise ValueError(f"group at offset {start} shares its lines with other statements")
    return line_start, line_end


def strip_clock_power(text):
    cuts = []
    clock_pins = []
    for match in GROUP_START.finditer(text):
        if match.group(1) != "pin":
            continue
        opening = match.end() - 1
        closing = closing_brace(text, opening)
        body = text[opening + 1:closing]
        if not CLOCK_ATTRIBUTE.search(own_statements(body)):
            continue
        groups = 0
        for inner in GROUP_START.finditer(text, opening + 1, closing):
            if inner.group(1) != "internal_power":
                continue
            inner_close = closing_brace(text, inner.end() - 1)
            if any(start <= inner.start() < end for start, end in cuts):
                continue
            cuts.append(whole_lines(text, inner.start(), inner_close))
            groups += 1
        clock_pins.append((match.group(2), groups))

    kept = []
    position = 0
    for start, end in sorted(cuts):
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    return "".join(kept), clock_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        text = source.read()
    try:
        result, clock_pins = strip_clock_power(text)
    except ValueError as error:
        sys.exit(f"{arguments.source}: {error}")

    # Every clock pin must have carried energy, or the view is not the one we expect.
    if not clock_pins:
        sys.exit(f"{arguments.source}: no clock pin")
    for name, groups in clock_pins:
        if groups == 0:
            sys.exit(f"{arguments.source}: clock pin {name} has no internal power")
    if result.count("{") != result.count("}"):
        sys.exit(f"{arguments.source}: braces do not balance after the cut")

    # Only whole lines may have gone, in order.
    remaining = iter(text.splitlines())
    for line in result.splitlines():
        if not any(line == original for original in remaining):
            sys.exit(f"{arguments.source}: the copy changed a line: {line.strip()}")

    with open(arguments.copy, "w") as copy:
        copy.write(result)
    removed = len(text.splitlines()) - len(result.splitlines())
    pins = ", ".join(f"{name} ({groups})" for name, groups in clock_pins)
    print(f"{arguments.copy}: clock internal power removed from {pins}, {removed} lines")


if __name__ == "__main__":
    main()
