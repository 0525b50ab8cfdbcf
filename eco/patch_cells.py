#!/usr/bin/env python3
# ============================================================================
# patch_cells.py : synthesized patch netlist as Tcl lists
# ============================================================================
import argparse
import sys

from netlist_sim import Netlist

SPARE_TYPES = {'NAND2x1', 'NOR2x1', 'AOI22x1', 'OAI22x1', 'XOR2x1', 'INVx1', 'BUFx2', 'SDFHx1'}


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--tcl', required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    if netlist.assigns:
        sys.exit(f'FAIL {args.netlist} joins nets by assign, which no spare can carry')
    cells = []
    for name, (master, pins) in sorted(netlist.instances.items()):
        if master.split('_')[0] not in SPARE_TYPES:
            sys.exit(f'FAIL {name} is a {master}, which is no spare type')
        connections = ' '.join(f'{pin} {tcl_word(net)}' for pin, net in sorted(pins.items()))
        cells.append(f'    {{{name} {master} {{{connections}}}}}')
    with open(args.tcl, 'w') as out:
        out.write(f'# Written by eco/patch_cells.py from {args.netlist}\n')
        out.write('set patch_inputs {' + ' '.join(tcl_word(p) for p in netlist.inputs) + '}\n')
        out.write('set patch_outputs {' + ' '.join(tcl_word(p) for p in netlist.outputs) + '}\n')
        out.write('set patch_cells {\n' + '\n'.join(cells) + '\n}\n')
    print(f'{args.netlist}: {len(cells)} cells')


if __name__ == '__main__':
    main()
