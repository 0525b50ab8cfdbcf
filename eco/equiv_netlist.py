#!/usr/bin/env python3
# ============================================================================
# equiv_netlist.py : ECO netlist copy with used spares renamed
# ============================================================================
# The equivalence job takes every spare cell off its copy of the netlist and
# ties the scan nets of spare flops. Spares that B0 uses are renamed here so
# that they stay, and spare flops take the names of the B0 registers.
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--spares', required=True, nargs='+')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    names = {}
    for path in args.spares:
        with open(path) as records:
            for line in records:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'register':
                    names[words[1]] = '\\' + words[2] + '$_DFF_P_ '
                    names[words[1] + '_scan_q'] = 'b0_' + words[1] + '_scan_q'
                else:
                    names[words[1]] = 'b0_' + words[1]

    with open(args.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r'\b(' + '|'.join(sorted(map(re.escape, names), key=len, reverse=True)) + r')\b')
    text, count = pattern.subn(lambda match: names[match.group(1)], text)
    with open(args.out, 'w') as out:
        out.write(text)
    print(f'{args.out}: {len(names)} names, {count} places renamed')


if __name__ == '__main__':
    main()
