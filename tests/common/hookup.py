#!/usr/bin/env python3
# Design under test for the netlist harnesses

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from netlist import Netlist

parser = argparse.ArgumentParser()
parser.add_argument('source')
parser.add_argument('--top', required=True)
parser.add_argument('--out', required=True)
parser.add_argument('--controls', help='file of outputs that must never be unknown, one a line')
args = parser.parse_args()

netlist = Netlist(args.source, args.top)
if not netlist.ports:
    sys.exit(f'hookup: no ports of {args.top} in {args.source}')

# Declare one signal a port under its own name. Widths are copied as
# written, so an RTL width that names a package parameter needs the
# package imported ahead of the include.
lines = [f'// Ports of {args.top}']
for direction, width, name in netlist.ports:
    kind = 'logic' if direction == 'input' else 'wire'
    lines.append(f'{kind} {width} {name};'.replace('  ', ' '))

# Instantiate the design and drive every input to 0
lines.append('')
connections = ',\n  '.join(f'.{name}({name})' for _, _, name in netlist.ports)
lines.append(f'{args.top} dut (\n  {connections}\n);')

lines.append('')
lines.append('task automatic quiet_inputs;')
for direction, _, name in netlist.ports:
    if direction == 'input':
        lines.append(f"  {name} = '0;")
lines.append('endtask')

# Count the samples in which each control output is unknown
if args.controls:
    outputs = {name for direction, _, name in netlist.ports if direction == 'output'}
    controls = [line.split('#')[0].strip() for line in open(args.controls)]
    controls = [name for name in controls if name]
    strangers = [name for name in controls if name not in outputs]
    if strangers or not controls:
        sys.exit(f'hookup: {args.controls} names no output of {args.top}: {" ".join(strangers)}')
    lines.append('')
    lines.append(f'int control_unknown [{len(controls)}];')
    lines.append('int control_samples;')
    lines.append('')
    lines.append('task automatic sample_controls;')
    lines.append('  control_samples++;')
    for index, name in enumerate(controls):
        lines.append(f'  if ($isunknown({name})) control_unknown[{index}]++;')
    lines.append('endtask')
    lines.append('')
    lines.append('task automatic report_controls(output int failures);')
    lines.append('  failures = 0;')
    for index, name in enumerate(controls):
        lines.append(f'  if (control_unknown[{index}] != 0 || control_samples == 0) begin')
        lines.append(f'    $display("FAIL xprop {name}: unknown in %0d of %0d samples, now %b", control_unknown[{index}], control_samples, {name});')
        lines.append('    failures++;')
        lines.append('  end else begin')
        lines.append(f'    $display("PASS xprop {name}: known in all %0d samples, now %b", control_samples, {name});')
        lines.append('  end')
    lines.append('endtask')

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, 'w') as out:
    out.write('\n'.join(lines) + '\n')
inputs = sum(1 for port in netlist.ports if port[0] == 'input')
print(f'hookup: {args.top} with {inputs} inputs and {len(netlist.ports) - inputs} outputs')
