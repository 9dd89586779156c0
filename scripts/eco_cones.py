#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys

from netlist import Netlist, NetlistError

CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}
SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|ASYNC)')


def bus_bits(text):
    text = text.strip()
    if text.startswith('{'):
        return [bit.strip() for bit in text[1:-1].split(',')]
    return [text]


# LOGIC OF THE CELLS
# Output functions from Liberty, as Python expressions over bit vectors.
BATCH = 2048
BIASES = (0, 0, 2, -2, 4, -4, 6, -6)     # 0 even odds, -4 a one in 16, 4 a zero in 16
WIDTH = BATCH * len(BIASES) * 2
MASK = (1 << WIDTH) - 1


def biased_word(key):
    # Values of one leaf in every run: batches of random bits, each leaf with
    # its own odds in each batch, so that rare conjunctions of leaves occur.
    # Odds of 1 in 2**n come from the AND of n random words, and their
    # complements from the OR.
    source = random.Random(key)
    word = 0
    for batch in range(WIDTH // BATCH):
        level = BIASES[source.randrange(len(BIASES))]
        bits = source.getrandbits(BATCH)
        for _ in range(abs(level) - 1):
            more = source.getrandbits(BATCH)
            bits = bits | more if level > 0 else bits & more
        word |= bits << (batch * BATCH)
    return word


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as stream:
            text = stream.read()
        for cell, body in re.findall(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
            pins = {}
            for pin, pin_body in re.findall(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                match = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if match and re.search(r'direction\s*:\s*output', pin_body):
                    expression = match.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                    pins[pin] = compile(f'({expression}) & MASK', f'{cell}/{pin}', 'eval')
            if cell.startswith('TIEHI'):
                pins = {'H': compile('MASK', cell, 'eval')}
            elif cell.startswith('TIELO'):
                pins = {'L': compile('0', cell, 'eval')}
            if pins:
                functions.setdefault(cell, pins)
    return functions


class Miter:
    # One incremental SAT problem over both netlists, with a variable for each
    # leaf that both share and for each net, and the cells as truth tables.
    def __init__(self, functions):
        from pysat.solvers import Solver
        self.functions = functions
        self.solver = Solver(name='cd15')
        self.count = 0
        self.variables = {}
        self.tables = {}

    def fresh(self):
        self.count += 1
        return self.count

    def table(self, cell, pin, inputs):
        key = (cell, pin)
        if key not in self.tables:
            rows = []
            for row in range(1 << len(inputs)):
                scope = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
                scope['MASK'] = 1
                rows.append((row, eval(self.functions[cell][pin], {}, scope) & 1))
            self.tables[key] = rows
        return self.tables[key]

    def variable(self, design, net):
        stack = [net]
        while stack:
            current = stack[-1]
            key = (id(design), current)
            if key in self.variables:
                stack.pop()
                continue
            leaf = design.leaf(current)
            if leaf is not None:
                shared = ('leaf', repr(leaf))
                if shared not in self.variables:
                    self.variables[shared] = self.fresh()
                    if leaf[0] == 'const':
                        self.solver.add_clause([self.variables[shared] if leaf[1] == '1' else -self.variables[shared]])
                self.variables[key] = self.variables[shared]
                stack.pop()
                continue
            name, out_pin = design.drivers[current]
            cell, pins = design.pins[name]
            inputs = sorted(pin for pin in pins if not design.is_output(cell, pin))
            pending = [pins[pin] for pin in inputs if (id(design), pins[pin]) not in self.variables]
            if pending:
                stack.extend(pending)
                continue
            output = self.fresh()
            literals = [self.variables[(id(design), pins[pin])] for pin in inputs]
            for row, value in self.table(cell, out_pin, inputs):
                clause = [-literal if (row >> index) & 1 else literal for index, literal in enumerate(literals)]
                self.solver.add_clause(clause + [output if value else -output])
            self.variables[key] = output
            stack.pop()
        return self.variables[(id(design), net)]

    def equal(self, first, first_net, second, second_net, complement):
        a = self.variable(first, first_net)
        b = self.variable(second, second_net)
        if complement:
            b = -b
        differ = self.fresh()
        self.solver.add_clause([-differ, a, b])
        self.solver.add_clause([-differ, -a, -b])
        return not self.solver.solve(assumptions=[differ])


def registers(path):
    source_of = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if len(fields) >= 3 and fields[1] == 'kept':
                source_of[fields[2]] = fields[0]
    return source_of


class Design:
    def __init__(self, netlist_path, registers_path, macros):
        self.netlist = Netlist(netlist_path)
        self.source_of = registers(registers_path)
        self.macros = macros
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        for name, (cell, pins) in self.netlist.instances.items():
            name = name.lstrip('\\')
            self.pins[name] = (cell, {})
            for pin, text in pins.items():
                bits = bus_bits(text)
                for index, net in enumerate(bits):
                    key = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - index}]'
                    net = self.resolve(net)
                    self.pins[name][1][key] = net
                    if self.is_output(cell, pin):
                        self.drivers[net] = (name, key)
                    else:
                        self.loads.setdefault(net, []).append((name, key))
        self.memo = {}

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases and seen < 100:
            net = self.netlist.aliases[net]
            seen += 1
        return net.strip()

    def is_output(self, cell, pin):
        if cell in self.macros:
            return pin in self.macros[cell]
        return pin in ('Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L')

    def boundary(self, name):
        cell = self.pins[name][0]
        return cell in self.macros or SEQUENTIAL.match(cell) is not None

    def leaf(self, net):
        if net in CONSTANTS:
            return ('const', CONSTANTS[net])
        driver = self.drivers.get(net)
        if driver is None:
            return ('port', net.lstrip('\\'))
        name, pin = driver
        if self.boundary(name):
            if name in self.source_of:
                return ('reg', self.source_of[name], pin)
            return ('cell', name, pin)
        return None

    def reached(self, nets):
        # The boundary pins and output ports that these nets reach through logic.
        ports = {self.resolve(bit): bit for bit in self.port_bits('output')}
        found = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports:
                found.add(('port', ports[net], ''))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.pins[name]
                if self.boundary(name):
                    if pin not in ('CLK', 'clk'):
                        found.add((name, pin))
                    continue
                stack.extend(value for key, value in pins.items() if self.is_output(cell, key))
        return found

    def port_bits(self, direction):
        bits = []
        for port, (kind, msb, lsb) in self.netlist.ports.items():
            if kind != direction:
                continue
            if msb is None:
                bits.append(port)
            else:
                bits.extend(f'{port}[{bit}]' for bit in range(min(msb, lsb), max(msb, lsb) + 1))
        return bits

    def simulate(self, functions, leaf_value):
        # Values of every net from the leaves' values, in bit vectors.
        values = {}
        for start in list(self.drivers) + [bit for bit in self.port_bits('output')]:
            stack = [self.resolve(start)]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                leaf = self.leaf(net)
                if leaf is not None:
                    values[net] = leaf_value(leaf)
                    stack.pop()
                    continue
                name, out_pin = self.drivers[net]
                cell, pins = self.pins[name]
                inputs = {pin: value for pin, value in pins.items() if not self.is_output(cell, pin)}
                pending = [value for value in inputs.values() if value not in values]
                if pending:
                    stack.extend(pending)
                    continue
                function = functions.get(cell, {}).get(out_pin)
                if function is None:
                    raise NetlistError(f'no function for {cell}/{out_pin}')
                scope = {pin: values[value] for pin, value in inputs.items()}
                scope['MASK'] = MASK
                values[net] = eval(function, {}, scope)
                stack.pop()
        return values

    def cone(self, net, cells, stops=lambda net: False):
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None or (current != net and stops(current)):
                continue
            name = self.drivers[current][0]
            if name in cells:
                continue
            cells.add(name)
            cell, pins = self.pins[name]
            stack.extend(value for pin, value in pins.items() if not self.is_output(cell, pin))


def read_points(path, allow_empty=False):
    points = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            points.append(line)
    if not points and not allow_empty:
        raise SystemExit(f'FAIL: {path} lists no changed point')
    return points


def cut_registers(arguments):
    # Copies of both netlists for the register-by-register comparison, with
    # each register that only the new netlist has cut out and its output
    # taken from a new input of both, so that the registers pair one to one.
    new = Design(arguments.new, arguments.new_registers, {})
    old_sources = set(registers(arguments.old_registers).values())
    added = sorted(name for name, source in new.source_of.items() if source not in old_sources)
    cuts = []
    with open(arguments.new) as stream:
        text = stream.read()
    for index, name in enumerate(added):
        cell, pins = new.pins[name]
        pattern = re.compile(r'\n\s*' + re.escape(cell) + r'\s+' + re.escape('\\' + name) + r'\s*\(.*?\);', re.S)
        text, count = pattern.subn('', text, count=1)
        if count != 1:
            sys.exit(f'FAIL: cannot cut {name} out of {arguments.new}')
        for pin, net in pins.items():
            if new.is_output(cell, pin):
                cuts.append((f'eco_cut_{len(cuts)}', net))

    # Points already found take their data from a new input of both netlists,
    # so the next comparison finds the rest.
    points = read_points(arguments.free_points, allow_empty=True) if arguments.free_points else []
    frees = []

    def free_point(netlist, instance):
        pattern = re.compile(r'(\n\s*\S+\s+' + re.escape('\\' + instance) + r'\s*\((?:(?!\);).)*?\.D\()(.*?)(\))', re.S)
        netlist, count = pattern.subn(lambda match: match.group(1) + f'eco_point_{len(frees)}' + match.group(3),
                                      netlist, count=1)
        if count != 1:
            sys.exit(f'FAIL: no data pin of {instance} to free')
        return netlist

    with open(arguments.old) as stream:
        released = stream.read()
    for point in points:
        candidate, _, golden = point.partition(' ')
        for name in (candidate, golden or candidate):
            if not name.endswith(':data'):
                sys.exit(f'FAIL: no rule to free the point {name}')
        text = free_point(text, candidate[:-len(':data')])
        released = free_point(released, (golden or candidate)[:-len(':data')])
        frees.append(f'eco_point_{len(frees)}')

    def with_inputs(netlist, assigns):
        header = re.search(r'\bmodule\s+\S+\s*\((.*?)\);', netlist, re.S)
        if not header:
            sys.exit('FAIL: no module header')
        inputs = [port for port, _ in cuts] + frees
        ports = ''.join(f', {port}' for port in inputs)
        declarations = ''.join(f'\n  input {port};' for port in inputs)
        body = ''.join(f'\n  assign {net} = {port};' if not net.startswith('\\') else f'\n  assign {net} = {port};'.replace(net, net + ' ', 1)
                       for port, net in cuts) if assigns else ''
        end = netlist.rindex('endmodule')
        return (netlist[:header.end() - 2] + ports + ');' + declarations + netlist[header.end():end]
                + body.lstrip('\n') + '\n' + netlist[end:])

    with open(arguments.cut_new, 'w') as stream:
        stream.write(with_inputs(text, True))
    with open(arguments.cut_old, 'w') as stream:
        stream.write(with_inputs(released, False))
    print(f'eco cones: {len(added)} new registers cut and {len(frees)} points freed for the comparison')


def leaf_value(leaf):
    # Values of a leaf in every run: constants as they are, the rest biased
    # random words.
    if leaf[0] == 'const':
        return MASK if leaf[1] == '1' else 0
    return biased_word(repr(leaf))


def main():
    parser = argparse.ArgumentParser(description='Writes copies of the released and the patched netlist for '
                                     'their register-by-register comparison, with the registers that only the '
                                     'patch has cut out and the points found so far freed.')
    parser.add_argument('--old', required=True, help='released netlist')
    parser.add_argument('--cut-old', required=True)
    parser.add_argument('--cut-new', required=True)
    parser.add_argument('--free-points', help='points found so far, whose data pins become inputs')
    parser.add_argument('--new', required=True)
    parser.add_argument('--new-registers', required=True)
    parser.add_argument('--old-registers', required=True)
    cut_registers(parser.parse_args())


if __name__ == '__main__':
    main()
