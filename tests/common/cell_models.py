#!/usr/bin/env python3
# Cell models of a netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from netlist import Netlist

parser = argparse.ArgumentParser()
parser.add_argument('netlists', nargs='+')
parser.add_argument('--top', nargs='+', required=True, help='top module of each netlist')
parser.add_argument('--models', nargs='*', default=[], help='own models of macros')
parser.add_argument('--out', required=True, help='folder for the file list and the flavour modules')
args = parser.parse_args()

# Take the platform's cell models where they lie. dff.v is left out
# because it redefines three flops of the SEQ file.
cell_dir = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/verilog/stdcell')
kit_files = sorted(os.path.join(cell_dir, name) for name in os.listdir(cell_dir)
                   if name.endswith('.v') and name != 'dff.v')
if not kit_files:
    sys.exit(f'cell models: no models in {cell_dir}')

# Ports of every kit module, in order, with their directions
kit = {}
for path in kit_files:
    text = open(path).read()
    for match in re.finditer(r'^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule', text, re.M | re.S):
        name, ports, body = match.groups()
        directions = {}
        for direction, names in re.findall(r'^\s*(input|output)\s+([^;]+);', body, re.M):
            for port in names.split(','):
                directions[port.strip()] = direction
        kit[name] = [(port.strip(), directions.get(port.strip(), 'input')) for port in (ports or '').split(',') if port.strip()]

own = set()
for path in args.models:
    own.update(re.findall(r'^\s*module\s+(\w+)', open(path).read(), re.M))

# Sort the netlists' cells into kit, flavour and own. The platform models
# its RVT cells only, and every other flavour has the same function, so
# each gets a module of its own name that holds the RVT cell. A hardened
# block is modelled by its own netlist.
if len(args.top) != len(args.netlists):
    sys.exit('cell models: give one top a netlist')
used = set()
for path, top in zip(args.netlists, args.top):
    used.update(Netlist(path, top).cells.values())
    own.add(top)
used = sorted(used)
flavours = {}
missing = []
for cell in used:
    if cell in kit or cell in own:
        continue
    base = re.sub(r'_(L|SL)$', '_R', cell)
    if base != cell and base in kit:
        flavours[cell] = base
    else:
        missing.append(cell)
if missing:
    print('FAIL cell models: no model for ' + ' '.join(missing))
    sys.exit(1)

# Write the flavour modules and the file list
os.makedirs(args.out, exist_ok=True)
flavour_file = os.path.join(args.out, 'flavours.v')
with open(flavour_file, 'w') as out:
    out.write('// Threshold flavours of the kit\'s RVT cells\n`timescale 1ns/10ps\n')
    for cell, base in sorted(flavours.items()):
        ports = kit[base]
        out.write(f'\nmodule {cell} ({", ".join(port for port, _ in ports)});\n')
        for port, direction in ports:
            out.write(f'  {direction} {port};\n')
        connections = ', '.join(f'.{port}({port})' for port, _ in ports)
        out.write(f'  {base} rvt ({connections});\n')
        out.write('endmodule\n')

with open(os.path.join(args.out, 'cells.f'), 'w') as out:
    for path in kit_files + [os.path.abspath(flavour_file)] + [os.path.abspath(path) for path in args.models]:
        out.write(path + '\n')

print(f'cell models: {len(used)} cells, {len(flavours)} from RVT models, {len(own)} own models and netlists')
