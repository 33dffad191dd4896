#!/usr/bin/env python3
"""Pin order of the levels"""

import argparse
import csv
import difflib
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

SUPPLY_USES = ("POWER", "GROUND")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
EDGE_NAMES = {"W": "west", "S": "south", "E": "east", "N": "north"}
EDGE_ORDER = ("W", "S", "E", "N")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class PinError(Exception):
    pass


@dataclass
class Pin:
    name: str
    use: str = "SIGNAL"
    ports: list = field(default_factory=list)  # [{"shapes": [(layer, x1, y1, x2, y2)], "place": (status, x, y, orient)}]


@dataclass
class Placed:
    name: str
    edge: str
    layer: str
    along: int  # DEF units from the edge's start, west or south
    order: int = 0


def statements(handle):
    """Words of each DEF statement up to END PINS, with the header before it."""
    words = []
    for line in handle:
        line = line.split("#", 1)[0]
        if line.strip() == "END PINS":
            return

        # END lines carry no semicolon
        if line.lstrip().startswith("END ") and not words:
            yield line.split()
            continue
        for word in re.findall(r"\(|\)|;|[^\s();]+", line):
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    raise PinError("the DEF ends before END PINS")


def read_pins(path):
    """Units, die box and pins of a DEF, read no further than its PINS section."""
    units = die = None
    pins = []
    in_pins = False
    declared = None
    with open(path, errors="replace") as handle:
        for words in statements(handle):
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = int(words[-1])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words[1:] if word not in "()"]
                    if len(numbers) != 4:
                        raise PinError(f"{path}: DIEAREA is not a rectangle")
                    die = tuple(numbers)
                elif words[0] == "PINS":
                    in_pins = True
                    declared = int(words[1])
                    words = words[2:]
                    if not words:
                        continue
                else:
                    continue
            if in_pins and words[0] == "-":
                pins.append(parse_pin(words, path))
    if units is None or die is None:
        raise PinError(f"{path}: no UNITS or DIEAREA before PINS")
    if declared is None:
        raise PinError(f"{path}: no PINS section")
    if declared != len(pins):
        raise PinError(f"{path}: PINS says {declared}, the section holds {len(pins)}")
    return units, die, pins


def parse_pin(words, path):
    pin = Pin(words[1])
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        option = words[index + 1]
        if option == "USE":
            pin.use = words[index + 2]
        elif option == "PORT":
            port = {"shapes": [], "place": None}
            pin.ports.append(port)
        elif option in ("LAYER", "POLYGON", "VIA", *PLACEMENTS):
            if port is None:
                port = {"shapes": [], "place": None}
                pin.ports.append(port)
            numbers = []
            cursor = index + 3
            while cursor < len(words) and words[cursor] != "+":
                if re.fullmatch(r"-?\d+", words[cursor]):
                    numbers.append(int(words[cursor]))
                cursor += 1
            if option == "LAYER" and len(numbers) >= 4:
                port["shapes"].append((words[index + 2], *numbers[-4:]))
            elif option == "POLYGON" and len(numbers) >= 6:
                xs, ys = numbers[0::2], numbers[1::2]
                port["shapes"].append((words[index + 2], min(xs), min(ys), max(xs), max(ys)))
            elif option in PLACEMENTS and len(numbers) == 2:
                port["place"] = (option, numbers[0], numbers[1], words[cursor - 1])
            else:
                raise PinError(f"{path}: can't read '+ {option}' of pin {pin.name}")
        index += 1
    return pin


def turn(x, y, orient):
    """A point of a pin shape after the DEF orientation."""
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orient not in turns:
        raise PinError(f"unknown orientation {orient}")
    return turns[orient]


def place(pin, die):
    """Edge, layer and position of a signal pin, or a PinError."""
    if len(pin.ports) != 1:
        raise PinError(f"{pin.name} has {len(pin.ports)} ports, and the table holds one place a pin")
    port = pin.ports[0]
    if port["place"] is None or not port["shapes"]:
        raise PinError(f"{pin.name} is unplaced")
    _, origin_x, origin_y, orient = port["place"]

    # Turn and move each shape, then take the box around them
    boxes = []
    for _, x1, y1, x2, y2 in port["shapes"]:
        corners = [turn(x, y, orient) for x, y in ((x1, y1), (x2, y2))]
        xs = [origin_x + x for x, _ in corners]
        ys = [origin_y + y for _, y in corners]
        boxes.append((min(xs), min(ys), max(xs), max(ys)))
    x1, y1 = min(box[0] for box in boxes), min(box[1] for box in boxes)
    x2, y2 = max(box[2] for box in boxes), max(box[3] for box in boxes)
    layer = ", ".join(sorted({shape[0] for shape in port["shapes"]}))

    die_x1, die_y1, die_x2, die_y2 = die
    touching = [edge for edge, hit in (("W", x1 == die_x1), ("E", x2 == die_x2), ("S", y1 == die_y1), ("N", y2 == die_y2)) if hit]
    if x1 < die_x1 or y1 < die_y1 or x2 > die_x2 or y2 > die_y2:
        raise PinError(f"{pin.name} reaches outside the die")
    if not touching:
        raise PinError(f"{pin.name} is off every edge, its shapes span ({x1}, {y1}) to ({x2}, {y2}) in DEF units")
    if len(touching) > 1:
        raise PinError(f"{pin.name} sits on a corner, touching the {' and '.join(EDGE_NAMES[edge] for edge in touching)} edges")
    edge = touching[0]
    along = (x1 + x2) // 2 - die_x1 if edge in "NS" else (y1 + y2) // 2 - die_y1
    return Placed(pin.name, edge, layer, along)


def group(placed):
    """Runs of consecutive bits of one bus on one edge and layer at one pitch."""
    groups = []
    for pin in placed:
        bit = BUS_BIT.match(pin.name)
        current = groups[-1] if groups else None
        if bit and current and current["bus"] == bit[1] and current["pins"][-1].edge == pin.edge:
            last = current["pins"][-1]
            step = int(bit[2]) - current["bit"]
            pitch = pin.along - last.along
            adjacent = pin.layer == last.layer and pin.order == last.order + 1
            if adjacent and len(current["pins"]) == 1 and step in (1, -1) \
                    or adjacent and (step, pitch) == (current["step"], current["pitch"]):
                current.update(bit=int(bit[2]), step=step, pitch=pitch)
                current["pins"].append(pin)
                continue
        groups.append({"bus": bit[1] if bit else None, "bit": int(bit[2]) if bit else None,
                       "step": None, "pitch": None, "pins": [pin]})
    return [current["pins"] for current in groups]


def latest_signoff(runs_path, level):
    """The last run that records the level's whole sign-off passing."""
    found = None
    with open(runs_path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row.get("level") == level and row.get("result", "").startswith(f"pass: SIGNOFF PASS {level}"):
                found = row["run"].split("-", 1)[0]
    if found is None:
        raise PinError(f"{runs_path} records no passing sign-off of {level}")
    return found


def microns(value, units):
    return f"{value / units:.3f}"


def level_table(level, path, units, die, groups, counts):
    die_x1, die_y1, die_x2, die_y2 = die
    edge_at = {"W": ("x", die_x1), "E": ("x", die_x2), "S": ("y", die_y1), "N": ("y", die_y2)}

    lines = [f"{level.capitalize()}", "-" * len(level), ""]
    lines.append(f"The die is {microns(die_x2 - die_x1, units)} by {microns(die_y2 - die_y1, units)} um "
                 f"(``{path}``).")
    lines.append("")

    # Edge summary
    summary = [("Edge", "Pins", "Layers", "At", "Numbered")]
    for edge in EDGE_ORDER:
        if not counts.get(edge):
            continue
        axis, value = edge_at[edge]
        direction = "west to east" if edge in "NS" else "south to north"
        layers = ", ".join(sorted(counts[edge]["layers"]))
        summary.append((EDGE_NAMES[edge], str(counts[edge]["pins"]), layers, f"{axis} = {microns(value, units)} um", direction))
    lines += simple_table(summary)
    lines.append("")

    # Pins, edge by edge
    rows = [("Edge", "Order", "Pin", "Pins", "Layer", "Position (um)", "Pitch (um)")]
    for edge in EDGE_ORDER:
        axis, value = edge_at[edge]
        start = die_x1 if edge in "NS" else die_y1
        along_axis = "x" if edge in "NS" else "y"
        for members in (members for members in groups if members[0].edge == edge):
            first, last = members[0], members[-1]
            if len(members) == 1:
                name, order, count, pitch = first.name, str(first.order), "1", ""
                position = f"{along_axis} {microns(start + first.along, units)}"
            else:
                base, low = BUS_BIT.match(first.name).groups()
                high = BUS_BIT.match(last.name)[2]
                name = f"{base}[{low}:{high}]"
                order = f"{first.order} to {last.order}"
                count = str(len(members))
                pitch = microns(members[1].along - first.along, units)
                position = f"{along_axis} {microns(start + first.along, units)} to {microns(start + last.along, units)}"
            rows.append((EDGE_NAMES[edge], order, f"``{name}``", count, first.layer, f"{position}, {axis} {microns(value, units)}", pitch))
    lines += simple_table(rows)
    lines.append("")
    return lines


def simple_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        text.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text


PROSE = [
    "Pin order",
    "=========",
    "",
    "Every signal pin of each level is listed along its die edge, numbered from the",
    "west end of the north and south edges and from the south end of the west and",
    "east edges. A row with a range holds consecutive bits of one bus at one pitch,",
    "with its first bit first, so ``[0:47]`` runs from bit 0 up. Positions are the",
    "centres of the pin shapes along the edge, and the coordinate of the edge itself,",
    "from the lower left corner of the die.",
    "",
]
GENERATED = ".. Generated by scripts/pin_order.py (make {target}) from the final layouts signed off in"
SOURCES = re.compile(r"^   (run \d+ \(\w+\)(?: and run \d+ \(\w+\))*)\. Do not edit\.$")
SOURCE = re.compile(r"run (\d+) \((\w+)\)")
DIE_LINE = re.compile(r"^(The die is \S+ by \S+ um) \(``[^`]+``\)\.$")
PIN_CELL = re.compile(r"``([^`]+)``")


def level_lines(level, path):
    """Table lines of one level's layout. Every pin without a place is printed before the PinError."""
    units, die, pins = read_pins(path)

    # Place every signal pin on its edge
    supplies = [pin.name for pin in pins if pin.use in SUPPLY_USES]
    placed = []
    errors = []
    for pin in pins:
        if pin.use in SUPPLY_USES:
            continue
        try:
            placed.append(place(pin, die))
        except PinError as error:
            print(f"pin order: FAIL, {level}: {error}")
            errors.append(pin.name)
    if errors:
        raise PinError(f"{level}: {len(errors)} pin(s) without a place on one edge")

    # Number the pins along each edge
    counts = {}
    for edge in EDGE_ORDER:
        on_edge = sorted((pin for pin in placed if pin.edge == edge), key=lambda pin: (pin.along, pin.layer, pin.name))
        for order, pin in enumerate(on_edge, 1):
            pin.order = order
        if on_edge:
            counts[edge] = {"pins": len(on_edge), "layers": {pin.layer for pin in on_edge}}
    placed.sort(key=lambda pin: (EDGE_ORDER.index(pin.edge), pin.order))
    groups = group(placed)

    # Account for every pin
    listed = sum(len(members) for members in groups)
    if listed != len(placed) or len({pin.name for members in groups for pin in members}) != len(placed):
        raise PinError(f"{level}: the table lists {listed} of {len(placed)} signal pins")
    print(f"pin order: {level}: {len(placed)} signal pins in {len(groups)} rows, "
          + ", ".join(f"{EDGE_NAMES[edge]} {counts[edge]['pins']}" for edge in counts)
          + f"; supply pins left out: {', '.join(supplies) or 'none'}")
    lines = level_table(level, path, units, die, groups, counts)
    if supplies:
        lines += [f"The supply pins ({', '.join(supplies)}) are left out.", ""]
    return lines


def split_document(text, target):
    """Prose and level sections of a pin order document, whose header must name the same levels."""
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) < 3 or lines[0] != GENERATED.format(target=target) or lines[2] != "":
        raise PinError("its header is not the one that make pin-order writes")
    sources = SOURCES.match(lines[1])
    if not sources:
        raise PinError(f"can't read the runs in its header: '{lines[1]}'")
    runs = SOURCE.findall(sources[1])

    # A level starts at its name over a rule of dashes
    body = lines[3:]
    starts = [index for index in range(len(body) - 1)
              if body[index] and body[index + 1] == "-" * len(body[index])]
    if not starts:
        raise PinError("it holds no level")
    sections = {}
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(body)
        sections[body[start].lower()] = body[start:end]
    order = [body[start].lower() for start in starts]
    if len(sections) != len(order):
        raise PinError(f"it holds a level twice: {', '.join(order)}")
    if [level for _, level in runs] != order:
        raise PinError(f"its header names {', '.join(level for _, level in runs)}, its sections {', '.join(order)}")
    return body[:starts[0]], sections


def without_layout(lines, level):
    """Section lines with the layout's path taken out of the die line."""
    found = [index for index, line in enumerate(lines) if DIE_LINE.match(line)]
    if len(found) != 1:
        raise PinError(f"{level} has {len(found)} die lines where one is expected")
    lines = list(lines)
    lines[found[0]] = DIE_LINE.match(lines[found[0]])[1] + "."
    return lines


def compare(levels, document, target, part, diff_path):
    """Fresh tables of the layouts against a document, provenance apart."""
    print(f"pin order: comparing {', '.join(level for level, _ in levels)} with {document}")
    if diff_path:
        Path(diff_path).unlink(missing_ok=True)
    try:
        prose, sections = split_document(Path(document).read_text(), target)
    except (OSError, UnicodeDecodeError, PinError) as error:
        print(f"pin order: FAIL, can't read {document}: {error}")
        return 1
    failures = []
    diffs = []
    if prose != PROSE:
        failures.append(f"the text above the levels in {document} is not the generated one")
        diffs += difflib.unified_diff(prose, PROSE, document, "generated", lineterm="")

    # Each given level against its section
    for level, path in levels:
        if level not in sections:
            failures.append(f"{document} has no section {level}")
            continue
        try:
            fresh = without_layout(level_lines(level, path), level)
            kept = without_layout(sections[level], level)
        except (OSError, ValueError, PinError) as error:
            failures.append(str(error))
            continue
        if kept[-1:] != [""]:
            kept.append("")
        if fresh == kept:
            print(f"pin order: {level} matches {document}")
            continue
        changed = list(difflib.unified_diff(kept, fresh, f"{document} ({level})", path, lineterm=""))
        diffs += changed
        names = []
        for line in changed[2:]:
            if line[:1] in "+-":
                cell = PIN_CELL.search(line)
                name = f"``{cell[1]}``" if cell else f"'{line[1:].strip()}'"
                if name not in names:
                    names.append(name)
        failures.append(f"{level} differs from {document} at {', '.join(names)}")

    # Levels of the document that no layout was given for
    for level in sections:
        if level not in dict(levels):
            if part:
                print(f"pin order: {level} left out, no layout given")
            else:
                failures.append(f"{document} holds {level}, for which no layout was given")

    if diffs:
        if diff_path:
            Path(diff_path).parent.mkdir(parents=True, exist_ok=True)
            Path(diff_path).write_text("\n".join(diffs) + "\n")
            print(f"pin order: differences in {diff_path}")
        print("\n".join(diffs[:40]))
    if failures:
        for failure in failures:
            print(f"pin order: FAIL, {failure}")
        return 1
    print(f"pin order: PASS, {', '.join(level for level, _ in levels)} as in {document}, run numbers and layout paths apart")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF",
                        help="a level and its DEF, in the order of the document")
    parser.add_argument("--runs", help="run table, whose last passing sign-off of a level names its layout")
    parser.add_argument("--target", default="pin-order", help="make target that writes the document")
    parser.add_argument("--output", help="document to write")
    parser.add_argument("--compare", metavar="DOCUMENT", help="document to compare the layouts with, run numbers and layout paths apart")
    parser.add_argument("--part", action="store_true", help="with --compare, let the document hold levels that are not given")
    parser.add_argument("--diff", help="with --compare, file for the differences")
    args = parser.parse_args()
    if bool(args.compare) == bool(args.output) or args.output and not args.runs:
        parser.error("give either --compare, or --output with --runs")

    levels = []
    for spec in args.level:
        level, _, path = spec.partition("=")
        if not level or not path:
            print(f"pin order: FAIL, --level {spec} is not NAME=DEF")
            return 1
        levels.append((level, path))
    if args.compare:
        return compare(levels, args.compare, args.target, args.part, args.diff)

    sections = []
    sources = []
    for level, path in levels:
        print(f"pin order: reading {level} from {path}")
        try:
            run = latest_signoff(args.runs, level)
            sections += level_lines(level, path)
        except (OSError, ValueError, PinError) as error:
            print(f"pin order: FAIL, {error}")
            return 1
        sources.append(f"run {run} ({level})")

    header = [GENERATED.format(target=args.target), f"   {' and '.join(sources)}. Do not edit.", ""]
    Path(args.output).write_text("\n".join(header + PROSE + sections).rstrip("\n") + "\n")
    print(f"pin order: table in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
