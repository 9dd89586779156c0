#!/usr/bin/env python3
import argparse
import os
import random
import re
import json
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, cell_kind, write_vt_models  # noqa: E402

TESTER_PERIOD_NS = 5.0
FUNCTIONAL_CLOCKS = ('clk', 'axi_clk')


def fail(message):
    print(f'scan shift: FAIL: {message}')
    sys.exit(1)


# CHAIN TRACE
# Walks back from scan_out[n] through buffers, inverters and lockup latches
# to a scan input port, counting the flops and the inverting stages.
def trace_chain(netlist, chain):
    net = netlist.resolve(f'scan_out[{chain}]')
    flops = []
    inversions = 0
    latches = []
    for _ in range(len(netlist.instances) + 2):
        match = re.fullmatch(r'scan_in\[(\d+)\]', net)
        if match:
            return int(match.group(1)), flops[::-1], inversions, latches
        if net not in netlist.drivers:
            raise NetlistError(f'chain {chain} is cut: net {net} has no driver')
        instance, pin = netlist.drivers[net]
        cell, pins = netlist.instances[instance]
        kind = cell_kind(cell)
        if kind.startswith('SDFH') and pin == 'QN':
            flops.append(instance)
            inversions += 1
            net = netlist.resolve(pins['SI'])
        elif kind.startswith(('BUF', 'HB')) and pin == 'Y':
            net = netlist.resolve(pins['A'])
        elif kind.startswith(('INV', 'CKINV')) and pin == 'Y':
            inversions += 1
            net = netlist.resolve(pins['A'])
        elif kind.startswith(('DLL', 'DHL')) and pin == 'Q':
            latches.append(instance)
            net = netlist.resolve(pins['D'])
        else:
            raise NetlistError(f'chain {chain} is cut: {instance} ({cell}) drives net {net}')
    raise NetlistError(f'chain {chain} loops')


# PATTERNS
def make_patterns(chains, lengths, seed):
    longest = max(lengths.values())
    segment = longest + 64
    generator = random.Random(seed)
    streams = {}
    for chain in chains:
        walking = [int((cycle + 13 * chain) % 97 == 0) for cycle in range(segment)]
        walking += [1 - int((cycle + 29 * chain) % 89 == 0) for cycle in range(segment)]
        pseudo_random = [generator.getrandbits(1) for _ in range(segment)]
        streams[chain] = walking + pseudo_random
    return streams, 3 * segment + longest + 4


# BENCH
def write_bench(netlist, path, cycles, pattern_file, output_file, chain_count):
    connections = []
    for name, (direction, msb, lsb) in sorted(netlist.ports.items()):
        width = netlist.port_width(name)
        if name in FUNCTIONAL_CLOCKS:
            connections.append(f'.{name}(tester_clock)')
        elif name == 'scan_en':
            connections.append(f'.{name}(1\'b1)')
        elif name == 'scan_in':
            connections.append(f'.{name}(scan_in)')
        elif name == 'scan_out':
            connections.append(f'.{name}(scan_out)')
        elif direction == 'input':
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f'.{name}()')
    half = TESTER_PERIOD_NS / 2
    lines = [
        '`timescale 1ns/1ps',
        'module scan_shift_tb;',
        '  logic tester_clock = 1\'b0;',
        f'  logic [{chain_count - 1}:0] scan_in = \'0;',
        f'  wire [{chain_count - 1}:0] scan_out;',
        f'  logic [{chain_count - 1}:0] pattern [0:{cycles - 1}];',
        '  integer cycle;',
        '  integer dump;',
        '',
        f'  always #{half} tester_clock = ~tester_clock;',
        '',
        f'  {netlist.module} dut (',
        '    ' + ',\n    '.join(connections),
        '  );',
        '',
        '  // Outputs are sampled and inputs changed at the falling edge, away from the capture edge.',
        '  initial begin',
        f'    $readmemb("{pattern_file}", pattern);',
        f'    dump = $fopen("{output_file}", "w");',
        f'    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin',
        '      @(negedge tester_clock);',
        '      $fdisplay(dump, "%b", scan_out);',
        '      scan_in = pattern[cycle];',
        '    end',
        '    $fclose(dump);',
        '    $finish;',
        '  end',
        'endmodule',
    ]
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    for stale in ('scan_out.txt', 'chains.json'):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))
    try:
        netlist = Netlist(args.netlist, args.top)
    except (OSError, NetlistError) as error:
        fail(str(error))
    for port in FUNCTIONAL_CLOCKS + ('scan_en', 'scan_in', 'scan_out'):
        if port not in netlist.ports:
            fail(f'{args.netlist} has no port {port}')
    if netlist.port_width('scan_in') != args.chains or netlist.port_width('scan_out') != args.chains:
        fail(f'scan_in and scan_out must be {args.chains} bits wide')

    # TRACE
    problems = []
    lengths = {}
    polarity = {}
    on_chain = set()
    for chain in range(args.chains):
        try:
            source, flops, inversions, latches = trace_chain(netlist, chain)
        except NetlistError as error:
            problems.append(str(error))
            continue
        if source != chain:
            problems.append(f'chain {chain}: scan_out[{chain}] is fed from scan_in[{source}]')
        lengths[chain] = len(flops)
        polarity[chain] = inversions % 2
        on_chain.update(flops)
        print(f'chain {chain:2d} from scan_in[{source}] flops {len(flops)} inverting stages {inversions} '
              f'({"inverted" if polarity[chain] else "true"}) lockup latches {len(latches)}')
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if cell_kind(cell).startswith('SDFH')}
    missing = scan_flops - on_chain
    print(f'scan flops {len(scan_flops)}, on chains {len(on_chain & scan_flops)}')
    if missing:
        problems.append(f'{len(missing)} scan flops are on no chain, for example {sorted(missing)[0]}')
    if args.report:
        try:
            with open(args.report) as stream:
                for line in stream:
                    match = re.match(r'chain\s+\d+\s+scan_in\[(\d+)\].*flops\s+(\d+)', line)
                    if match and lengths.get(int(match.group(1))) not in (None, int(match.group(2))):
                        problems.append(f'chain at scan_in[{match.group(1)}] has {lengths[int(match.group(1))]} '
                                        f'flops, the chain report says {match.group(2)}')
        except OSError as error:
            fail(str(error))

    # A chain that could not be traced is still simulated with the longest
    # length, so that it is also seen to fail at its port.
    longest = max(lengths.values()) if lengths else 1
    for chain in range(args.chains):
        lengths.setdefault(chain, longest)
        polarity.setdefault(chain, 0)

    # PATTERNS AND BENCH
    streams, cycles = make_patterns(range(args.chains), lengths, args.seed)
    pattern_file = os.path.abspath(os.path.join(args.out, 'pattern.txt'))
    output_file = os.path.abspath(os.path.join(args.out, 'scan_out.txt'))
    with open(pattern_file, 'w') as stream:
        for cycle in range(cycles):
            bits = [streams[chain][cycle] if cycle < len(streams[chain]) else 0 for chain in range(args.chains)]
            stream.write(''.join(str(bit) for bit in reversed(bits)) + '\n')
    bench = os.path.abspath(os.path.join(args.out, 'scan_shift_tb.sv'))
    write_bench(netlist, bench, cycles, pattern_file, output_file, args.chains)
    try:
        models = write_vt_models(args.cells, args.out) + args.model
    except NetlistError as error:
        fail(str(error))
    with open(os.path.join(args.out, 'files.f'), 'w') as stream:
        for path in [bench, args.netlist] + models:
            stream.write(os.path.abspath(path) + '\n')
    with open(os.path.join(args.out, 'chains.json'), 'w') as stream:
        json.dump({'chains': args.chains, 'cycles': cycles, 'lengths': lengths, 'polarity': polarity,
                   'stream_length': len(streams[0]), 'problems': problems}, stream, indent=1)


def compare(args):
    try:
        with open(os.path.join(args.out, 'chains.json')) as stream:
            plan = json.load(stream)
        with open(os.path.join(args.out, 'pattern.txt')) as stream:
            pattern = [line.strip() for line in stream if line.strip()]
        with open(os.path.join(args.out, 'scan_out.txt')) as stream:
            samples = [line.strip() for line in stream if line.strip()]
    except (OSError, ValueError) as error:
        fail(str(error))
    chains = plan['chains']
    cycles = plan['cycles']
    problems = list(plan['problems'])
    if len(samples) != cycles:
        fail(f'{len(samples)} samples of scan_out, {cycles} expected')
    if any(not re.fullmatch(f'[01xz]{{{chains}}}', sample) for sample in samples):
        fail('scan_out samples are not all {chains} bits of 0, 1, x or z')
    for chain in range(chains):
        length = plan['lengths'][str(chain)]
        inverted = plan['polarity'][str(chain)]
        column = chains - 1 - chain
        errors = 0
        checked = 0
        first = None
        for cycle in range(length, min(cycles, length + plan['stream_length'])):
            expected = str(int(pattern[cycle - length][column]) ^ inverted)
            seen = samples[cycle][column]
            checked += 1
            if seen != expected:
                errors += 1
                if first is None:
                    first = f'cycle {cycle} scan_out[{chain}] {seen}, expected {expected}'
        if errors:
            problems.append(f'chain {chain}: {errors} of {checked} bits wrong, first at {first}')
        else:
            print(f'chain {chain:2d}: {checked} bits out after {length} cycles, '
                  f'{"inverted" if inverted else "true"}, as expected')
    if problems:
        for problem in problems:
            print(f'scan shift: {problem}')
        fail(f'{len(problems)} problems')
    print(f'scan shift: PASS, {chains} chains, {cycles} cycles at {TESTER_PERIOD_NS} ns')


def main():
    parser = argparse.ArgumentParser(description='Scan shift simulation through every chain')
    steps = parser.add_subparsers(dest='step', required=True)
    step = steps.add_parser('prepare', help='trace the chains, write the patterns and the bench')
    step.add_argument('netlist')
    step.add_argument('--out', required=True)
    step.add_argument('--top', default=None)
    step.add_argument('--chains', type=int, default=16)
    step.add_argument('--cells', default=os.path.join(os.environ.get('FLOW_HOME') or '/opt/orfs/flow',
                                                      'platforms/asap7/verilog/stdcell'))
    step.add_argument('--model', action='append', default=[], help='another simulation model, such as the SRAM')
    step.add_argument('--report', default=None, help='scan chain report to compare lengths with')
    step.add_argument('--seed', type=int, default=1)
    step = steps.add_parser('compare', help='compare what the simulation wrote at scan_out')
    step.add_argument('--out', required=True)
    args = parser.parse_args()
    if args.step == 'prepare':
        prepare(args)
    else:
        compare(args)


if __name__ == '__main__':
    main()
