#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

from layout_files import ROTATED, ReadError, edge_of, netlist_cells, pin_side, placed_box, read_def, read_lef, read_sites, turned_side

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB\d)")
LOCKUP = re.compile(r"^(DLL|DHL)x")


class Findings:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, good, detail):
        print(f"floorplan: {'pass' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(paths):
    """Variables from make includes (NAME = value, export NAME ?= value) and Tcl (set NAME value, set ::env(NAME) value)."""
    values = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            line = re.sub(r"#.*", "", line).strip()
            make = re.match(r"(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(?:\?=|:=|\+=|=)\s*(.*)$", line)
            tcl = re.match(r"set\s+(?:::env\()?([A-Za-z][\w]*)\)?\s+(.*)$", line)
            found = make or tcl
            if found:
                values[found[1]] = found[2].strip().strip('"{}')
    return values


def check_settings(findings, targets, settings):
    names = targets.get("settings", {})
    for key, variable in names.items():
        if variable not in settings:
            findings.item(f"settings/{key}", False, f"{variable} is set in no settings file given")
            continue
        value = settings[variable]
        if key == "utilization_pct":
            share = float(value) * (100.0 if float(value) <= 1.0 else 1.0)
            good = abs(share - targets["utilization_pct"]) < 1e-6
            findings.item("settings/utilization", good, f"{variable} = {value}, target {targets['utilization_pct']:g}%")
        elif key == "routing_layers":
            wanted = f"{targets['min_routing_layer']}-{targets['max_routing_layer']}"
            findings.item("settings/routing_layers", value == wanted, f"{variable} = {value}, target {wanted}")
        elif key == "keepout_um":
            numbers = [float(word) for word in value.split()]
            good = bool(numbers) and min(numbers) > 0
            targets["keepout_um"] = min(numbers) if numbers else 0.0
            findings.item("settings/keepout", good, f"{variable} = {value} um around each macro")
        else:
            findings.item(f"settings/{key}", False, "no rule for this key")


def macro_boxes(design, lef):
    return [placed_box(component, lef[component.master]) for component in design.components.values()
            if lef[component.master].kind.startswith("BLOCK")]


def check_utilization(findings, targets, design, lef, netlist=None):
    """The share of the core that the synthesized netlist fills, which sized the floorplan; the placed share is printed."""
    if "utilization_pct" not in targets:
        return
    core = design.core(macro_boxes(design, lef))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = macros = 0.0
    for component in design.components.values():
        master = lef[component.master]
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macros += area
        elif not re.match(r"(FILLER|DECAP)", component.master):
            placed += area
    print(f"floorplan: placed cells and taps fill {100.0 * (placed + macros) / core_area:.1f}% of the core")
    if netlist is None:
        findings.item("utilization", False, "the synthesized netlist, which sized the floorplan, was not given")
        return
    cells = 0.0
    for module in netlist_cells(netlist).values():
        for cell in module.values():
            if cell in lef and not lef[cell].kind.startswith("BLOCK"):
                cells += lef[cell].width * lef[cell].height
            elif cell not in lef and not cell.startswith("tdma_"):
                raise ReadError(f"{cell} of {netlist} is in no LEF given")
    share = 100.0 * (cells + macros) / core_area
    tolerance = targets.get("utilization_tolerance_pct", 1.0)
    good = abs(share - targets["utilization_pct"]) <= tolerance
    findings.item("utilization", good, f"{share:.1f}% of a {core_area:.0f} um2 core at the start ({cells:.0f} um2 synthesized cells, "
                  f"{macros:.0f} um2 macros), target {targets['utilization_pct']:g} +- {tolerance:g}")


def check_pins(findings, targets, design, lef):
    rules = targets.get("pins", [])
    if not rules:
        return
    unmatched, wrong = [], []
    counts = {}
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.x is None:
            wrong.append(f"{pin.name} unplaced")
            continue
        rule = next((rule for rule in rules if fnmatch.fnmatchcase(pin.name, rule["pattern"])), None)
        if rule is None:
            unmatched.append(pin.name)
            continue
        counts[rule["pattern"]] = counts.get(rule["pattern"], 0) + 1
        side = edge_of(pin.x, pin.y, design.die)
        if side != rule["side"]:
            wrong.append(f"{pin.name} on {side}, wanted {rule['side']}")
        if "above" in rule:
            number = re.search(rule["number"], pin.name)
            owner = design.components.get(rule["above"].format(number[1])) if number else None
            if owner is None:
                wrong.append(f"{pin.name} has no {rule['above']} to stand over")
            else:
                x1, _, x2, _ = placed_box(owner, lef[owner.master])
                if not x1 <= pin.x <= x2:
                    wrong.append(f"{pin.name} at x {pin.x:.1f} is outside {owner.name} ({x1:.1f} to {x2:.1f})")
        for layer in pin.layers:
            if LAYERS.index(layer) > LAYERS.index(targets["max_routing_layer"]):
                wrong.append(f"{pin.name} on {layer}, above {targets['max_routing_layer']}")
    findings.item("pins/rules", not unmatched, f"{len(unmatched)} pins match no rule" + (f": {', '.join(sorted(unmatched)[:6])}" if unmatched else ""))
    missing = [rule["pattern"] for rule in rules if not counts.get(rule["pattern"])]
    findings.item("pins/patterns", not missing, "every rule matches a pin" if not missing else f"rules that match no pin: {', '.join(missing)}")
    findings.item("pins/sides", not wrong, f"{sum(counts.values())} pins on their edges" if not wrong else f"{len(wrong)} wrong: {'; '.join(wrong[:6])}")
    for group in targets.get("pin_groups", []):
        xs = [pin.x for pin in design.pins.values() if fnmatch.fnmatchcase(pin.name, group["pattern"]) and pin.x is not None]
        owners = [design.components.get(name) for name in group["between"]]
        if not xs or None in owners:
            findings.item(f"pins/group/{group['pattern']}", False, "no pins, or the instances it is centred on are missing")
            continue
        left = min(placed_box(owner, lef[owner.master])[0] for owner in owners)
        right = max(placed_box(owner, lef[owner.master])[2] for owner in owners)
        centre = (min(xs) + max(xs)) / 2
        middle = (left + right) / 2
        good = left <= min(xs) and max(xs) <= right and abs(centre - middle) <= group["centre_within_um"]
        findings.item(f"pins/group/{group['pattern']}", good, f"{len(xs)} pins over x {min(xs):.1f} to {max(xs):.1f}, centre {centre:.1f}, "
                      f"middle of {'/'.join(group['between'])} {middle:.1f}")


def check_macros(findings, targets, design, lef):
    rules = targets.get("macros")
    if not rules:
        return
    core = design.core(macro_boxes(design, lef))
    slack = rules.get("flush_um", 0.5)
    placed = [component for component in design.components.values() if lef[component.master].kind.startswith("BLOCK")]
    if len(placed) != rules["count"]:
        findings.item("macros/count", False, f"{len(placed)} macros, {rules['count']} expected")
    else:
        findings.item("macros/count", True, f"{len(placed)} macros")
    for component in placed:
        macro = lef[component.master]
        name = f"macros/{component.name}"
        if component.status not in ("FIXED", "PLACED"):
            findings.item(name, False, f"{component.status}")
            continue
        if component.orient in ROTATED:
            findings.item(name, False, f"orientation {component.orient} turns its M4 pins against the layer's direction")
            continue
        x1, y1, x2, y2 = placed_box(component, macro)
        problems = []
        if x1 < core[0] - 1e-6 or y1 < core[1] - 1e-6 or x2 > core[2] + 1e-6 or y2 > core[3] + 1e-6:
            problems.append("outside the core")
        if rules.get("pins_face") == "middle":
            side = turned_side(pin_side(macro), component.orient)
            west, east = x1 - core[0], core[2] - x2
            wanted = "E" if west <= east else "W"
            if side != wanted:
                problems.append(f"pins face {side}, toward the core's edge")
            if min(west, east) > slack:
                problems.append(f"{min(west, east):.2f} um from the nearer core edge")
        column = [other for other in placed if abs(other.x - component.x) < slack]
        if rules.get("columns_flush") and len(column) > 1:
            bottom = min(placed_box(other, lef[other.master])[1] for other in column)
            top = max(placed_box(other, lef[other.master])[3] for other in column)
            if bottom - core[1] > slack or core[3] - top > slack:
                problems.append(f"its column spans y {bottom:.2f} to {top:.2f}, not the core's {core[1]:.2f} to {core[3]:.2f}")
        findings.item(name, not problems, f"{component.master} {component.orient} at ({x1:.2f}, {y1:.2f})" + (": " + "; ".join(problems) if problems else ""))


def check_channels(findings, targets, design, lef):
    rules = targets.get("channels")
    if not rules:
        return
    core = design.core(macro_boxes(design, lef))
    blocks = sorted((component for component in design.components.values()
                     if fnmatch.fnmatchcase(component.name, rules["instances"]) and lef[component.master].kind.startswith("BLOCK")),
                    key=lambda component: component.x)
    if len(blocks) != rules["count"]:
        findings.item("channels/count", False, f"{len(blocks)} instances match {rules['instances']}, {rules['count']} expected")
        return
    boxes = [placed_box(block, lef[block.master]) for block in blocks]
    gaps = [("west", boxes[0][0] - core[0]), ("east", core[2] - boxes[-1][2])]
    gaps += [(f"{blocks[index].name} to {blocks[index + 1].name}", boxes[index + 1][0] - boxes[index][2]) for index in range(len(blocks) - 1)]
    gaps += [("south", min(box[1] for box in boxes) - core[1]), ("north", core[3] - max(box[3] for box in boxes))]
    wide = [f"{where} {gap:.2f} um" for where, gap in gaps if gap > rules["most_um"] + 1e-6 or gap < 0]
    findings.item("channels/width", not wide, f"{len(gaps)} channels, widest {max(gap for _, gap in gaps):.2f} um against {rules['most_um']:g}"
                  + (f": {', '.join(wide)}" if wide else ""))
    rows = {round(block.y, 3) for block in blocks}
    findings.item("channels/row", len(rows) == 1, f"instances at {len(rows)} heights")
    if "pitch_um" in rules:
        steps = [boxes[index + 1][0] - boxes[index][0] for index in range(len(blocks) - 1)]
        off = [f"{blocks[index].name} to {blocks[index + 1].name} {step:.3f} um" for index, step in enumerate(steps)
               if abs(step - rules["pitch_um"]) > 0.0005]
        findings.item("channels/pitch", not off, f"{len(steps)} steps against {rules['pitch_um']:g} um"
                      + (f": {', '.join(off)}" if off else ""))


def check_keepouts(findings, targets, design, lef):
    if "keepout_um" not in targets:
        return
    distance = targets["keepout_um"]
    macros = [placed_box(component, lef[component.master]) for component in design.components.values() if lef[component.master].kind.startswith("BLOCK")]
    inside = []
    for component in design.components.values():
        master = lef[component.master]
        if master.kind.startswith("BLOCK") or component.status == "UNPLACED" or re.match(targets.get("keepout_allows", "$^"), component.master):
            continue
        x1, y1, x2, y2 = placed_box(component, master)
        for box in macros:
            if x1 < box[2] + distance and x2 > box[0] - distance and y1 < box[3] + distance and y2 > box[1] - distance:
                inside.append(component.name)
                break
    findings.item("keepouts", not inside, f"no cell within {distance:g} um of a macro" if not inside
                  else f"{len(inside)} cells within {distance:g} um of a macro: {', '.join(inside[:5])}")


def check_scan(findings, targets, design):
    rules = targets.get("scan")
    if not rules:
        return
    masters = {component.name: component.master for component in design.components.values()}
    plain = [name for name, master in masters.items() if PLAIN_FLOP.match(master)]
    plain += [name for name, master in masters.items()
              if LOCKUP.match(master) and not fnmatch.fnmatchcase(name, rules.get("lockups", "-"))]
    flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    spares = {name for name in flops if fnmatch.fnmatchcase(name, rules.get("spares", "-"))}
    flops -= spares
    findings.item("scan/flops", not plain and bool(flops), f"{len(flops)} scan flops, {len(plain)} plain, {len(spares)} spare"
                  + (f": {', '.join(plain[:5])}" if plain else ""))

    # Index every connection by net, and each instance pin to its net
    net_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def onward(net, seen):
        """Scan inputs, block pins and output ports that a net reaches through buffers and inverters."""
        found = []
        for instance, pin in design.nets.get(net, []):
            if instance == "PIN":
                if design.pins.get(pin) and design.pins[pin].direction == "OUTPUT":
                    found.append(("PIN", pin))
                continue
            master = masters.get(instance, "")
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((instance, pin))
            elif rules.get("blocks") and fnmatch.fnmatchcase(instance, rules["blocks"]) and re.match(r"scan_in", pin):
                found.append((instance, pin))
            elif PASS_THROUGH.match(master) and pin == "A" and instance not in seen:
                seen.add(instance)
                output = net_of.get((instance, "Y"))
                if output:
                    found += onward(output, seen)
            elif LOCKUP.match(master) and pin == "D" and instance not in seen:
                seen.add(instance)
                output = net_of.get((instance, "Q"))
                if output:
                    found += onward(output, seen)
        return found

    chains = 0
    lengths = []
    stitched = set()
    broken = []
    for index in range(rules["chains"]):
        start = design.pins.get(f"scan_in[{index}]") or (design.pins.get("scan_in") if rules["chains"] == 1 else None)
        if start is None:
            broken.append(f"no pin scan_in[{index}]")
            continue
        length, net, seen = 0, net_of.get(("PIN", start.name), start.net), set()
        end = None
        through_block = False
        while True:
            steps = onward(net, seen)
            flops_next = [step for step in steps if step[0] != "PIN" and step[1] == "SI"]
            blocks_next = [step for step in steps if step[0] != "PIN" and step[1] != "SI"]
            ports_next = [step for step in steps if step[0] == "PIN"]
            if len(flops_next) + len(blocks_next) > 1:
                broken.append(f"chain {index} forks after {length} flops")
                break
            if flops_next:
                instance = flops_next[0][0]
                if instance in stitched:
                    broken.append(f"chain {index} meets {instance} a second time")
                    break
                stitched.add(instance)
                length += 1
                net = net_of.get((instance, "QN")) or net_of.get((instance, "Q"))
                if net is None:
                    broken.append(f"{instance} drives nothing")
                    break
            elif blocks_next:
                instance, pin = blocks_next[0]
                through_block = True
                out_pin = pin.replace("scan_in", "scan_out")
                net = net_of.get((instance, out_pin))
                length += rules.get("block_flops", 0)
                if net is None:
                    broken.append(f"{instance}/{out_pin} drives nothing")
                    break
            elif ports_next:
                outs = [pin for _, pin in ports_next if pin.startswith("scan_out")]
                end = outs[0] if outs else ports_next[0][1]
                break
            else:
                broken.append(f"chain {index} stops after {length} flops")
                break
        if end is not None:
            if end not in (f"scan_out[{index}]", "scan_out"):
                broken.append(f"chain {index} ends at {end}")
            else:
                chains += 1
                if not through_block:
                    lengths.append(length)
    findings.item("scan/chains", not broken and chains == rules["chains"], f"{chains} of {rules['chains']} chains traced, "
                  f"{chains - len(lengths)} through blocks, own lengths {lengths}"
                  + (f": {'; '.join(broken[:4])}" if broken else ""))
    loose = sorted(flops - stitched)
    findings.item("scan/coverage", not loose, f"{len(stitched)} of {len(flops)} scan flops on a chain" + (f", not {', '.join(loose[:4])}" if loose else ""))
    if lengths and rules.get("balance_flops") is not None:
        spread = max(lengths) - min(lengths)
        findings.item("scan/balance", spread <= rules["balance_flops"], f"chain lengths differ by {spread}, at most {rules['balance_flops']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="section of the targets file")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--settings", nargs="*", default=[], help="make includes or Tcl files of the flow's settings")
    parser.add_argument("--netlist", help="the synthesized netlist that sized the floorplan")
    parser.add_argument("--targets", default=str(Path(__file__).with_name("floorplan_targets.toml")))
    parser.add_argument("--skip", nargs="*", default=[], help="groups left out, such as scan before the chains are stitched")
    args = parser.parse_args()

    findings = Findings()
    try:
        with open(args.targets, "rb") as handle:
            every = tomllib.load(handle)
        if args.level not in every:
            raise ReadError(f"{args.targets} has no [{args.level}]")
        targets = every[args.level]
        print(f"floorplan: reading {len(args.lef)} LEF files")
        lef = read_lef(args.lef)
        sites = read_sites(args.lef)
        print(f"floorplan: reading {args.def_file}")
        design = read_def(args.def_file, sites)
        if design.name != targets["top"]:
            raise ReadError(f"the DEF holds {design.name}, not {targets['top']}")
        missing = sorted({component.master for component in design.components.values()} - lef.keys())
        if missing:
            raise ReadError(f"masters in no LEF given: {', '.join(missing[:5])}")
        print(f"floorplan: {design.name}, {len(design.components)} instances, {len(design.pins)} pins, {len(design.nets)} nets")
        groups = [("settings", lambda: check_settings(findings, targets, read_settings(args.settings))),
                  ("utilization", lambda: check_utilization(findings, targets, design, lef, args.netlist)),
                  ("pins", lambda: check_pins(findings, targets, design, lef)),
                  ("macros", lambda: check_macros(findings, targets, design, lef)),
                  ("channels", lambda: check_channels(findings, targets, design, lef)),
                  ("keepouts", lambda: check_keepouts(findings, targets, design, lef)),
                  ("scan", lambda: check_scan(findings, targets, design))]
        for name, run in groups:
            if name in args.skip:
                print(f"floorplan: {name} left out on request")
                continue
            run()
    except (ReadError, KeyError, ValueError, OSError) as error:
        print(f"floorplan: FAIL, can't check: {error!r}")
        return 1
    if not findings.passed and not findings.failed:
        print("floorplan: FAIL, nothing was checked")
        return 1
    print(f"floorplan: {findings.passed} passed, {findings.failed} failed")
    return 1 if findings.failed else 0


if __name__ == "__main__":
    sys.exit(main())
