#!/usr/bin/env python3
"""Check a block's LEF abstract against its final DEF."""

import argparse
import re
import sys

SUPPLIES = ('VDD', 'VSS')


def read_lef(path, macro):
    lef = {'size': None, 'pins': {}, 'obstructions': {}}
    inside = False
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(';', ' ; ').split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'MACRO':
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == macro:
                inside = False
            elif words[0] == 'SIZE':
                lef['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
                lef['pins'][words[1]] = pin
            elif words[0] == 'OBS':
                in_obs = True
                pin = None
            elif words[0] == 'END' and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == 'DIRECTION' and pin is not None:
                pin['direction'] = words[1]
            elif words[0] == 'USE' and pin is not None:
                pin['use'] = words[1]
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT':
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                if in_obs:
                    lef['obstructions'].setdefault(layer, []).append(box)
                elif pin is not None:
                    pin['shapes'].append((layer, box))
    if lef['size'] is None:
        raise SystemExit('check_lef: no MACRO %s with a SIZE in %s' % (macro, path))
    return lef


def orient(box, orientation, x, y):
    x1, y1, x2, y2 = box
    corners = {
        'N': lambda u, v: (u, v), 'S': lambda u, v: (-u, -v), 'W': lambda u, v: (-v, u), 'E': lambda u, v: (v, -u),
        'FN': lambda u, v: (-u, v), 'FS': lambda u, v: (u, -v), 'FW': lambda u, v: (v, u), 'FE': lambda u, v: (-v, -u),
    }[orientation]
    (a, b), (c, d) = corners(x1, y1), corners(x2, y2)
    return (min(a, c) + x, min(b, d) + y, max(a, c) + x, max(b, d) + y)


def read_def(path, stripe_layer):
    design = {'die': None, 'pins': {}, 'stripes': {}}
    section = None
    statement = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'DIEAREA':
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                design['die'] = tuple(numbers[:4])
            elif words[0] in ('PINS', 'SPECIALNETS') and section is None:
                section = words[0]
            elif words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
            elif section == 'PINS':
                statement.extend(words)
                if words[-1] == ';':
                    pin_statement(design, statement)
                    statement = []
            elif section == 'SPECIALNETS' and stripe_layer:
                if words[0] == '-':
                    net = words[1]
                match = re.search(r'(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)', line)
                if match and match.group(1) == stripe_layer:
                    half = int(match.group(2)) // 2
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == '*' else int(match.group(5))
                    y2 = y1 if match.group(6) == '*' else int(match.group(6))
                    if x1 == x2:
                        box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    design['stripes'].setdefault(net, []).append((stripe_layer, box))
    if design['die'] is None:
        raise SystemExit('check_lef: no DIEAREA in %s' % path)
    return design


def pin_statement(design, words):
    name = words[1]
    pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
    layers = []
    i = 2
    while i < len(words):
        word = words[i]
        if word == 'DIRECTION':
            pin['direction'] = words[i + 1]
        elif word == 'USE':
            pin['use'] = words[i + 1]
        elif word == 'LAYER':
            numbers = [int(words[j]) for j in (i + 3, i + 4, i + 7, i + 8)]
            layers.append((words[i + 1], tuple(numbers)))
        elif word in ('PLACED', 'FIXED', 'COVER'):
            x, y, orientation = int(words[i + 2]), int(words[i + 3]), words[i + 5]
            pin['shapes'].extend((layer, orient(box, orientation, x, y)) for layer, box in layers)
            layers = []
        i += 1
    design['pins'][name] = pin


def report(name, failures, detail):
    if failures:
        print('FAIL %s: %s' % (name, '; '.join(failures[:5]) + (' and %d more' % (len(failures) - 5) if len(failures) > 5 else '')))
    else:
        print('PASS %s: %s' % (name, detail))
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--macro', required=True)
    parser.add_argument('--obstruct', required=True, help='routing layers that must be blocked over the die')
    parser.add_argument('--supply-layer', help='take the supply pins from the rails\' stripes on this layer, not from the DEF pins')
    parser.add_argument('--overhang', type=float, default=0.0, help='um by which shapes may pass the outline')
    args = parser.parse_args()

    print('check_lef: %s against %s' % (args.lef, args.def_file))
    lef = read_lef(args.lef, args.macro)
    design = read_def(args.def_file, args.supply_layer)
    passed = True

    # Outline
    x1, y1, x2, y2 = design['die']
    die = ((x2 - x1) / 1000.0, (y2 - y1) / 1000.0)
    failures = [] if (x1, y1) == (0, 0) and lef['size'] == die else ['LEF %s x %s um, DEF %s x %s um' % (lef['size'] + die)]
    passed &= report('outline', failures, '%.3f x %.3f um' % die)

    # Signal pins, their directions, layers and shapes
    lef_signals = {name: pin for name, pin in lef['pins'].items() if name not in SUPPLIES}
    def_signals = {name: pin for name, pin in design['pins'].items() if name not in SUPPLIES}
    failures = ['%s only in the DEF' % name for name in sorted(set(def_signals) - set(lef_signals))]
    failures += ['%s only in the LEF' % name for name in sorted(set(lef_signals) - set(def_signals))]
    passed &= report('pin_count', failures, '%d signal pins' % len(def_signals))
    failures = []
    for name in sorted(set(lef_signals) & set(def_signals)):
        if lef_signals[name]['direction'] != def_signals[name]['direction']:
            failures.append('%s is %s in the LEF, %s in the DEF' % (name, lef_signals[name]['direction'], def_signals[name]['direction']))
    passed &= report('pin_directions', failures, 'all as in the DEF')
    failures = []
    for name in sorted(set(lef_signals) & set(def_signals)):
        lef_shapes = sorted(lef_signals[name]['shapes'])
        def_shapes = sorted(def_signals[name]['shapes'])
        if lef_shapes != def_shapes:
            failures.append('%s LEF %s DEF %s' % (name, lef_shapes, def_shapes))
    passed &= report('pin_layers_and_shapes', failures, 'every signal pin on its DEF layer and place')

    # Supply pins
    failures = []
    count = 0
    for name in SUPPLIES:
        lef_shapes = sorted(lef['pins'].get(name, {'shapes': []})['shapes'])
        if args.supply_layer:
            def_shapes = sorted(design['stripes'].get(name, []))
        else:
            def_shapes = sorted(design['pins'].get(name, {'shapes': []})['shapes'])
        if not def_shapes:
            failures.append('no %s shapes in the DEF' % name)
        if lef_shapes != def_shapes:
            failures.append('%s: %d shapes in the LEF, %d in the DEF, %d differ'
                            % (name, len(lef_shapes), len(def_shapes), len(set(lef_shapes) ^ set(def_shapes))))
        count += len(lef_shapes)
    passed &= report('supply_pins', failures, '%d shapes%s' % (count, ' on ' + args.supply_layer if args.supply_layer else ''))

    # Obstructions over the die on every routing layer of the level
    failures = []
    width, height = x2 - x1, y2 - y1
    for layer in args.obstruct.split():
        if not any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height
                   for box in lef['obstructions'].get(layer, [])):
            failures.append('%s not blocked over the die' % layer)
    passed &= report('obstructions', failures, args.obstruct)

    # Shapes beyond the outline
    failures = []
    margin = round(args.overhang * 1000)
    shapes = [(layer, box) for pin in lef['pins'].values() for layer, box in pin['shapes']]
    shapes += [(layer, box) for layer, boxes in lef['obstructions'].items() for box in boxes]
    for layer, box in shapes:
        beyond = max(-box[0], -box[1], box[2] - width, box[3] - height)
        if beyond > margin:
            failures.append('%s shape %s passes the outline by %.3f um' % (layer, box, beyond / 1000.0))
    passed &= report('inside_outline', failures, 'no shape more than %.3f um beyond the outline' % args.overhang)

    print('check_lef: %s' % ('PASS' if passed else 'FAIL'))
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
