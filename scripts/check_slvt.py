#!/usr/bin/env python3
"""SLVT share of a level"""

import argparse
import re
import sys

from layout_files import ReadError, netlist_cells

# Physical cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True, help="module of the level, whose own cells are counted")
    parser.add_argument("--most", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--macros", default="", help="comma-separated cells that are macros or hardened blocks")
    args = parser.parse_args()
    macros = {name for name in args.macros.split(",") if name}

    print(f"slvt: reading {args.netlist}")
    try:
        modules = netlist_cells(args.netlist)
    except ReadError as error:
        print(f"slvt: FAIL, {error}")
        return 1
    if args.top not in modules:
        print(f"slvt: FAIL, the netlist has no module {args.top}")
        return 1

    # Flatten the level's own hierarchy, stopping at macros and hardened blocks
    counts = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
    unknown = set()
    pending = [args.top]
    while pending:
        module = pending.pop()
        for instance, cell in modules[module].items():
            if cell in modules:
                pending.append(cell)
            elif cell in macros or PHYSICAL.match(cell):
                continue
            elif match := FLAVOUR.search(cell):
                counts[match[1]] += 1
            else:
                unknown.add(cell)
    if unknown:
        print(f"slvt: FAIL, cells of no known flavour: {', '.join(sorted(unknown)[:8])}")
        return 1
    total = sum(counts.values())
    if not total:
        print(f"slvt: FAIL, {args.top} holds no standard cell")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"slvt: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    verdict = "PASS" if share <= args.most else "FAIL"
    print(f"slvt: {verdict}, SLVT share {share:.1f}% against at most {args.most:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
