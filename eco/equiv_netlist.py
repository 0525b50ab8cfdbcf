#!/usr/bin/env python3
# ============================================================================
# equiv_netlist.py : ECO netlist copy with used spares renamed
# ============================================================================
# The equivalence job takes every spare cell off its copy of the netlist and
# ties the scan nets of spare flops. Spares that B0 uses are renamed here so
# that they stay, and spare flops take the instance names of their registers
# in the B0 synthesized netlist, so that the two netlists pair by name.
import argparse
import re
import sys


def register_names(path):
    with open(path) as handle:
        text = handle.read()
    names = {}
    for instance in re.findall(r'^\s*\w+\s+\\(\S+)\s*\(', text, re.M):
        register, dollar, suffix = instance.rpartition('$_')
        if dollar and suffix.endswith('_'):
            names.setdefault(register, []).append(instance)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--b0-netlist', required=True)
    parser.add_argument('--spares', required=True, nargs='+')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    b0_registers = register_names(args.b0_netlist)
    names = {}
    missing = []
    for path in args.spares:
        with open(path) as records:
            for line in records:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'register':
                    instances = b0_registers.get(words[2], [])
                    if len(instances) != 1:
                        missing.append(f'{words[2]} ({len(instances)} instances)')
                        continue
                    names[words[1]] = '\\' + instances[0] + ' '
                    names[words[1] + '_scan_q'] = 'b0_' + words[1] + '_scan_q'
                else:
                    names[words[1]] = 'b0_' + words[1]
    if missing:
        sys.exit(f'FAIL registers of the spare flops not found once in {args.b0_netlist}: ' + ', '.join(missing))

    with open(args.netlist) as handle:
        text = handle.read()
    count = 0
    if names:
        pattern = re.compile(r'\b(' + '|'.join(sorted(map(re.escape, names), key=len, reverse=True)) + r')\b')
        text, count = pattern.subn(lambda match: names[match.group(1)], text)
    with open(args.out, 'w') as out:
        out.write(text)
    print(f'{args.out}: {len(names)} names, {count} places renamed')


if __name__ == '__main__':
    main()
