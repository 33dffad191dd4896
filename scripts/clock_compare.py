#!/usr/bin/env python3
"""Compare the top's clock arrivals on two sets of extracted wires"""

import argparse
import csv
import re
import sys
from pathlib import Path

STAGE = re.compile(r"^\s*(?:[\d.]+\s+)?(?:[\d.]+\s+)?([\d.-]+)\s+([\d.-]+)\s+[\^v]\s+(\S+)(?:\s+\(\S+\))?\s*$")


class CompareError(Exception):
    pass


def arrivals(folder):
    path = Path(folder) / "arrivals.csv"
    if not path.is_file():
        raise CompareError(f"missing {path}")
    found = {}
    for row in csv.reader(open(path)):
        if len(row) != 3:
            raise CompareError(f"line of {path} not understood: {row}")
        found[row[0]] = (float(row[1]) + float(row[2])) / 2.0
    if len(found) < 2:
        raise CompareError(f"fewer than two flops in {path}")
    return found


def clock_path(folder, side):
    """Stages of the launching clock path, from the port to the flop's clock pin"""
    path = Path(folder) / f"{side}.rpt"
    if not path.is_file():
        raise CompareError(f"missing {path}")
    lines = open(path).read().splitlines()
    start = next((index for index, line in enumerate(lines) if "clock source latency" in line), None)
    if start is None:
        raise CompareError(f"no clock path in {path}")
    stages = []
    for line in lines[start + 1:]:
        match = STAGE.match(line)
        if not match:
            raise CompareError(f"line of {path} not understood: {line!r}")
        stages.append((match.group(3), float(match.group(1)), float(match.group(2))))
        if match.group(3).endswith("/CLK"):
            return stages
    raise CompareError(f"clock path in {path} does not reach a clock pin")


def spread(times):
    return max(times.values()) - min(times.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--first", required=True, help="folder of the first run")
    parser.add_argument("--second", required=True, help="folder of the second run")
    parser.add_argument("--names", nargs=2, default=["first", "second"])
    parser.add_argument("--min-step", type=float, default=0.5, help="smallest stage difference listed, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    first_name, second_name = args.names
    try:
        first, second = arrivals(args.first), arrivals(args.second)
        if first.keys() != second.keys():
            raise CompareError("the two runs time different flops")
        lines = [f"Top flops on the clock: {len(first)}",
                 f"Spread on {first_name} wires: {spread(first):.1f} ps "
                 f"({min(first.values()):.1f} to {max(first.values()):.1f})",
                 f"Spread on {second_name} wires: {spread(second):.1f} ps "
                 f"({min(second.values()):.1f} to {max(second.values()):.1f})"]
        shifts = sorted(second[name] - first[name] for name in first)
        lines.append(f"Arrival on {second_name} minus {first_name}: {shifts[0]:+.1f} to {shifts[-1]:+.1f} ps")
        for side in ("earliest", "latest"):
            pins = [open(Path(folder) / f"{side}.txt").read().strip() for folder in (args.first, args.second)]
            lines.append("")
            lines.append(f"{side.capitalize()} flop: {pins[0]}"
                         + ("" if pins[0] == pins[1] else f" ({second_name}: {pins[1]})"))
            if pins[0] != pins[1]:
                continue
            stages = list(zip(clock_path(args.first, side), clock_path(args.second, side)))
            lines.append(f"  {'stage':48s} {first_name:>8s} {second_name:>8s}  difference  total")
            for (pin, delay, time), (other_pin, other_delay, other_time) in stages:
                if pin != other_pin:
                    raise CompareError(f"the two runs take different clock paths at {pin} and {other_pin}")
                if abs(other_delay - delay) >= args.min_step:
                    lines.append(f"  {pin:48s} {delay:8.2f} {other_delay:8.2f}  {other_delay - delay:+10.2f}  {other_time - time:+6.2f}")
            lines.append(f"  at the clock pin: {stages[-1][0][2]:.2f} and {stages[-1][1][2]:.2f} ps")
    except (CompareError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
