#!/usr/bin/env python3
"""Copy a flat netlist with one output port of its top module turned into a wire.

usage: drop_port.py TOP PORT < netlist.v > copy.v
"""
import re
import sys


def main():
    top, port = sys.argv[1], sys.argv[2]
    text = sys.stdin.read()
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("drop_port: no module %s" % top)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit("drop_port: %s has no port %s" % (top, port))
    names.remove(port)
    start, end = header.span(1)
    text = text[:start] + ", ".join(names) + text[end:]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit("drop_port: no output declaration of %s" % port)
    sys.stdout.write(text)


main()
