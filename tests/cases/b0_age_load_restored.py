#!/usr/bin/env python3
# ============================================================================
# b0_age_load_restored.py : B0 netlist with one age load back on A0
# ============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True)
parser.add_argument('--match', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

# First moved load of the age net, as match.tcl lists it
with open(args.match) as handle:
    found = re.search(r'^set match\(age\) \{\{(\S+) \d+ \{\{(\S+) (\w+)\}', handle.read(), re.M)
if not found:
    sys.exit(f'FAIL {args.match} lists no moved age load')
net, instance, pin = found.groups()

with open(args.netlist) as handle:
    text = handle.read()
name = re.escape('\\' + instance + ' ' if not re.fullmatch(r'[A-Za-z_]\w*', instance) else instance)
pattern = re.compile(r'(\s' + name + r'\s*\((?:[^;]*?))\.' + pin + r'\(([^)]*)\)', re.S)
text, count = pattern.subn(lambda m: f'{m.group(1)}.{pin}({net})', text, count=1)
if count != 1:
    sys.exit(f'FAIL {instance}/{pin} is not in {args.netlist}')
with open(args.out, 'w') as out:
    out.write(text)
print(f'{args.out}: {instance}/{pin} back on {net}')
