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
    inverted = []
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
                    if len(words) > 5 and words[5] == 'inverted':
                        inverted.append(words[1])
                else:
                    names[words[1]] = 'b0_' + words[1]
    if missing:
        sys.exit(f'FAIL registers of the spare flops not found once in {args.b0_netlist}: ' + ', '.join(missing))

    with open(args.netlist) as handle:
        text = handle.read()

    # A spare flop that holds its register's complement gets an inverter on
    # D and on QN, so that it holds the register itself, as the golden does
    for flop in inverted:
        found = re.search(r'^(\s*\w+\s+' + re.escape(flop) + r'\s*\()(.*?)(\);)', text, re.M | re.S)
        if not found:
            sys.exit(f'FAIL spare flop {flop} is not in {args.netlist}')
        pins = found.group(2)
        for pin in ('D', 'QN'):
            if len(re.findall(r'\.' + pin + r'\(', pins)) != 1:
                sys.exit(f'FAIL spare flop {flop} has no single {pin} connection')
        data = re.search(r'\.D\(([^)]*)\)', pins).group(1).strip()
        output = re.search(r'\.QN\(([^)]*)\)', pins).group(1).strip()
        pins = re.sub(r'\.D\([^)]*\)', f'.D({flop}_d_true)', pins)
        pins = re.sub(r'\.QN\([^)]*\)', f'.QN({flop}_q_true)', pins)
        inverters = (f' wire {flop}_d_true;\n wire {flop}_q_true;\n'
                     f' INVx1_ASAP7_75t_R complement_d_{flop} (.A({data}), .Y({flop}_d_true));\n'
                     f' INVx1_ASAP7_75t_R complement_q_{flop} (.A({flop}_q_true), .Y({output}));\n')
        text = text[:found.start()] + inverters + found.group(1) + pins + found.group(3) + text[found.end():]
    count = 0
    if names:
        pattern = re.compile(r'\b(' + '|'.join(sorted(map(re.escape, names), key=len, reverse=True)) + r')\b')
        text, count = pattern.subn(lambda match: names[match.group(1)], text)
    with open(args.out, 'w') as out:
        out.write(text)
    print(f'{args.out}: {len(names)} names, {count} places renamed')


if __name__ == '__main__':
    main()
