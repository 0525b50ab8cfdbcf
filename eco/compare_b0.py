#!/usr/bin/env python3
# ============================================================================
# compare_b0.py : random simulation of the ECO netlist against B0
# ============================================================================
import argparse
import sys

from netlist_sim import Draw, Netlist, Simulator, read_liberty, register_key

WIDTH = 1024


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--b0-netlist', required=True)
    parser.add_argument('--libs', required=True, nargs='+')
    parser.add_argument('--spares', required=True, nargs='+')
    parser.add_argument('--report', required=True)
    parser.add_argument('--clock', default='clk')
    args = parser.parse_args()

    # Spare flops that hold B0 registers, some as the complement
    alias = {}
    inverted = set()
    for path in args.spares:
        with open(path) as records:
            for line in records:
                words = line.split()
                if words and words[0] == 'register':
                    alias[words[1]] = words[2] + '$_DFF_P_'
                    if words[5] == 'inverted':
                        inverted.add(words[1])

    cells = read_liberty(args.libs)
    eco = Simulator(Netlist(args.netlist), cells, WIDTH)

    # The simulation takes registers as free, so it cannot see a spare flop
    # on a gated clock leaf: trace each one's clock to the port
    gated = []
    for flop in alias:
        net = eco.netlist.instances[flop][1].get('CLK')
        for _ in range(64):
            if net in eco.netlist.inputs or net not in eco.drivers:
                break
            driver = eco.drivers[net][0]
            cell_name, pins = eco.netlist.instances[driver]
            if not cell_name.startswith(('BUF', 'INV', 'CLKBUF', 'HB')):
                break
            net = pins.get('A')
        if net != args.clock:
            gated.append(f'{flop} (clock from {net})')
    b0 = Simulator(Netlist(args.b0_netlist), cells, WIDTH)
    draw = Draw(WIDTH, 'compare', fixed={'scan_en': 0}, alias=alias)
    mask = (1 << WIDTH) - 1

    def eco_draw(kind, name):
        value = draw(kind, name)
        return value ^ mask if kind == 'register' and name in inverted else value

    eco_values = eco.run(eco_draw)
    b0_values = b0.run(draw)

    # A spare flop that holds the complement compares at D inverted. A B0
    # register held in two spare flops is compared at both.
    # Points pair by register name without the flop type suffix
    def key(point):
        instance, pin = point.rsplit('/', 1)
        return f'{register_key(instance)}/{pin}'

    eco_points = {}
    for point, net in eco.compare.items():
        instance, pin = point.rsplit('/', 1)
        flip = mask if instance in inverted and pin == 'D' else 0
        eco_points.setdefault(key(f'{alias.get(instance, instance)}/{pin}'), []).append((net, flip))
    compared = [point for point in b0.compare if key(point) in eco_points]
    missing = [point for point in b0.compare if key(point) not in eco_points]
    differ = [point for point in compared
              if any(eco_values[net] ^ flip != b0_values[b0.compare[point]] for net, flip in eco_points[key(point)])]

    lines = [f'{len(compared)} points compared on {WIDTH} random patterns, {len(differ)} differ, '
             f'{len(missing)} B0 points without a partner, {len(alias)} spare flops as B0 registers']
    lines += [f'  differs: {point}' for point in differ[:20]]
    lines += [f'  no partner: {point}' for point in missing[:20]]
    lines += [f'  not on the {args.clock} port alone: {flop}' for flop in gated]
    verdict = 'FAIL' if differ or missing or gated or not compared else 'PASS'
    lines.append(f'{verdict} ECO netlist against B0 by simulation')
    with open(args.report, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(0 if verdict == 'PASS' else 1)


if __name__ == '__main__':
    main()
