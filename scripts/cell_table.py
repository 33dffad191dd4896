#!/usr/bin/env python3
# Placed cells by purpose

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

CLASSES = ["logic", "scan", "port buffers", "repair", "clock tree", "hold", "spares",
           "taps", "decap", "filler", "macros", "other"]
PHYSICAL = {"taps", "decap", "filler", "macros"}

# Master rules come first, because filler placement names its cells by
# position and the tree builder reuses synthesized net names.
MASTER_RULES = [
    ("taps", r"TAPCELL_"),
    ("decap", r"DECAP"),
    ("filler", r"FILLER"),
    ("macros", r"(fakeram|tdma_channel$)"),
]
NAME_RULES = [
    ("spares", r"spare_g\d+_[a-z0-9]+_\d+$"),
    ("hold", r"hold\d+$"),
    ("clock tree", r"(clkbuf_|clkload\d+$|clone_clk|shift_delay_\d+$|scan_clk_trunk_\d+$|scan_clk_(ring_)?repeat_\d+$|clone_\d+_.*icg$|clkgate_enable|clock_delay_\d+_\d+$)"),
    ("port buffers", r"(input|output)\d+$"),
    ("scan", r"scan_(lockup|out_buffer|in_buffer)_\d+$"),
    ("repair", r"(rebuffer|split|wire|max_cap|max_length|load_slew|remap|gate_clone|clone)\d+$"),
]

# Classes that must match at least one cell from the named stage on
EXPECTED_FROM = {
    "logic": "synth",
    "macros": "synth",
    "taps": "floorplan",
    "port buffers": "place",
    "repair": "place",
    "clock tree": "cts",
    "hold": "cts",
    "decap": "route",
    "filler": "route",
}
STAGE_ORDER = ["synth", "floorplan", "place", "cts", "shift", "grt", "route", "eco", "final"]

# Names that may stay unclassified, with the most of each
OTHER_ALLOWED = {}


def unescape(name):
    return name.lstrip("\\").replace("\\", "")


def read_netlist(path):
    cells = {}
    pattern = re.compile(r"^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                cells[unescape(match.group(2))] = match.group(1)
    if not cells:
        sys.exit(f"error: no cell instances in {path}")
    return cells


def read_def(path, want_nets):
    components = {}
    nets = []
    section = None
    record = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif want_nets and line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            stripped = line.strip()
            if section == "components":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    components[unescape(fields[1])] = fields[2]
                continue

            # Keep the pins of each net and skip its wiring
            if stripped.startswith("- "):
                record = []
                nets.append(record)
                stripped = stripped[2:].lstrip().partition(" ")[2]
            elif stripped.startswith("+") or record is None:
                record = None
                continue
            head = stripped.split("+", 1)[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                record.append((unescape(inst), pin))
            if "+" in stripped or stripped.endswith(";"):
                record = None
    if not components:
        sys.exit(f"error: no COMPONENTS in {path}")
    if want_nets and not nets:
        sys.exit(f"error: no NETS in {path}")
    return components, nets


def classify(name, master, synthesized):
    for label, pattern in MASTER_RULES:
        if re.match(pattern, master):
            return label
    for label, pattern in NAME_RULES:
        if re.match(pattern, name):
            return label
    if name in synthesized or master.startswith("TIE"):
        return "logic"
    return "other"


def shift_path_holds(components, nets, classes):
    driver = {}
    loads = defaultdict(list)
    for index, pins in enumerate(nets):
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if classes.get(inst) == "hold" and pin == "Y":
                driver[index] = inst
            loads[inst].append((index, pin))

    # Walk back from every scan input through hold buffers only
    found = set()
    todo = [index for inst, master in components.items() if master.startswith("SDFH")
            for index, pin in loads[inst] if pin == "SI"]
    while todo:
        hold = driver.get(todo.pop())
        if hold is None or hold in found:
            continue
        found.add(hold)
        todo.extend(index for index, pin in loads[hold] if pin == "A")
    return len(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF")
    parser.add_argument("--out")
    args = parser.parse_args()

    # Check every input before the long reads
    paths = [args.netlist] + [item.partition("=")[2] for item in args.stage]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing or not args.stage:
        sys.exit(f"error: missing input {' '.join(missing) or 'stage'}")

    print(f"reading {args.netlist}", file=sys.stderr)
    synthesized = read_netlist(args.netlist)
    columns = {"synth": Counter()}
    for name, master in synthesized.items():
        columns["synth"][classify(name, master, synthesized)] += 1
    shift_counts = {}
    failures = []

    for item in args.stage:
        stage, path = item.split("=", 1)
        print(f"reading {stage}: {path}", file=sys.stderr)
        components, nets = read_def(path, want_nets=True)
        classes = {name: classify(name, master, synthesized) for name, master in components.items()}
        columns[stage] = Counter(classes.values())
        shift_counts[stage] = shift_path_holds(components, nets, classes)

        # Report unclassified cells by name prefix
        others = Counter(re.sub(r"\d+$", "", name) for name, label in classes.items() if label == "other")
        for prefix, count in others.most_common():
            print(f"{stage}: unclassified {prefix}* {count}", file=sys.stderr)
            if count > OTHER_ALLOWED.get(prefix, 0):
                failures.append(f"{stage}: {count} unclassified cells named {prefix}*")

    # Check that each class appears where the flow must have made it
    for stage in columns:
        rank = STAGE_ORDER.index(stage) if stage in STAGE_ORDER else len(STAGE_ORDER)
        for label, first in EXPECTED_FROM.items():
            if rank >= STAGE_ORDER.index(first) and columns[stage][label] == 0:
                failures.append(f"{stage}: no {label} cells")

    stages = list(columns)
    rows = [(label, [columns[stage][label] for stage in stages]) for label in CLASSES]
    rows.append(("total", [sum(columns[stage].values()) for stage in stages]))
    rows.append(("standard cells", [sum(count for label, count in columns[stage].items()
                                        if label not in PHYSICAL) for stage in stages]))
    rows.append(("hold buffers on shift paths", ["-"] + [shift_counts[stage] for stage in stages[1:]]))

    header = ["class"] + stages
    cells = [header] + [[label] + [f"{value:,}" if isinstance(value, int) else value for value in values]
                        for label, values in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Placed cells of {args.level} by purpose", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    for row in cells[1:]:
        lines.append("  ".join([row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]))
    lines.append(rule)
    text = ".. generated by scripts/cell_table.py\n\n" + "\n".join(line.rstrip() for line in lines) + "\n"

    print(text)
    if failures:
        for failure in failures:
            print(f"error: {failure}", file=sys.stderr)
        sys.exit(1)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
