#!/usr/bin/env python3
"""Spare-cell groups of a finished level"""

import argparse
import fnmatch
import gzip
import math
import re
import sys
import tomllib
from pathlib import Path

from layout_files import ReadError, placed_box, read_def, read_lef, read_sites

SKIPPED = ("FILLER*", "DECAP*", "TAPCELL*")
GROUP = re.compile(r"spare_g\d{2,}_")
TIE_NET = re.compile(r"spare_g\d{2,}_(lo|hi)$")


class Findings:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print(f"CHECK {'PASS' if good else 'FAIL'} {name} {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def signal_pins(macro, direction):
    return [pin.name for pin in macro.pins.values() if pin.direction == direction and pin.use not in ("POWER", "GROUND")]


def listed(items, most=4):
    return "; ".join(items[:most]) + (f"; and {len(items) - most} more" if len(items) > most else "")


def find_groups(design, kinds):
    """Spare instances by group prefix, each as {instance: (kind, index)}, and the names that break the pattern."""
    pattern = re.compile(rf"(spare_g\d{{2,}}_)({'|'.join(map(re.escape, kinds))})_(0|[1-9]\d*)$")
    groups = {}
    spares = []
    wrong = []
    for name in design.components:
        if not name.startswith("spare_"):
            continue
        spares.append(name)
        prefix = GROUP.match(name)
        if prefix is None:
            wrong.append(f"{name} belongs to no group")
            continue
        members = groups.setdefault(prefix[0], {})
        found = pattern.match(name)
        if found is None:
            wrong.append(f"{name} is not {prefix[0]}KIND_INDEX")
            members[name] = (None, None)
        else:
            members[name] = (found[2], int(found[3]))
    return groups, spares, wrong


def check_naming(findings, design, groups, wrong):
    problems = list(wrong)

    # Indices of each kind count up from 0
    for prefix, members in sorted(groups.items()):
        by_kind = {}
        for kind, index in members.values():
            if kind is not None:
                by_kind.setdefault(kind, []).append(index)
        for kind, indices in sorted(by_kind.items()):
            if sorted(indices) != list(range(len(indices))):
                problems.append(f"{prefix}{kind} indices {sorted(indices)}")

    # Tie nets left behind by a group that is gone
    for net in design.nets:
        found = TIE_NET.match(net)
        if found and net[:-len(found[1])] not in groups:
            problems.append(f"net {net} belongs to no group")
    findings.item("naming", not problems, f"{sum(len(members) for members in groups.values())} cells in {len(groups)} groups"
                  + (f": {listed(problems)}" if problems else ", every name fits spare_gNN_KIND_I"))


def check_content(findings, level, kinds, design, groups):
    problems = []
    with_flops = 0
    for prefix, members in sorted(groups.items()):
        counts = {kind: 0 for kind in kinds}
        for name, (kind, _) in members.items():
            component = design.components[name]
            if kind is not None:
                counts[kind] += 1
                if component.master != kinds[kind]["master"]:
                    problems.append(f"{name} is {component.master}, not {kinds[kind]['master']}")
            if component.status not in ("PLACED", "FIXED"):
                problems.append(f"{name} is {component.status}")
        for kind, rule in kinds.items():
            allowed = (0, rule["count"]) if rule.get("optional") else (rule["count"],)
            if counts[kind] not in allowed:
                problems.append(f"{prefix.rstrip('_')} has {counts[kind]} {kind}, wanted {' or '.join(map(str, allowed))}")
        if any(counts[kind] for kind, rule in kinds.items() if rule.get("optional")):
            with_flops += 1

    # Groups with flops, at least floor(groups x share)
    least = math.floor(len(groups) * level["flop_group_share"])
    if with_flops < least:
        problems.append(f"{with_flops} groups hold flops, at least {least} wanted")
    findings.item("content", not problems, f"{len(groups)} groups, {with_flops} with flops"
                  + (f": {listed(problems)}" if problems else ", every group complete"))


def check_ties(findings, kinds, design, lef, groups, allow_used):
    """Inputs on the group's own tie nets, each tie net driven by its own tie cell, outputs open. Returns the used spares."""
    members_of = {name: prefix for prefix, members in groups.items() for name in members}
    net_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance in members_of:
                net_of[(instance, pin)] = net

    problems = []
    used = []
    for prefix, members in sorted(groups.items()):
        ties = {prefix + "lo", prefix + "hi"}

        # Spare gates and flops
        for name, (kind, _) in sorted(members.items()):
            if kind is None or "ties" in kinds[kind]:
                continue
            macro = lef[design.components[name].master]
            inputs = signal_pins(macro, "INPUT")
            if allow_used and not all(net_of.get((name, pin)) in ties for pin in inputs):
                used.append(name)
                continue
            for pin in inputs:
                net = net_of.get((name, pin))
                if net is None:
                    problems.append(f"{name}/{pin} is on no net")
                elif net not in ties:
                    problems.append(f"{name}/{pin} is on {net}")
            for pin in signal_pins(macro, "OUTPUT"):
                net = net_of.get((name, pin))
                if net is not None and len(design.nets[net]) > 1:
                    others = [f"{instance}/{other}" for instance, other in design.nets[net] if (instance, other) != (name, pin)]
                    problems.append(f"{name}/{pin} drives {net} to {', '.join(others[:3])}")

        # Tie nets and their drivers
        for kind, rule in kinds.items():
            if "ties" not in rule:
                continue
            net = prefix + rule["ties"]
            if net not in design.nets:
                problems.append(f"no net {net}")
                continue
            drivers = 0
            for instance, pin in design.nets[net]:
                owner = members.get(instance)
                if owner is None:
                    problems.append(f"{net} reaches {instance}/{pin} outside the group")
                    continue
                macro = lef[design.components[instance].master]
                if owner[0] == kind and pin in signal_pins(macro, "OUTPUT"):
                    drivers += 1
                elif owner[0] is not None and "ties" not in kinds[owner[0]] and pin in signal_pins(macro, "INPUT"):
                    continue
                else:
                    problems.append(f"{net} reaches {instance}/{pin}, which is no spare input")
            if drivers != 1:
                problems.append(f"{net} has {drivers} drivers from {prefix}{kind}")
    scope = "unused spares" if allow_used else "spares"
    findings.item("ties", not problems, f"{scope} of {len(groups)} groups" + (f": {listed(problems)}" if problems else
                  ", every input on its group's own tie net, every tie net driven by its own tie cell, every output open"))
    return used


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def measured_cells(design, lef, spares):
    """Standard cells other than fill, taps, decaps, spares and blocks."""
    spares = set(spares)
    cells = []
    for component in design.components.values():
        macro = lef[component.master]
        if component.name in spares or not macro.kind.startswith("CORE"):
            continue
        if any(fnmatch.fnmatchcase(component.master, pattern) for pattern in SKIPPED):
            continue
        cells.append(component)
    return cells


def check_distance(findings, level, design, lef, groups, cells):
    centres = {}
    for prefix, members in groups.items():
        boxes = [placed_box(design.components[name], lef[design.components[name].master]) for name in members
                 if design.components[name].status in ("PLACED", "FIXED")]
        if boxes:
            centres[prefix] = centre((min(box[0] for box in boxes), min(box[1] for box in boxes),
                                      max(box[2] for box in boxes), max(box[3] for box in boxes)))
    unplaced = [cell.name for cell in cells if cell.status not in ("PLACED", "FIXED")]
    placed = [cell for cell in cells if cell.status in ("PLACED", "FIXED")]
    if not centres or not placed:
        findings.item("distance", False, "can't measure: " + ("no placed group" if not centres else "no placed cell to measure"))
        return None
    print(f"spares: measuring {len(placed)} cells against {len(centres)} group centres")

    # Nearest centre of each cell, by squared distance
    points = list(centres.items())
    worst, worst_cell, worst_group = -1.0, None, None
    beyond = 0
    limit = level["distance_um"] ** 2
    for cell in placed:
        x, y = centre(placed_box(cell, lef[cell.master]))
        nearest, group = min(((x - gx) ** 2 + (y - gy) ** 2, prefix) for prefix, (gx, gy) in points)
        if nearest > limit:
            beyond += 1
        if nearest > worst:
            worst, worst_cell, worst_group = nearest, cell.name, group
    worst = math.sqrt(worst)
    print(f"FIGURE spare_worst_distance_um {worst:.2f}")
    print(f"spares: worst distance {worst:.2f} um, from {worst_cell} to the centre of {worst_group.rstrip('_')}")
    good = beyond == 0 and not unplaced
    findings.item("distance", good, f"worst {worst:.2f} um from {worst_cell} to {worst_group.rstrip('_')}, at most {level['distance_um']:g}"
                  + (f", {beyond} cells beyond" if beyond else "")
                  + (f", {len(unplaced)} cells unplaced: {listed(unplaced)}" if unplaced else ""))
    return worst


def check_area(findings, level, design, lef, spares, cells):
    spare_area = sum(lef[design.components[name].master].width * lef[design.components[name].master].height for name in spares)
    other_area = sum(lef[cell.master].width * lef[cell.master].height for cell in cells)
    print(f"FIGURE spare_area_um2 {spare_area:.3f}")
    if other_area <= 0:
        findings.item("area", False, "can't measure: no other standard cells")
        return
    share = 100.0 * spare_area / other_area
    print(f"FIGURE spare_area_pct {share:.3f}")
    findings.item("area", share <= level["area_pct"], f"{spare_area:.2f} um2 of spares against {other_area:.2f} um2 of other cells, "
                  f"{share:.3f}%, at most {level['area_pct']:g}%")


def cell_leakage(paths, masters):
    """Mean leakage of each master over its states, in nW, from Liberty."""
    found = {}
    for path in paths:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3}.get(unit.group(1) if unit else "", None)
        for master in masters:
            start = text.find(f"cell ({master})")
            if start < 0 or master in found:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            values = [float(value) for value in re.findall(r"leakage_power \(\) \{[^}]*?value\s*:\s*([-0-9.eE+]+)", body)]
            if scale is None or not values:
                raise ReadError(f"no leakage for {master} in {path}")
            found[master] = sum(values) / len(values) * scale
    missing = sorted(set(masters) - found.keys())
    if missing:
        raise ReadError(f"no Liberty gives the leakage of {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("channel", "cluster"))
    parser.add_argument("--def", dest="def_file", required=True, help="the level's finished DEF, with its NETS")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF, and at the top the channel's abstract")
    parser.add_argument("--targets", default=str(Path(__file__).with_name("spare_targets.toml")))
    parser.add_argument("--expect-groups", type=int, help="number of groups the level must hold")
    parser.add_argument("--allow-used", action="store_true", help="after a metal-only fix, spares whose inputs left the tie nets are used")
    parser.add_argument("--lib", nargs="+", default=[], help="Liberty of the spares, for their leakage")
    args = parser.parse_args()

    findings = Findings()
    try:
        with open(args.targets, "rb") as handle:
            targets = tomllib.load(handle)
        if args.level not in targets:
            raise ReadError(f"{args.targets} has no [{args.level}]")
        level = targets[args.level]
        kinds = targets["kinds"]
        print(f"spares: reading {len(args.lef)} LEF files")
        lef = read_lef(args.lef)
        sites = read_sites(args.lef)
        print(f"spares: reading {args.def_file}")
        design = read_def(args.def_file, sites)
        if design.name != level["top"]:
            raise ReadError(f"the DEF holds {design.name}, not {level['top']}")
        missing = sorted({component.master for component in design.components.values()} - lef.keys())
        if missing:
            raise ReadError(f"masters in no LEF given: {', '.join(missing[:5])}")
        for kind, rule in kinds.items():
            if rule["master"] not in lef:
                raise ReadError(f"the {kind} master {rule['master']} is in no LEF given")
        print(f"spares: {design.name}, {len(design.components)} instances, {len(design.nets)} nets")

        # Groups by name
        groups, spares, wrong = find_groups(design, kinds)
        print(f"spares: {len(spares)} spare cells in {len(groups)} groups")
        print(f"FIGURE spare_groups {len(groups)}")
        print(f"FIGURE spare_cells {len(spares)}")
        expected = "" if args.expect_groups is None else f", {args.expect_groups} expected"
        findings.item("groups", bool(groups) and args.expect_groups in (None, len(groups)), f"{len(groups)} groups{expected}")
        if not groups:
            print("spares: FAIL, no spare groups in the DEF, so no other check can run")
            for name in ("naming", "content", "ties", "distance", "area"):
                findings.item(name, False, "can't run without spare groups")
        else:
            print("spares: checking names")
            check_naming(findings, design, groups, wrong)
            print("spares: checking the content of each group")
            check_content(findings, level, kinds, design, groups)
            print("spares: checking tie nets and open outputs")
            used = check_ties(findings, kinds, design, lef, groups, args.allow_used)
            if args.allow_used:
                print(f"FIGURE spares_used {len(used)}")
                if used:
                    print(f"spares: used {' '.join(used)}")
            cells = measured_cells(design, lef, spares)
            print(f"spares: {len(cells)} other standard cells")
            print("spares: measuring distances to the nearest group")
            check_distance(findings, level, design, lef, groups, cells)
            print("spares: measuring area")
            check_area(findings, level, design, lef, spares, cells)
            if args.lib:
                masters = [design.components[name].master for name in spares]
                leakage = cell_leakage(args.lib, sorted(set(masters)))
                print(f"FIGURE spare_leakage_nw {sum(leakage[master] for master in masters):.2f}")
    except (ReadError, KeyError, ValueError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"spares: FAIL, can't check: {error!r}")
        return 1
    print(f"spares: {findings.passed} passed, {findings.failed} failed")
    return 1 if findings.failed else 0


if __name__ == "__main__":
    sys.exit(main())
