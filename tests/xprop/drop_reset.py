#!/usr/bin/env python3
# RTL copy with one reset assignment removed

import argparse
import os
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--rtl', default='rtl')
parser.add_argument('--out', required=True, help='folder for the copy')
parser.add_argument('--file', required=True, help='module file in the RTL folder')
parser.add_argument('--line', required=True, help='text of the reset assignment to remove')
args = parser.parse_args()

# Copy the RTL folder
if os.path.exists(args.out):
    shutil.rmtree(args.out)
shutil.copytree(args.rtl, args.out)

# Remove the first assignment of the text that stands in a reset branch
path = os.path.join(args.out, args.file)
lines = open(path).read().split('\n')
in_reset = False
for number, line in enumerate(lines):
    if 'if (!rst_n)' in line or 'if (!ring_rst_n)' in line:
        in_reset = True
    elif in_reset and line.strip().startswith('end'):
        in_reset = False
    elif in_reset and line.strip() == args.line:
        del lines[number]
        open(path, 'w').write('\n'.join(lines))
        print(f'drop reset: removed "{args.line}" from line {number + 1} of {path}')
        sys.exit(0)
sys.exit(f'drop reset: no "{args.line}" in a reset branch of {path}')
