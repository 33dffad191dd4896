#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top turned into wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove", default="")
    parser.add_argument("netlist")
    args = parser.parse_args()

    removed = set(args.remove.split())
    text = open(args.netlist).read()
    if not removed:
        sys.stdout.write(text)
        return

    # Find the top module
    start = re.search(r"^module\s+%s\b" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit("strip_ports: no module %s in %s" % (args.top, args.netlist))
    end = text.index("endmodule", start.start())
    body = text[start.start():end]

    # Drop the ports from the header
    header_end = body.index(";")
    header = body[:header_end]
    names = re.findall(r"[\\\w\[\]$]+", header[header.index("(") + 1:])
    kept = [name for name in names if name not in removed]
    missing = removed - set(names)
    if missing:
        sys.exit("strip_ports: %s has no port %s" % (args.top, " ".join(sorted(missing))))
    header = body[:body.index("(")] + "(" + ",\n    ".join(kept) + ")"

    # Declare them as wires
    rest = body[header_end:]
    for name in removed:
        rest, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(name),
                              r"\1wire\2%s;" % name, rest, flags=re.M)
        if count != 1:
            sys.exit("strip_ports: no single output declaration of %s" % name)

    sys.stdout.write(text[:start.start()] + header + rest + text[end:])


if __name__ == "__main__":
    main()
