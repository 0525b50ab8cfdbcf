#!/usr/bin/env python3
# ============================================================================
# equiv_align.py : align a routed netlist copy with its golden
# ============================================================================
# Two things that equiv_netlist.py leaves for a stage that ties logic pins
# and for a golden from another synthesis run:
# - A spare group's tie cell that now holds a logic pin low is renamed, as
#   the spares that a stage uses are, so that the job keeps it.
# - A register whose golden instance carries another flop suffix (a
#   register mapped with its reset in the logic, say) takes the golden's
#   name, so that the two pair by name.
import argparse
import re

from netlist_sim import Netlist


def escaped(name):
    return '\\' + name + ' '


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--golden', required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    ties = {pins['L']: name for name, (cell, pins) in netlist.instances.items()
            if cell.startswith('TIELO') and name.startswith('spare_') and 'L' in pins}
    kept = set()
    for name, (cell, pins) in netlist.instances.items():
        if name.startswith('spare_'):
            continue
        for net in pins.values():
            if net in ties:
                kept.add(ties[net])

    suffix = re.compile(r'^(.*)\$_\w+_$')
    golden = {}
    for name in Netlist(args.golden).instances:
        found = suffix.match(name)
        if found:
            golden.setdefault(found.group(1), []).append(name)
    renamed = {}
    for name in netlist.instances:
        found = suffix.match(name)
        if not found or name in golden.get(found.group(1), [name]):
            continue
        partners = golden.get(found.group(1), [])
        if len(partners) == 1:
            renamed[name] = partners[0]

    with open(args.netlist) as handle:
        text = handle.read()
    for instance in sorted(kept):
        text = re.sub(r'\b' + re.escape(instance) + r'\b', 'b0_' + instance, text)
    for old, new in renamed.items():
        text = text.replace(escaped(old), escaped(new))
    with open(args.netlist, 'w') as out:
        out.write(text)
    print(f'{args.netlist}: {len(kept)} tie cells kept, {len(renamed)} registers renamed to the golden\'s '
          + ' '.join(f'{old}->{new}' for old, new in sorted(renamed.items())))


if __name__ == '__main__':
    main()
