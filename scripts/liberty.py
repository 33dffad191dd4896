#!/usr/bin/env python3
"""Liberty timing views: merge of modes, table lookup and pin arcs."""

import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[{};]|[^"{};]+')
HEAD = re.compile(r'^(\w+)\s*\((.*)\)$', re.S)


class Group:
    def __init__(self, head):
        self.head = head
        match = HEAD.match(head)
        self.kind, self.args = (match.group(1), match.group(2).strip().strip('"')) if match else (head, "")
        self.items = []

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and (kind is None or item.kind == kind)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r'^%s\s*:\s*(.*?)\s*;$' % name, item, re.S)
                if match:
                    return match.group(1).strip('"')
        return None

    def complex(self, name):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r'^%s\s*\((.*)\)\s*;$' % name, item, re.S)
                if match:
                    return match.group(1)
        return None


def parse(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    root = Group('root')
    stack = [root]
    buffer = []
    for token in TOKEN.findall(text):
        if token == '{':
            group = Group(''.join(buffer).strip())
            stack[-1].items.append(group)
            stack.append(group)
            buffer = []
        elif token == '}':
            if ''.join(buffer).strip():
                raise SystemExit('liberty: %s: statement without ";" before "}"' % path)
            if len(stack) == 1:
                raise SystemExit('liberty: %s: unbalanced "}"' % path)
            stack.pop()
            buffer = []
        elif token == ';':
            statement = ' '.join(''.join(buffer).split())
            if statement:
                stack[-1].items.append(statement + ';')
            buffer = []
        else:
            buffer.append(token)
    if len(stack) != 1 or ''.join(buffer).strip():
        raise SystemExit('liberty: %s: file ends inside a group' % path)
    libraries = root.groups('library')
    if len(libraries) != 1:
        raise SystemExit('liberty: %s: %d libraries' % (path, len(libraries)))
    return libraries[0]


def write(group, handle, depth=0):
    pad = '  ' * depth
    handle.write('%s%s {\n' % (pad, group.head))
    for item in group.items:
        if isinstance(item, Group):
            write(item, handle, depth + 1)
        else:
            handle.write('%s  %s\n' % (pad, item))
    handle.write('%s}\n' % pad)


def only_cell(library):
    cells = library.groups('cell')
    if len(cells) != 1:
        raise SystemExit('liberty: %d cells in library %s' % (len(cells), library.args))
    return cells[0]


def pins(cell):
    """Yield (pin group, direction) of every pin, bus members included."""
    for group in cell.groups():
        if group.kind == 'pin':
            yield group, group.attribute('direction')
        elif group.kind == 'bus':
            direction = group.attribute('direction')
            for member in group.groups('pin'):
                yield member, member.attribute('direction') or direction


def rename_templates(group, mapping):
    match = HEAD.match(group.head)
    if match and match.group(2).strip() in mapping:
        group.head = '%s(%s)' % (match.group(1), mapping[match.group(2).strip()])
    for child in group.groups():
        rename_templates(child, mapping)


def mode_of(timing):
    value = timing.complex('mode')
    return value.split(',')[1].strip().strip('"') if value else None


def merge(args):
    """Merge one corner's models of several modes into one library."""
    modes = []
    for spec in args.mode:
        name, path, case = spec.split(':', 2)
        held = dict(item.split('=') for item in case.split(',') if item)
        modes.append((name, parse(path), held))

    base_name, base, _ = modes[0]
    base.head = 'library(%s)' % args.library
    base_cell = only_cell(base)
    base_pins = {pin.args: pin for pin, _ in pins(base_cell)}

    # Mark the first mode's arcs
    for pin in base_pins.values():
        for timing in pin.groups('timing'):
            timing.items.insert(0, 'mode(%s, "%s");' % (args.mode_name, base_name))

    # Add each further mode's templates under new names, and its arcs
    for name, library, _ in modes[1:]:
        mapping = {}
        for template in library.groups():
            if template.kind.endswith('_template'):
                mapping[template.args] = '%s_%s' % (name, template.args)
        rename_templates(library, mapping)
        position = max(i for i, item in enumerate(base.items) if isinstance(item, Group) and item.kind.endswith('_template'))
        for template in [group for group in library.groups() if group.kind.endswith('_template')]:
            position += 1
            base.items.insert(position, template)
        for pin, _ in pins(only_cell(library)):
            if pin.args not in base_pins:
                raise SystemExit('liberty: pin %s of mode %s is not in mode %s' % (pin.args, name, base_name))
            # A pin that is a clock in any mode is a clock pin of the cell
            if pin.attribute('clock') == 'true' and base_pins[pin.args].attribute('clock') != 'true':
                base_pins[pin.args].items.insert(1, 'clock : true;')
            for timing in pin.groups('timing'):
                timing.items.insert(0, 'mode(%s, "%s");' % (args.mode_name, name))
                base_pins[pin.args].items.append(timing)

    # Name the modes and the pin values that select them
    definition = Group('mode_definition(%s)' % args.mode_name)
    for name, _, held in modes:
        value = Group('mode_value(%s)' % name)
        if held:
            value.items.append('when : "%s";' % ' & '.join(pin if level == '1' else '!' + pin for pin, level in sorted(held.items())))
            value.items.append('sdf_cond : "%s";' % ' && '.join('%s == 1\'b%s' % item for item in sorted(held.items())))
        definition.items.append(value)
    first_pin = min(i for i, item in enumerate(base_cell.items) if isinstance(item, Group))
    base_cell.items.insert(first_pin, definition)

    with open(args.out, 'w') as handle:
        handle.write('/* %s: modes %s of %s, one corner. Early delays stand in the timing groups with an sdf_cond. */\n'
                     % (args.library, ', '.join(name for name, _, _ in modes), base_cell.args))
        write(base, handle)
    print('liberty: wrote %s with modes %s' % (args.out, ' '.join(name for name, _, _ in modes)))


def axis(text):
    return [float(value) for value in text.strip().strip('"').split(',')]


def table_values(table):
    text = table.complex('values')
    rows = re.findall(r'"([^"]*)"', text)
    return [axis(row) for row in rows]


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0], 0
    i = min(max(bisect.bisect_right(points, x) - 1, 0), len(points) - 2)
    fraction = (x - points[i]) / (points[i + 1] - points[i])
    return values[i] + fraction * (values[i + 1] - values[i]), i


def evaluate(library, table, inputs):
    """Look a table up at the named inputs, by its own or its template's axes."""
    template = None
    if table.args != 'scalar':
        found = [group for group in library.groups() if group.kind.endswith('_template') and group.args == table.args]
        if not found:
            raise SystemExit('liberty: no template %s' % table.args)
        template = found[0]
    rows = table_values(table)
    if template is None:
        return rows[0][0]
    variables = []
    for number in (1, 2):
        variable = template.attribute('variable_%d' % number)
        if variable is None:
            break
        index = table.complex('index_%d' % number) or template.complex('index_%d' % number)
        if variable not in inputs:
            raise SystemExit('liberty: no value given for %s' % variable)
        variables.append((axis(index), inputs[variable]))
    if len(variables) == 1:
        return interpolate(variables[0][0], rows[0] if len(rows) == 1 else [row[0] for row in rows], variables[0][1])[0]
    first, second = variables
    column = [interpolate(second[0], row, second[1])[0] for row in rows]
    return interpolate(first[0], column, first[1])[0]


def lookup(args):
    """Answer queries from stdin, one a line:
    mode pin related timing_type table early|late name=value...
    A load=value is the load outside the pin. The pin's own capacitance,
    which holds the wire inside the block, is added to it."""
    library = parse(args.liberty)
    cell = only_cell(library)
    by_name = {pin.args: pin for pin, _ in pins(cell)}
    failed = False
    for line in sys.stdin:
        fields = line.split()
        if not fields:
            continue
        mode, pin, related, timing_type, table_name, side = fields[:6]
        inputs = dict((key, float(value)) for key, value in (field.split('=') for field in fields[6:]))
        if 'load' in inputs and pin in by_name:
            inputs['total_output_net_capacitance'] = inputs.pop('load') + float(by_name[pin].attribute('capacitance') or 0)
        results = []
        for timing in by_name[pin].groups('timing') if pin in by_name else []:
            if timing.attribute('timing_type') != timing_type:
                continue
            if related != '-' and timing.attribute('related_pin') != related:
                continue
            if mode != '-' and mode_of(timing) not in (None, mode):
                continue
            if timing_type in ('rising_edge', 'falling_edge', 'combinational'):
                early = timing.attribute('sdf_cond') is not None
                if early != (side == 'early'):
                    continue
            for table in timing.groups(table_name):
                results.append(evaluate(library, table, inputs))
        if not results:
            print('NONE %s' % line.strip())
            failed = True
            continue
        value = min(results) if side == 'early' else max(results)
        print('VALUE %.3f %s' % (value, line.strip()))
    return 1 if failed else 0


def arcs(args):
    """Print each input pin with the modes of its setup and hold arcs."""
    library = parse(args.liberty)
    cell = only_cell(library)
    held = set()
    for definition in cell.groups('mode_definition'):
        for value in definition.groups('mode_value'):
            held.update(re.findall(r'\w+', value.attribute('when') or ''))
    for pin, direction in pins(cell):
        if direction != 'input':
            continue
        kinds = {'setup': set(), 'hold': set()}
        for timing in pin.groups('timing'):
            kind = (timing.attribute('timing_type') or '').split('_')[0]
            if kind in kinds:
                kinds[kind].add(mode_of(timing) or 'any')
        role = 'clock' if pin.attribute('clock') == 'true' else 'held' if pin.args in held else 'data'
        print('PIN %s %s setup=%s hold=%s' % (pin.args, role, ','.join(sorted(kinds['setup'])) or '-',
                                             ','.join(sorted(kinds['hold'])) or '-'))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('merge')
    command.add_argument('--mode', action='append', required=True, help='NAME:LIBERTY:PIN=VALUE,...')
    command.add_argument('--mode-name', default='test_setting')
    command.add_argument('--library', required=True)
    command.add_argument('--out', required=True)
    command = commands.add_parser('lookup')
    command.add_argument('liberty')
    command = commands.add_parser('arcs')
    command.add_argument('liberty')
    args = parser.parse_args()
    return {'merge': merge, 'lookup': lookup, 'arcs': arcs}[args.command](args) or 0


if __name__ == '__main__':
    sys.exit(main())
