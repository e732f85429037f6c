#!/usr/bin/env python3
# ===========================================================================
# drop_outputs.py : turn output ports of a netlist into wires
# ===========================================================================

import re
import sys


def main():
    if len(sys.argv) < 4:
        print("usage: drop_outputs.py NETLIST OUTPUT PORT..", file=sys.stderr)
        return 2
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        print(f"drop_outputs: no module header in {source}", file=sys.stderr)
        return 2
    names = [name.strip() for name in header.group(1).split(",")]

    for port in ports:
        if port not in names:
            print(f"drop_outputs: {port} is not a port of {source}", file=sys.stderr)
            return 2
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
        if count != 1:
            print(f"drop_outputs: no single output declaration of {port}", file=sys.stderr)
            return 2

    start, end = header.span(1)
    text = text[:start] + ", ".join(names) + text[end:]
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
