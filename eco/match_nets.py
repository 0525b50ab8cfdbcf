#!/usr/bin/env python3
# ============================================================================
# match_nets.py : find the A0 nets that the B0 patches use
# ============================================================================
import argparse
import sys

from netlist_sim import Draw, Netlist, Simulator, read_liberty, register_key, rewired

WIDTH = 1024
SEED = 'b0'

# Spare gates that may rebuild the complement of a net from its driver's inputs
SPARE_GATES = {
    'XOR2x1': lambda a, b, mask: a ^ b,
    'NAND2x1': lambda a, b, mask: (a & b) ^ mask,
    'NOR2x1': lambda a, b, mask: (a | b) ^ mask,
}


# ----------------------------------------------------------------------------
# Arbiter functions from register contents
# ----------------------------------------------------------------------------
class Arbiter:
    """A0 and B0 arbiter signals, computed from the drawn register values."""

    def __init__(self, draw, mask):
        self.draw = draw
        self.mask = mask

    def bit(self, name):
        return self.draw('register', name)

    def word(self, name, width):
        return [self.bit(f'{name}[{index}]') for index in range(width)]

    def compute(self):
        mask = self.mask
        NOT = lambda value: value ^ mask
        seq0 = self.word('u_pipe0.h_seq', 6)
        seq1 = self.word('u_pipe1.h_seq', 6)
        occupancy0 = self.word('u_deliver0.occupancy', 3)
        occupancy1 = self.word('u_deliver1.occupancy', 3)
        pair0 = self.word('u_pipe0.h_pair', 8)
        pair1 = self.word('u_pipe1.h_pair', 8)
        valid0 = self.bit('u_pipe0.h_request')
        valid1 = self.bit('u_pipe1.h_request')
        credit0 = self.bit('u_arbiter.credit0')
        credit1 = self.bit('u_arbiter.credit1')
        received = self.word('u_miss.received', 2)
        written = self.word('u_miss.written', 2)
        victim = self.word('u_miss.victim', 2)
        line_set = self.word('u_miss.line_set', 8)
        count = self.word('u_arbiter.fill_wait_count', 3)
        reset_n = self.bit('u_rst_sync_core.stage2')

        signals = {}

        # older0: bit 5 of (seq1 - seq0) clear, by a ripple subtraction
        borrow = 0
        difference = []
        for a, b in zip(seq1, seq0):
            difference.append(a ^ b ^ borrow)
            borrow = (NOT(a) & b) | (NOT(a ^ b) & borrow)
        older0 = NOT(difference[5])
        signals['older0'] = older0

        # Occupancy comparison in the arbitrate cycle, from the top bit down
        less = 0
        equal = mask
        for a, b in reversed(list(zip(occupancy0, occupancy1))):
            less |= equal & NOT(a) & b
            equal &= NOT(a ^ b)
        signals['first0'] = less | (equal & older0)

        # Fill beat
        pending = [received[index] & NOT(written[index]) for index in range(2)]
        fill_request = pending[0] | pending[1]
        signals['fill_both'] = pending[0] & pending[1]
        write_half = NOT(pending[0])
        index_bits = [write_half, line_set[0], victim[1]]
        fill_pair = []
        for k in range(8):
            term = mask
            for position in range(3):
                term &= index_bits[position] if (k >> position) & 1 else NOT(index_bits[position])
            fill_pair.append(term)
        signals['fill_request'] = fill_request

        # A0 grants
        want0 = valid0 & credit0
        want1 = valid1 & credit1
        pipe_pairs = [(pair0[k] & want0) | (pair1[k] & want1) for k in range(8)]
        blocked = 0
        for k in range(8):
            blocked |= fill_pair[k] & pipe_pairs[k]
        signals['fill_grant'] = fill_request & NOT(blocked)

        # B0 credit mask and counter
        fill_first = count[2]
        signals['credit0'] = credit0
        signals['credit1'] = credit1
        signals['credit0_b0'] = credit0 & NOT(fill_first)
        signals['credit1_b0'] = credit1 & NOT(fill_first)
        signals['reset_n'] = reset_n
        signals['count'] = count
        return signals


# ----------------------------------------------------------------------------
# Net search
# ----------------------------------------------------------------------------
def signatures(values, mask):
    table = {}
    for net, value in values.items():
        if net.startswith('<const'):
            continue
        table.setdefault(value, []).append((net, 0))
        table.setdefault(value ^ mask, []).append((net, 1))
    return table


def fanout_closure(simulator, nets):
    """Nets that the given nets reach through combinational cells."""
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        for instance, pin in simulator.loads.get(net, []):
            cell_name, pins = simulator.netlist.instances[instance]
            cell = simulator.cells[cell_name]
            if cell.sequential or instance in simulator.registers:
                continue
            for output in cell.outputs:
                if output in pins and pins[output] not in seen:
                    seen.add(pins[output])
                    stack.append(pins[output])
    return seen


def register_output(simulator, key):
    """Output net and its polarity (1 = complement) of the register named key."""
    for name, (cell, pins) in simulator.registers.items():
        if register_key(name) == key:
            outputs = simulator.register_outputs(cell, simulator.mask)
            for pin, value in outputs.items():
                if pin in pins:
                    return name, pins[pin], 0 if value == simulator.mask else 1
    raise SystemExit(f'FAIL register {key} is not in the netlist')


def describe(simulator, net):
    driver = simulator.drivers.get(net)
    if driver is None:
        return 'port' if net in simulator.netlist.inputs else 'undriven'
    instance, pin = driver
    return f'{simulator.netlist.instances[instance][0]} {instance}/{pin}'


def complement_source(simulator, values, net, loads, mask):
    """Ways to get the complement of net: a spare gate on its driver's inputs,
    an existing net outside the moved loads' fanout, or a spare inverter after
    it, fastest first."""
    target = values[net] ^ mask
    sources = []
    driver = simulator.drivers.get(net)
    if driver is not None:
        instance, _ = driver
        cell_name, pins = simulator.netlist.instances[instance]
        cell = simulator.cells[cell_name]
        inputs = [pins[pin] for pin in cell.inputs if pin in pins and not pins[pin].startswith('<const')]
        for gate, function in SPARE_GATES.items():
            for first in range(len(inputs)):
                for second in range(first + 1, len(inputs)):
                    a, b = inputs[first], inputs[second]
                    if function(values[a], values[b], mask) == target:
                        sources.append(('gate', gate, a, b))
    outputs = []
    for instance, _ in loads:
        cell_name, pins = simulator.netlist.instances[instance]
        outputs += [pins[pin] for pin in simulator.cells[cell_name].outputs if pin in pins]
    ahead = fanout_closure(simulator, outputs) | set(outputs)
    for other, value in values.items():
        if value == target and other != net and not other.startswith('<const') and other not in ahead:
            sources.append(('net', other))
    sources.append(('inverter', net))
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--b0-netlist', required=True)
    parser.add_argument('--libs', required=True, nargs='+')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--parameters', required=True)
    args = parser.parse_args()

    cells = read_liberty(args.libs)
    netlist = Netlist(args.netlist)
    simulator = Simulator(netlist, cells, WIDTH)
    mask = simulator.mask
    draw = Draw(WIDTH, SEED, fixed={'scan_en': 0})
    values = simulator.run(draw)
    table = signatures(values, mask)
    signals = Arbiter(draw, mask).compute()
    report = []
    failures = []

    def found(name):
        return sorted(table.get(signals[name], []))

    def roots_of(nets):
        names = {net for net, _ in nets}
        return [(net, polarity) for net, polarity in nets
                if not (fanout_closure(simulator, [n for n in names if n != net]) & {net})]

    # ------------------------------------------------------------------------
    # Rule 1: the age bit
    # ------------------------------------------------------------------------
    age = found('older0')
    roots = roots_of(age)
    report.append(f'older0: {len(age)} equal nets, {len(roots)} not behind another')
    for net, polarity in age:
        mark = 'root' if (net, polarity) in roots else 'behind'
        report.append(f'  {net:<40} {"inverted" if polarity else "true":<9} {mark:<7} {describe(simulator, net)}')
    if not roots:
        failures.append('no net equals older0 or its complement')
    if len({polarity for _, polarity in roots}) > 1:
        failures.append('the age nets differ in polarity')

    # ------------------------------------------------------------------------
    # Rule 2: credit registers, fill beat and reset
    # ------------------------------------------------------------------------
    credits = {}
    for index in range(2):
        instance, net, polarity = register_output(simulator, f'u_arbiter.credit{index}')
        loads = [f'{i}/{p}' for i, p in simulator.loads.get(net, [])]
        credits[index] = (instance, net, polarity)
        report.append(f'credit{index}: {instance} drives {net} ({"inverted" if polarity else "true"}), '
                      f'loads {" ".join(loads)}')

    choices = {}
    for name in ['fill_grant', 'fill_request', 'reset_n']:
        nets = found(name)
        report.append(f'{name}: {len(nets)} equal nets')
        for net, polarity in nets[:6]:
            report.append(f'  {net:<40} {"inverted" if polarity else "true":<9} {describe(simulator, net)}')
        choices[name] = nets
    if not (choices['fill_grant'] and choices['fill_request']):
        failures.append('fill_grant or fill_request is not found')

    # ------------------------------------------------------------------------
    # Loads to move, one at a time against B0's netlist
    # ------------------------------------------------------------------------
    # A net may also serve logic outside the arbiter (synthesis shares the
    # age comparison with the miss unit's), so each load is moved alone. It
    # is kept when everything that it changes also differs in B0.
    b0 = Simulator(Netlist(args.b0_netlist), cells, WIDTH)
    b0_values = b0.run(draw)
    common = [point for point in b0.compare if point in simulator.compare]
    b0_changes = {point for point in common
                  if values[simulator.compare[point]] != b0_values[b0.compare[point]]}

    def changed(moves, overrides):
        trial = Simulator(rewired(netlist, moves), cells, WIDTH)
        trial_values = trial.run(draw, overrides)
        return {point for point in common
                if trial_values[trial.compare[point]] != values[simulator.compare[point]]}, trial, trial_values

    def functional_loads(net):
        loads = []
        for instance, pin in simulator.loads.get(net, []):
            cell_name = netlist.instances[instance][0]
            if cell_name.startswith('SDF') and pin in ('SE', 'SI'):
                continue
            loads.append((instance, pin))
        return loads

    substitutes = []
    for net, polarity in roots:
        substitutes.append(('age', net, polarity, signals['first0']))
    for index in range(2):
        instance, net, polarity = credits[index]
        substitutes.append((f'credit{index}', net, polarity, signals[f'credit{index}_b0']))

    moves = {}
    overrides = {}
    kept = {}
    event_loads = []
    for name, net, polarity, value in substitutes:
        new_net = f'<{name}:{net}>'
        function = (lambda x: (lambda v: x))(value ^ (mask if polarity else 0))
        for load in functional_loads(net):
            effect, _, _ = changed({load: new_net}, {new_net: function})
            outside = effect - b0_changes
            if effect and not outside:
                verdict = 'moved'
                moves[load] = new_net
                overrides[new_net] = function
                kept.setdefault((name, net, polarity), []).append(load)
                if name == 'age' and any(point.startswith('u_apb.') for point in effect):
                    event_loads.append(load)
                    verdict = 'moved, towards the event counters'
            else:
                verdict = 'kept'
            example = f', such as {sorted(outside)[0]}' if outside else ''
            units = sorted({point.split('.')[0].split('/')[0] for point in effect})
            example += f', in {" ".join(units)}'
            report.append(f'{name} load {load[0]}/{load[1]}: {verdict}, changes {len(effect)} points, '
                          f'{len(outside)} of them equal in B0{example}')
        if (name, net, polarity) not in kept:
            failures.append(f'no load of {net} ({name}) is moved')

    # ------------------------------------------------------------------------
    # Complements that the single gate before each moved load needs
    # ------------------------------------------------------------------------
    # A patch gate inverts, so a net whose loads move is fed from the
    # complement of its own A0 value.
    complements = {}
    for (name, net, polarity), loads in kept.items():
        sources = complement_source(simulator, values, net, loads, mask)
        complements[name] = sources[0]
        report.append(f'{name} complement: {" ".join(sources[0])}'
                      + (f' ({len(sources) - 1} other ways)' if len(sources) > 1 else ''))

    # ------------------------------------------------------------------------
    # Both rules together against B0
    # ------------------------------------------------------------------------
    effect, trial, patched = changed(moves, overrides)
    differ = [point for point in common
              if patched[trial.compare[point]] != b0_values[b0.compare[point]]]
    register_points = 0
    grant = request = None
    if choices['fill_grant'] and choices['fill_request']:
        grant = roots_of(choices['fill_grant'])[0]
        request = roots_of(choices['fill_request'])[0]
        fill_wait = (patched[request[0]] ^ (mask if request[1] else 0)) \
            & (patched[grant[0]] ^ (0 if grant[1] else mask))
        count = signals['count']
        fill_grant = patched[grant[0]] ^ (mask if grant[1] else 0)
        keep = (fill_wait ^ mask) & fill_grant & signals['fill_both']
        carry = mask
        expected = {}
        for k in range(3):
            expected[f'u_arbiter.fill_wait_count[{k}]'] = signals['reset_n'] & (
                (fill_wait & (count[k] ^ carry)) | (keep & count[k]))
            carry &= count[k]
        b0_registers = {register_key(point.rsplit('/', 1)[0]): point.rsplit('/', 1)[0]
                        for point in b0.compare if point.endswith('/D')}
        for register, value in expected.items():
            if register not in b0_registers:
                failures.append(f'B0 netlist has no register {register}')
                continue
            point = f'{b0_registers[register]}/D'
            register_points += 1
            if b0_values[b0.compare[point]] != value:
                differ.append(point)
    new_registers = ('fill_wait_count',)
    only_b0 = [point for point in b0.compare
               if point not in simulator.compare and not any(name in point for name in new_registers)]
    report.append(f'substitution check: {len(common)} points compared with B0 plus {register_points} new registers, '
                  f'{len(differ)} differ, {len(only_b0)} B0 points without a partner')
    for point in differ[:20]:
        report.append(f'  differs: {point}')
    for point in only_b0[:20]:
        report.append(f'  no partner: {point}')
    if differ:
        failures.append(f'{len(differ)} points differ from B0 after substitution')
    if only_b0:
        failures.append(f'{len(only_b0)} B0 points have no A0 partner')

    # Register outputs that the patches read
    pending_registers = [f'u_miss.{name}[{b}]' for name in ('received', 'written') for b in range(2)]
    for key in ['u_rst_sync_core.stage2'] + pending_registers + \
               [f'u_deliver{i}.occupancy[{b}]' for i in range(2) for b in range(3)]:
        register_output(simulator, key)

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------
    with open(args.report, 'w') as out:
        out.write('\n'.join(report) + '\n')
        for failure in failures:
            out.write(f'FAIL {failure}\n')
        if not failures:
            out.write('PASS nets found and substitution matches B0\n')
    print('\n'.join(report))
    if failures:
        for failure in failures:
            print(f'FAIL {failure}')
        sys.exit(1)

    def tcl_list(items):
        return '{' + ' '.join('{' + ' '.join(str(x) for x in item) + '}' for item in items) + '}'

    def load_list(loads):
        return '{' + ' '.join('{' + f'{instance} {pin}' + '}' for instance, pin in loads) + '}'

    with open(args.tcl, 'w') as out:
        out.write('# Written by eco/match_nets.py: A0 nets by function, as {net inverted}\n')
        out.write('# and, for a net whose loads move, {net inverted {{instance pin} ..}}\n')
        for name in ['age', 'credit0', 'credit1']:
            entries = [(net, polarity, load_list(loads)) for (which, net, polarity), loads in kept.items()
                       if which == name]
            out.write(f'set match({name}) {tcl_list(entries)}\n')
            out.write(f'set complement({name}) {{{" ".join(complements[name])}}}\n')
        out.write(f'set match(age_event_loads) {load_list(event_loads)}\n')
        for index in range(2):
            for bit in range(3):
                _, net, polarity = register_output(simulator, f'u_deliver{index}.occupancy[{bit}]')
                out.write(f'set match(occupancy{index}\\[{bit}\\]) {tcl_list([(net, polarity)])}\n')
        _, net, polarity = register_output(simulator, 'u_rst_sync_core.stage2')
        out.write(f'set match(reset_n) {tcl_list([(net, polarity)])}\n')
        for name in ('received', 'written'):
            for bit in range(2):
                _, net, polarity = register_output(simulator, f'u_miss.{name}[{bit}]')
                out.write(f'set match({name}\\[{bit}\\]) {tcl_list([(net, polarity)])}\n')
        out.write(f'set match(fill_grant) {tcl_list([grant])}\n')
        out.write(f'set match(fill_request) {tcl_list([request])}\n')

    # Polarities and sources, for the patches
    # Source codes of the patch modules: 0 a net, 1 to 3 a spare gate, 4 an inverter
    def source_kind(name):
        source = complements[name]
        if source[0] == 'gate':
            return 1 + list(SPARE_GATES).index(source[1])
        return {'net': 0, 'inverter': 4}[source[0]]

    occupancy_inverted = {register_output(simulator, f'u_deliver{i}.occupancy[{b}]')[2]
                          for i in range(2) for b in range(3)}
    if len(occupancy_inverted) > 1:
        raise SystemExit('FAIL the occupancy registers differ in polarity')
    pending_inverted = {register_output(simulator, key)[2] for key in pending_registers}
    if len(pending_inverted) > 1:
        raise SystemExit('FAIL the received and written registers differ in polarity')
    credit_kinds = {source_kind('credit0'), source_kind('credit1')}
    if len(credit_kinds) > 1 or credit_kinds - {0, 4}:
        raise SystemExit('FAIL the credits need complements that the fill patch does not build')
    with open(args.parameters, 'w') as out:
        out.write(f'conflict AGE_INVERTED={roots[0][1]} AGE_SOURCE={source_kind("age")} '
                  f'OCCUPANCY_INVERTED={occupancy_inverted.pop()}\n')
        out.write(f'fill CREDIT_INVERTED={credits[0][2]} CREDIT_SOURCE={credit_kinds.pop()} '
                  f'GRANT_INVERTED={grant[1]} REQUEST_INVERTED={request[1]} '
                  f'RESET_INVERTED={register_output(simulator, "u_rst_sync_core.stage2")[2]} '
                  f'PENDING_INVERTED={pending_inverted.pop()}\n')


if __name__ == '__main__':
    main()
