#!/usr/bin/env python3
# ============================================================================
# match_d0.py : C0 nets and pins that the D0 patch reads and moves
# ============================================================================
import argparse
import random
import re
import sys

from match_nets import register_output
from netlist_sim import Draw, Netlist, Simulator, read_liberty, register_key, rewired

WIDTH = 2048
SEED = 'd0'

# Register outputs that the patch reads, by patch port
REGISTERS = {
    'core_reset_in':     'u_rst_sync_core.stage2',
    'apb_reset_in':      'u_rst_sync_apb.stage2',
    'apb_reset_core_in': 'u_apb.u_sync_apb_reset.stage2',
    'core_reset_apb_in': 'u_apb.u_sync_core_reset.stage2',
    'request_in':        'u_apb.u_sync_request.stage2',
    'acknowledge_in':    'u_apb.acknowledge',
    'pending_in':        'u_apb.pending',
    'ready_in':          'u_apb.apb_pready',
    'request_apb_in':    'u_apb.request',
    'acknowledge_apb_in': 'u_apb.u_sync_acknowledge.stage2',
}

PARAMETERS = {
    'CORE_RESET_INVERTED':     'core_reset_in',
    'APB_RESET_INVERTED':      'apb_reset_in',
    'APB_RESET_CORE_INVERTED': 'apb_reset_core_in',
    'CORE_RESET_APB_INVERTED': 'core_reset_apb_in',
    'REQUEST_INVERTED':        'request_in',
    'ACKNOWLEDGE_INVERTED':    'acknowledge_in',
    'PENDING_INVERTED':        'pending_in',
    'READY_INVERTED':          'ready_in',
    'REQUEST_APB_INVERTED':    'request_apb_in',
    'ACKNOWLEDGE_APB_INVERTED': 'acknowledge_apb_in',
}

# D0 registers that C0 lacks, drawn by name for both netlists
NEW_REGISTERS = ['u_apb.flush', 'u_apb.flush_owned', 'u_apb.flush_wanted', 'u_apb.request_stale',
                 'u_apb.flushed', 'u_apb.u_sync_flush.stage1', 'u_apb.u_sync_flush.stage2',
                 'u_apb.u_sync_flushed.stage1', 'u_apb.u_sync_flushed.stage2', 'u_apb.deferred']

# Patch outputs by the function and polarity of the C0 net a pin leaves
TARGETS = {
    ('core_in_reset', 0): 'core_blocked',
    ('core_in_reset', 1): 'core_blocked_n',
    ('immediate', 0):     'immediate',
    ('immediate', 1):     'immediate_n',
    ('core_register', 0): 'core_register_out',
    ('core_register', 1): 'core_register_n',
    ('take', 0):          'take',
    ('take', 1):          'take_n',
    ('apb_reset_core', 1): 'service_block',
    ('core_reset', 1):    'zero',
    ('hold', 0):          'not_service',
    ('hold', 1):          'service',
    ('acknowledge', 0):   'acknowledge_next',
}


class LeanDraw(Draw):
    """Draw whose third quarter holds the register file's registers mostly
    low and whose last quarter holds them mostly high, so that rare
    combinations of its handshake state are drawn as well."""

    def __call__(self, kind, name):
        value = super().__call__(kind, name)
        key = register_key(self.alias.get(name, name))
        if kind == 'register' and key.startswith('u_apb.'):
            quarter = self.width // 4
            lean = random.Random(f'{self.seed}/lean/{key}')
            low = lean.getrandbits(quarter) << (2 * quarter)
            high = lean.getrandbits(quarter) << (3 * quarter)
            keep = ((1 << (2 * quarter)) - 1) | low | (((1 << quarter) - 1) << (3 * quarter))
            value = (value & keep) | high
        return value


def read_records(paths):
    alias = {}
    inverted = set()
    for path in paths:
        with open(path) as records:
            for line in records:
                words = line.split()
                if words and words[0] == 'register':
                    alias[words[1]] = words[2]
                    if words[5] == 'inverted':
                        inverted.add(words[1])
    return alias, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--d0-netlist', required=True)
    parser.add_argument('--libs', required=True, nargs='+')
    parser.add_argument('--records', required=True, nargs='+')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--parameters', required=True)
    args = parser.parse_args()

    cells = read_liberty(args.libs)
    netlist = Netlist(args.netlist)
    c0 = Simulator(netlist, cells, WIDTH)
    d0 = Simulator(Netlist(args.d0_netlist), cells, WIDTH)
    mask = c0.mask
    alias, inverted = read_records(args.records)
    # Upper address bits mostly low, so that mapped offsets are common
    bias = random.Random(SEED)
    fixed = {'scan_en': 0}
    for bit in range(5, 12):
        fixed[f'apb_paddr[{bit}]'] = bias.getrandbits(WIDTH) & bias.getrandbits(WIDTH) & bias.getrandbits(WIDTH)
    draw = LeanDraw(WIDTH, SEED, fixed=fixed, alias=alias)

    def c0_draw(kind, name):
        value = draw(kind, name)
        return value ^ mask if kind == 'register' and name in inverted else value

    values = c0.run(c0_draw)
    report = []
    failures = []

    # ------------------------------------------------------------------------
    # Patch inputs
    # ------------------------------------------------------------------------
    inputs = {}
    for port, key in REGISTERS.items():
        _, net, polarity = register_output(c0, key)
        inputs[port] = (net, polarity)
        report.append(f'{port:<18} {key:<32} {net} {"inverted" if polarity else "true"}')

    def true_value(port):
        net, polarity = inputs[port]
        return values[net] ^ (mask if polarity else 0)

    # The APB select and enable after their input buffers
    for port, name in (('select_in', 'apb_psel'), ('enable_in', 'apb_penable'),
                       ('address_in[2]', 'apb_paddr[2]'), ('address_in[3]', 'apb_paddr[3]'),
                       ('address_in[4]', 'apb_paddr[4]')):
        nets = [net for net in c0.loads if net != name and values.get(net) == values[name]
                and net in c0.drivers and c0.netlist.instances[c0.drivers[net][0]][0].startswith('BUF')
                and c0.netlist.instances[c0.drivers[net][0]][1].get('A') == name]
        if len(nets) != 1:
            failures.append(f'{name} has no single input buffer')
            continue
        inputs[port] = (nets[0], 0)
        report.append(f'{port:<18} {name:<32} {nets[0]} true')
    if failures:
        finish(args, report, failures)

    # ------------------------------------------------------------------------
    # Functions whose pins move, and their candidate pins
    # ------------------------------------------------------------------------
    core_reset_n = true_value('core_reset_in')
    apb_reset_n_core = true_value('apb_reset_core_in')
    core_in_reset = true_value('core_reset_apb_in') ^ mask
    select = values[inputs['select_in'][0]]
    enable = values[inputs['enable_in'][0]]
    take = select & (enable ^ mask)
    address = [values[f'apb_paddr[{bit}]'] for bit in range(12)]
    write = values['apb_pwrite']
    index7 = address[2] & address[3] & address[4]
    mapped = (address[5] | address[6] | address[7] | address[8] | address[9] | address[10] | address[11]) ^ mask
    core_register = (address[2] ^ mask) & address[3] & address[4] ^ mask
    read_only_write = write & (address[3] | address[4]) & (index7 ^ mask)
    immediate_c0 = (mapped ^ mask) | read_only_write | (core_register & core_in_reset)
    not_service = ((true_value('request_in') ^ true_value('acknowledge_in')) & apb_reset_n_core) ^ mask
    hold = not_service & core_reset_n
    functions = {'core_in_reset': core_in_reset, 'take': take, 'immediate': immediate_c0,
                 'core_register': core_register,
                 'apb_reset_core': apb_reset_n_core, 'core_reset': core_reset_n, 'hold': hold}

    def carried(net, function):
        value = values.get(net)
        if value == function:
            return 0
        if value == function ^ mask:
            return 1
        return None

    # The read data's fan-in cones, through logic alone
    read_cone = set()
    stack = []
    for name in c0.registers:
        if register_key(alias.get(name, name)).startswith('u_apb.core_read_data['):
            stack.append(c0.netlist.instances[name][1]['D'])
    while stack:
        net = stack.pop()
        driver = c0.drivers.get(net)
        if driver is None or driver[0] in c0.registers:
            continue
        instance = driver[0]
        if instance in read_cone:
            continue
        read_cone.add(instance)
        cell_name, pins = c0.netlist.instances[instance]
        stack.extend(pins[pin] for pin in cells[cell_name].inputs if pin in pins)

    candidates = {}
    for function_name, function in functions.items():
        for net in c0.loads:
            polarity = carried(net, function)
            if polarity is None:
                continue
            for instance, pin in c0.loads[net]:
                cell_name, pins = c0.netlist.instances[instance]
                cell = cells[cell_name]
                if instance in c0.registers and pin != 'D':
                    continue
                # Buffers and inverters pass the function on; their loads count
                if not cell.sequential and all(carried(pins.get(out), function) is not None
                                               for out in cell.outputs if out in pins):
                    continue
                if function_name in ('core_reset', 'hold') and instance not in read_cone:
                    continue
                # The hold term's own gate stays, since registers outside the read data share it
                if function_name == 'core_reset' and any(carried(pins.get(out), hold) is not None
                                                         for out in cell.outputs if out in pins):
                    continue
                target = TARGETS.get((function_name, polarity))
                if target is None:
                    continue
                candidates[(instance, pin)] = (function_name, net, polarity, target)
    # The acknowledgement no longer follows the request whenever it is not
    # serviced, so its data input takes the patch's next state
    for name in c0.registers:
        if register_key(alias.get(name, name)) == 'u_apb.acknowledge':
            net = c0.netlist.instances[name][1]['D']
            candidates[(name, 'D')] = ('acknowledge', net, 0, 'acknowledge_next')

    # The C0 net of the former service gate, which the service pins turn into
    # D0's not-service term
    nets = [net for net in c0.drivers if carried(net, not_service) == 0]
    if len(nets) != 1:
        failures.append(f'the not-service term is on {len(nets)} nets, not one')
        finish(args, report, failures)
    inputs['not_service_in'] = (nets[0], 0)
    report.append(f'not_service_in     {"(service gate)":<32} {nets[0]} true')
    # The true resets, request and acknowledgement on the core side, from the
    # lightest buffer or inverter
    # of the block itself that gives each, since the spare cells of B0 and C0
    # lie further out
    for port, function in (('apb_reset_core_true_in', apb_reset_n_core), ('core_reset_true_in', core_reset_n),
                           ('request_true_in', true_value('request_in')),
                           ('acknowledge_true_in', true_value('acknowledge_in'))):
        nets = [net for net in c0.drivers if carried(net, function) == 0 and
                netlist.instances[c0.drivers[net][0]][0].startswith(('BUF', 'INV')) and
                not c0.drivers[net][0].startswith('spare_')]
        if not nets:
            failures.append(f'no buffer or inverter gives {port}')
            finish(args, report, failures)
        net = min(nets, key=lambda name: (len(c0.loads.get(name, [])), name))
        inputs[port] = (net, 0)
        report.append(f'{port:<18} {"(buffered)":<32} {net} true, {len(c0.loads.get(net, []))} loads')
    nets = [net for net in c0.drivers if carried(net, immediate_c0) == 0]
    if len(nets) != 1:
        failures.append(f'the immediate error is on {len(nets)} nets, not one')
        finish(args, report, failures)
    inputs['immediate_in'] = (nets[0], 0)
    report.append(f'immediate_in       {"(immediate error)":<32} {nets[0]} true')

    for point, (function_name, net, polarity, target) in sorted(candidates.items()):
        report.append(f'candidate {point[0]}/{point[1]} on {net} ({"~" if polarity else ""}{function_name}) '
                      f'-> {target}')

    # ------------------------------------------------------------------------
    # D0 target and trial substitutions
    # ------------------------------------------------------------------------
    d0_values = d0.run(draw)
    # Drawn under the D0 instance names, whose flop suffix the draw may keep
    d0_instance = {}
    for name in d0.registers:
        d0_instance.setdefault(re.sub(r'\$_\w+_$', '', name), name)
    missing_new = [name for name in NEW_REGISTERS if name not in d0_instance]
    if missing_new:
        failures.append('registers missing from the D0 netlist: ' + ' '.join(missing_new))
        finish(args, report, failures)
    new = {name: draw('register', d0_instance[name]) for name in NEW_REGISTERS}
    ready = true_value('ready_in')
    pending = true_value('pending_in')
    blocked = core_in_reset | (new['u_apb.u_sync_flush.stage2'] & (new['u_apb.flushed'] ^ mask))
    stale = new['u_apb.request_stale']
    flush = new['u_apb.flush']
    wanted = new['u_apb.flush_wanted']
    owned = new['u_apb.flush_owned']
    flushed = new['u_apb.flushed']
    flush_apb = new['u_apb.u_sync_flush.stage2']
    flushed_core = new['u_apb.u_sync_flushed.stage2']
    deferred = new['u_apb.deferred']
    request = true_value('request_in')
    acknowledge = true_value('acknowledge_in')
    request_apb = true_value('request_apb_in')
    acknowledge_apb = true_value('acknowledge_apb_in')
    apb_reset_n = true_value('apb_reset_in')
    N = lambda value: value ^ mask
    immediate_d0 = (mapped ^ mask) | read_only_write | (core_register & blocked)
    take_d0 = (select & N(enable)) | (select & enable & deferred)
    orphan = select & enable & N(ready) & N(pending) & N(deferred)
    service_block = N(apb_reset_n_core) | N(core_reset_n) | stale | flush | wanted
    outputs = {
        'not_service':    service_block | N(request ^ acknowledge),
        'service':        N(service_block | N(request ^ acknowledge)),
        'acknowledge_next': apb_reset_n_core & N(flush & flushed_core) &
                            ((service_block & acknowledge) | (N(service_block) & request)),
        'core_blocked':   blocked,
        'core_blocked_n': N(blocked),
        'take':           take_d0 | orphan,
        'take_n':         N(take_d0 | orphan),
        'core_register_out': core_register | orphan,
        'core_register_n': N(core_register | orphan),
        'immediate':      immediate_d0 | orphan,
        'immediate_n':    N(immediate_d0 | orphan),
        'service_block':  service_block,
        'zero':           0,
    }

    # Next state of the registers that C0 lacks, as the patch builds it,
    # against the D0 netlist
    launch = N(flush) & N(flushed_core) & apb_reset_n_core & (wanted | (N(core_reset_n) & N(owned)))
    next_state = {
        'u_apb.flush': apb_reset_n_core & (launch | (N(flushed_core) & flush)),
        'u_apb.flush_owned': N(core_reset_n) & apb_reset_n_core & (launch | owned),
        'u_apb.flush_wanted': N(launch) & ((N(core_reset_n) & N(owned)) | wanted),
        'u_apb.request_stale': N(apb_reset_n_core) | (request & stale),
        'u_apb.flushed': N(apb_reset_n) | flush_apb,
        'u_apb.deferred': apb_reset_n & take_d0 & N(immediate_d0) & core_register & (acknowledge_apb ^ request_apb),
        'u_apb.u_sync_flush.stage1': flush,
        'u_apb.u_sync_flush.stage2': new['u_apb.u_sync_flush.stage1'],
        'u_apb.u_sync_flushed.stage1': flushed,
        'u_apb.u_sync_flushed.stage2': new['u_apb.u_sync_flushed.stage1'],
    }
    for register, value in next_state.items():
        data = d0_values[d0.netlist.instances[d0_instance[register]][1]['D']]
        if data != value:
            failures.append(f'{register}: the patch next state differs from D0 on {bin(data ^ value).count("1")} patterns')
    report.append(f'{len(next_state)} new registers: the patch next state checked against D0')
    overrides = {f'<d0_{name}>': (lambda value: lambda known: value)(value) for name, value in outputs.items()}

    def move_net(target):
        return target[4:] if target.startswith('net:') else f'<d0_{target}>'

    def key(point):
        instance, pin = point.rsplit('/', 1)
        return f'{register_key(alias.get(instance, instance))}/{pin}'

    d0_points = {key(point): net for point, net in d0.compare.items()}

    # Trials simulate only the logic that the candidate pins reach, with
    # every other net at its C0 value; the kept moves are then checked on the
    # whole netlist
    region = set()
    stack = [instance for instance, _ in candidates]
    while stack:
        instance = stack.pop()
        if instance in region:
            continue
        region.add(instance)
        if instance in c0.registers:
            continue
        cell_name, pins = netlist.instances[instance]
        for out in cells[cell_name].outputs:
            if out in pins:
                stack.extend(load for load, _ in c0.loads.get(pins[out], []))
    part = Netlist.__new__(Netlist)
    part.path = netlist.path
    part.assigns = []
    part.instances = {instance: netlist.instances[instance] for instance in region}
    driven = set()
    read = set()
    for instance in region:
        cell_name, pins = netlist.instances[instance]
        for pin, net in pins.items():
            (driven if pin in cells[cell_name].outputs else read).add(net)
    part.inputs = sorted(net for net in read - driven if not net.startswith('<const'))
    part.outputs = [port for port in netlist.outputs if port in driven]
    report.append(f'{len(region)} cells reached from the candidate pins')

    def part_draw(kind, name):
        if kind == 'port':
            return values.get(name, 0)
        if kind == 'source':
            return values[c0.sources_by_point[name]] if name in c0.sources_by_point else draw(kind, name)
        return c0_draw(kind, name)

    c0.sources_by_point = {point: net for net, point in c0.sources.items()}

    def mismatches(moved, whole=False):
        moves = {point: move_net(candidates[point][3]) for point in moved}
        if whole:
            trial = Simulator(rewired(netlist, moves), cells, WIDTH)
            trial_values = trial.run(c0_draw, overrides)
        else:
            trial = Simulator(rewired(part, moves), cells, WIDTH)
            trial_values = trial.run(part_draw, overrides)
        differ = []
        for point, net in trial.compare.items():
            instance = point.rsplit('/', 1)[0]
            flip = mask if instance in inverted and point.endswith('/D') else 0
            partner = d0_points.get(key(point))
            if partner is not None and trial_values[net] ^ flip != d0_values[partner]:
                differ.append(key(point))
        return sorted(differ)

    # Pins of the core reset and core_in_reset move first, the service pins
    # are added one by one; a pin changes side while that lowers the count
    moved = {point for point, entry in candidates.items() if entry[0] != 'apb_reset_core'}
    differ = mismatches(moved)
    report.append(f'all but the service pins moved: {len(differ)} points differ')
    for round_number in range(4):
        changed = False
        for point in sorted(candidates):
            trial = moved ^ {point}
            trial_differ = mismatches(trial)
            if len(trial_differ) < len(differ):
                moved, differ, changed = trial, trial_differ, True
                report.append(f'round {round_number}: {"moves" if point in moved else "keeps"} '
                              f'{point[0]}/{point[1]}, {len(differ)} points differ')
        if not changed or not differ:
            break
    # A buffer or inverter whose loads all move to one target moves instead,
    # at its input, to the target of the input's polarity. A buffer whose
    # loads mostly move does so too, and its other loads go back to the net
    # that it buffers.
    lifted = True
    while lifted and not differ:
        lifted = False
        by_net = {}
        for point in moved:
            if candidates[point][0] != 'back':
                by_net.setdefault(candidates[point][1], []).append(point)
        for net, points in sorted(by_net.items()):
            targets = {candidates[point][3] for point in points}
            driver = c0.drivers.get(net)
            loads = c0.loads.get(net, [])
            if len(targets) != 1 or driver is None or len(points) < 2:
                continue
            instance, _ = driver
            cell_name, pins = netlist.instances[instance]
            if not cell_name.startswith(('BUF', 'INV')) or 'A' not in pins:
                continue
            rest = [load for load in loads if load not in points]
            if rest and (not cell_name.startswith('BUF') or 2 * len(rest) > len(loads)):
                continue
            function_name = candidates[points[0]][0]
            polarity = carried(pins['A'], functions[function_name]) if function_name in functions else None
            target = TARGETS.get((function_name, polarity))
            if target is None:
                continue
            candidates[(instance, 'A')] = (function_name, pins['A'], polarity, target)
            for load in rest:
                candidates[load] = ('back', net, 0, f'net:{pins["A"]}')
            trial = (moved - set(points)) | {(instance, 'A')} | set(rest)
            if not mismatches(trial):
                moved = trial
                lifted = True
                report.append(f'{instance}/A moves to {target} in place of {len(points)} of the '
                              f'{len(loads)} loads of {net}')
                break
    differ = mismatches(moved, whole=True)
    for point in differ[:20]:
        failures.append(f'{point} differs from D0 after the moves')

    compared = [point for point in c0.compare if key(point) in d0_points]
    missing = [point for point in d0.compare if key(point) not in {key(p) for p in c0.compare}]
    report.append(f'{len(compared)} C0 points compared with D0 on {WIDTH} patterns, {len(differ)} differ; '
                  f'{len(missing)} D0 points of the new registers are left to the equivalence proof')
    for point in sorted(moved):
        function_name, net, polarity, target = candidates[point]
        report.append(f'move {point[0]}/{point[1]} from {net} to {target}')
    kept = sorted(set(candidates) - moved)
    for point in kept:
        report.append(f'keep {point[0]}/{point[1]} on {candidates[point][1]}')
    if failures:
        finish(args, report, failures)

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------
    def tcl_name(port):
        return port.replace('[', '\\[').replace(']', '\\]')

    with open(args.tcl, 'w') as out:
        out.write('# Written by eco/match_d0.py: C0 nets and pins of the D0 patch\n')
        for port, (net, polarity) in inputs.items():
            out.write(f'set d0_input({tcl_name(port)}) {{{net} {polarity}}}\n')
        by_target = {}
        existing = []
        for point in sorted(moved):
            target = candidates[point][3]
            if target == 'not_service':
                target = 'net:' + inputs['not_service_in'][0]
            if target.startswith('net:'):
                existing.append('{' + f'{point[0]} {point[1]} {target[4:]}' + '}')
            else:
                by_target.setdefault(target, []).append(point)
        for target, points in sorted(by_target.items()):
            words = ' '.join('{' + f'{instance} {pin}' + '}' for instance, pin in points)
            out.write(f'set d0_loads({target}) {{{words}}}\n')
        out.write(f'set d0_moves {{{" ".join(existing)}}}\n')

    with open(args.parameters, 'w') as out:
        words = [f'{parameter}={inputs[port][1]}' for parameter, port in PARAMETERS.items()]
        out.write('handshake ' + ' '.join(words) + '\n')
    finish(args, report, failures)


def finish(args, report, failures):
    with open(args.report, 'w') as out:
        out.write('\n'.join(report) + '\n')
        for failure in failures:
            out.write(f'FAIL {failure}\n')
        if not failures:
            out.write('PASS C0 with the moved pins gives the D0 next state of every C0 register\n')
    print('\n'.join(report))
    for failure in failures:
        print(f'FAIL {failure}')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
