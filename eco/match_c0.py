#!/usr/bin/env python3
# ============================================================================
# match_c0.py : find the B0 nets that the C0 patches use
# ============================================================================
import argparse
import random
import sys

from match_nets import register_output
from netlist_sim import Draw, Netlist, Simulator, read_liberty, rewired

WIDTH = 1024
SEED = 'c0'

# Register outputs that the register patch reads, by patch port
REGISTERS = {
    'held_register_in[0]': 'u_apb.held_register[0]',
    'held_register_in[1]': 'u_apb.held_register[1]',
    'held_register_in[2]': 'u_apb.held_register[2]',
    'held_write_in':       'u_apb.held_write',
    'held_data_in[0]':     'u_apb.held_data[0]',
    'held_data_in[1]':     'u_apb.held_data[1]',
    'request_in':          'u_apb.u_sync_request.stage2',
    'acknowledge_in':      'u_apb.acknowledge',
    'apb_reset_in':        'u_apb.u_sync_apb_reset.stage2',
    'reset_in':            'u_rst_sync_core.stage2',
}

PARAMETER_GROUPS = {
    'HELD_REGISTER_INVERTED': ['held_register_in[0]', 'held_register_in[1]', 'held_register_in[2]'],
    'HELD_WRITE_INVERTED':    ['held_write_in'],
    'HELD_DATA_INVERTED':     ['held_data_in[0]', 'held_data_in[1]'],
    'REQUEST_INVERTED':       ['request_in'],
    'ACKNOWLEDGE_INVERTED':   ['acknowledge_in'],
    'APB_RESET_INVERTED':     ['apb_reset_in'],
    'RESET_INVERTED':         ['reset_in'],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--libs', required=True, nargs='+')
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--parameters', required=True)
    args = parser.parse_args()

    cells = read_liberty(args.libs)
    netlist = Netlist(args.netlist)
    simulator = Simulator(netlist, cells, WIDTH)
    mask = simulator.mask
    NOT = lambda value: value ^ mask

    # Upper address bits mostly low, so that mapped offsets are common
    bias = random.Random(SEED)
    fixed = {'scan_en': 0}
    for bit in range(5, 12):
        fixed[f'apb_paddr[{bit}]'] = bias.getrandbits(WIDTH) & bias.getrandbits(WIDTH) & bias.getrandbits(WIDTH)
    draw = Draw(WIDTH, SEED, fixed=fixed)
    values = simulator.run(draw)
    report = []
    failures = []

    def equal_nets(value):
        return sorted((net, polarity) for net, known in values.items() if not net.startswith('<const')
                      for polarity in (0, 1) if known == value ^ (mask if polarity else 0))

    # ------------------------------------------------------------------------
    # APB decode: offset 0x01C is unmapped in B0
    # ------------------------------------------------------------------------
    address = [values[f'apb_paddr[{bit}]'] for bit in range(12)]
    write = values['apb_pwrite']
    index7 = address[2] & address[3] & address[4]
    write_error = write & (address[3] | address[4])
    upper_zero = NOT(address[5] | address[6] | address[7] | address[8] | address[9] | address[10] | address[11])
    _, core_reset_apb, polarity = register_output(simulator, 'u_apb.u_sync_core_reset.stage2')
    core_in_reset = values[core_reset_apb] ^ (0 if polarity else mask)
    core_register = NOT(NOT(address[2]) & address[3] & address[4])
    error_b0 = NOT(upper_zero & NOT(index7)) | write_error | (core_register & core_in_reset)
    error_c0 = NOT(upper_zero) | (write_error & NOT(index7)) | (core_register & core_in_reset)

    decode = {}
    for name, value in (('index7', index7), ('write_error', write_error)):
        nets = equal_nets(value)
        report.append(f'{name}: {len(nets)} equal nets ' + ' '.join(f'{n}{"~" if p else ""}' for n, p in nets))
        if len(nets) != 1:
            failures.append(f'{name} is not found on exactly one net')
        else:
            decode[name] = nets[0]
    errors = equal_nets(error_b0)
    report.append('immediate error: ' + ' '.join(f'{n}{"~" if p else ""}' for n, p in errors))
    if len(errors) != 1:
        failures.append('the immediate error is not found on exactly one net')

    # Both decode nets join one OR gate, so their loads move together to
    # write_error & ~index7, which must then give the C0 error
    loads = {}
    if len(decode) == 2 and len(errors) == 1:
        if decode['index7'][1] or decode['write_error'][1]:
            failures.append('the decode nets are inverted, which the register patch does not take')
        new_net = '<c0_write_error>'
        moves = {}
        for name in ('index7', 'write_error'):
            loads[name] = simulator.loads.get(decode[name][0], [])
            for load in loads[name]:
                moves[load] = new_net
            report.append(f'{name} loads: ' + ' '.join(f'{i}/{p}' for i, p in loads[name]))
        trial = Simulator(rewired(netlist, moves), cells, WIDTH)
        trial_values = trial.run(draw, {new_net: lambda known: write_error & NOT(index7)})
        error_net, error_polarity = errors[0]
        got = trial_values[error_net] ^ (mask if error_polarity else 0)
        cases = bin(index7 & upper_zero & NOT(core_in_reset)).count('1')
        if got != error_c0:
            failures.append('moving the decode loads does not give the C0 immediate error')
        report.append(f'substitution: C0 immediate error {"matches" if got == error_c0 else "differs"} '
                      f'on {WIDTH} patterns, {cases} of them at offset 0x01C outside the core reset')

    # ------------------------------------------------------------------------
    # Core side: registers and read data
    # ------------------------------------------------------------------------
    outputs = {}
    for port, key in REGISTERS.items():
        instance, net, polarity = register_output(simulator, key)
        outputs[port] = (net, polarity)
        report.append(f'{port:<22} {key:<32} {net} {"inverted" if polarity else "true"}')

    def true_value(port):
        net, polarity = outputs[port]
        return values[net] ^ (mask if polarity else 0)

    service = (true_value('request_in') ^ true_value('acknowledge_in')) & true_value('apb_reset_in')
    reset_n = true_value('reset_in')
    select7 = true_value('held_register_in[0]') & true_value('held_register_in[1]') & true_value('held_register_in[2]')
    read7 = service & select7 & reset_n

    read = {}
    for bit in range(2):
        key = f'u_apb.core_read_data[{bit}]'
        instance = [name for name in simulator.registers if name.startswith(key + '$')]
        if len(instance) != 1:
            failures.append(f'{key} is not one register')
            continue
        data = netlist.instances[instance[0]][1]['D']
        seen = values[data] & read7
        if seen == 0:
            polarity = 0
        elif seen == read7:
            polarity = 1
        else:
            failures.append(f'{key} D is not constant at offset 0x01C')
            continue
        read[bit] = (instance[0], data, polarity)
        report.append(f'read_d_in[{bit}]           {key:<32} {data} on {instance[0]}/D '
                      f'{"inverted" if polarity else "true"}, {bin(read7).count("1")} patterns read 0x01C')

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------
    with open(args.report, 'w') as out:
        out.write('\n'.join(report) + '\n')
        for failure in failures:
            out.write(f'FAIL {failure}\n')
        if not failures:
            out.write('PASS nets found and the decode substitution gives the C0 error\n')
    print('\n'.join(report))
    if failures:
        for failure in failures:
            print(f'FAIL {failure}')
        sys.exit(1)

    def load_list(pins):
        return '{' + ' '.join('{' + f'{instance} {pin}' + '}' for instance, pin in pins) + '}'

    with open(args.tcl, 'w') as out:
        out.write('# Written by eco/match_c0.py: B0 nets of the C0 patches\n')
        for port, (net, polarity) in outputs.items():
            key = port.replace('[', '\\[').replace(']', '\\]')
            out.write(f'set c0_input({key}) {{{net} {polarity}}}\n')
        for bit, (instance, net, polarity) in read.items():
            out.write(f'set c0_input(read_d_in\\[{bit}\\]) {{{net} {polarity}}}\n')
            out.write(f'set c0_loads(read_d_out\\[{bit}\\]) {load_list([(instance, "D")])}\n')
        out.write(f'set c0_input(index7_in) {{{decode["index7"][0]} 0}}\n')
        out.write(f'set c0_input(write_error_in) {{{decode["write_error"][0]} 0}}\n')
        out.write(f'set c0_loads(write_error_out) {load_list(loads["index7"] + loads["write_error"])}\n')

    with open(args.parameters, 'w') as out:
        words = []
        for parameter, ports in PARAMETER_GROUPS.items():
            polarities = {outputs[port][1] for port in ports}
            if len(polarities) != 1:
                sys.exit(f'FAIL {parameter}: the registers differ in polarity')
            words.append(f'{parameter}={polarities.pop()}')
        polarities = {read[bit][2] for bit in read}
        if len(polarities) != 1:
            sys.exit('FAIL the read data registers differ in polarity')
        words.append(f'READ_INVERTED={polarities.pop()}')
        out.write('register ' + ' '.join(words) + '\n')
        out.write(f'fill RESET_INVERTED={outputs["reset_in"][1]}\n')


if __name__ == '__main__':
    main()
