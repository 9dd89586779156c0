#!/usr/bin/env python3
import argparse
import gzip
import json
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


def main():
    parser = argparse.ArgumentParser(description='Writes the new logic in front of each changed point as a '
                                     'patch for the routed layout.')
    parser.add_argument('--points', help='changed points, one INSTANCE:data or port a line')
    parser.add_argument('--old', help='released netlist, with --cut-old and --cut-new')
    parser.add_argument('--cut-old')
    parser.add_argument('--cut-new')
    parser.add_argument('--free-points', help='points found so far, whose data pins become inputs')
    parser.add_argument('--new', required=True)
    parser.add_argument('--new-registers', required=True)
    parser.add_argument('--old-registers', required=True)
    parser.add_argument('--macro', action='append', default=[], help='CELL:OUTPUT,OUTPUT')
    parser.add_argument('--layout', help='netlist of the released layout, whose nets the new logic reuses')
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--tcl')
    parser.add_argument('--summary')
    arguments = parser.parse_args()
    if arguments.cut_new:
        cut_registers(arguments)
        return

    macros = {}
    for entry in arguments.macro:
        cell, outputs = entry.split(':')
        macros[cell] = set(outputs.split(','))
    try:
        new = Design(arguments.new, arguments.new_registers, macros)
    except NetlistError as error:
        sys.exit(f'FAIL: {error}')

    # REGISTERS
    # Registers pair by their source name, since the suffix that synthesis adds
    # follows the register's enable and reset. New registers come with the
    # patch, and none may go.
    old_source_of = registers(arguments.old_registers)
    removed = sorted(set(old_source_of.values()) - set(new.source_of.values()))
    if removed:
        sys.exit(f'FAIL: the new netlist removes registers {removed[:5]}, and this stage only adds them')
    instance_of = {source: name for name, source in old_source_of.items()}
    added_registers = sorted(name for name, source in new.source_of.items() if source not in instance_of)
    for name in added_registers:
        instance_of[new.source_of[name]] = name

    # CHANGED POINTS
    ends = []
    for point in read_points(arguments.points):
        point = point.split(' ')[0]
        if ':' not in point:
            if point not in new.netlist.ports and point.split('[')[0] not in new.netlist.ports:
                sys.exit(f'FAIL: {point} is neither a register point nor a port')
            ends.append(('port', point, '', new.resolve(point)))
            continue
        instance, kind = point.rsplit(':', 1)
        if instance not in new.pins:
            sys.exit(f'FAIL: {instance} is not in {arguments.new}')
        cell, pins = new.pins[instance]
        pin = {'data': 'D'}.get(kind) if cell.startswith('DFF') else None
        if pin is None or pin not in pins:
            sys.exit(f'FAIL: no rule for the point {point} on a {cell}')
        source = new.source_of.get(instance)
        if source is None:
            sys.exit(f'FAIL: {instance} is not in the register record')
        ends.append(('pin', instance_of[source], pin, pins[pin]))

    # Points that read a new register had no partner to be compared with, so
    # each of them takes new logic too.
    listed = {(target, pin) for kind, target, pin, _ in ends}
    new_outputs = [net for name in added_registers for pin, net in new.pins[name][1].items()
                   if new.is_output(new.pins[name][0], pin)]
    for found in sorted(new.reached(new_outputs)):
        if found[0] == 'port':
            if (found[1], '') not in listed:
                ends.append(('port', found[1], '', new.resolve(found[1])))
            continue
        name, pin = found
        if name in added_registers:
            continue
        target = instance_of[new.source_of[name]] if name in new.source_of else name
        if (target, pin) not in listed:
            ends.append(('pin', target, pin, new.pins[name][1][pin]))
            listed.add((target, pin))

    # REUSED NETS
    # The new logic stops at every net that the released layout already
    # carries. Both netlists are run on the same random values of registers,
    # ports and macro outputs, each leaf with its own odds of a one in each
    # batch, and a net of the new logic whose values equal those of a layout
    # net, or their complement, is taken from that net. With even odds alone,
    # nets of the new aligner logic matched layout nets that differ from them
    # only in rare cases.
    # Nets that are nearly constant on these values are never matched. A wrong
    # match shows in the equivalence of the final layout with the patched RTL.
    reused = {}
    if arguments.layout:
        functions = read_functions(arguments.liberty)
        try:
            layout = Design(arguments.layout, arguments.old_registers, macros)
        except NetlistError as error:
            sys.exit(f'FAIL: {error}')

        def leaf_value(leaf):
            if leaf[0] == 'const':
                return MASK if leaf[1] == '1' else 0
            return biased_word(repr(leaf))
        try:
            layout_values = layout.simulate(functions, leaf_value)
            new_values = new.simulate(functions, leaf_value)
        except NetlistError as error:
            sys.exit(f'FAIL: {error}')
        # Of several nets with the same values, the one that a logic cell
        # drives is taken, not a buffered copy that may lie far away.
        table = {}
        for net, value in layout_values.items():
            if net.startswith("1'") or layout.leaf(net) is not None and layout.leaf(net)[0] == 'const':
                continue
            driver = layout.drivers.get(net)
            copy = driver is not None and re.match(r'(BUF|HB|INV)', layout.pins[driver[0]][0]) is not None
            if value not in table or (table[value][1] and not copy):
                table[value] = (net, copy)
        table = {value: net for value, (net, _) in table.items()}
        lowest = WIDTH // 64
        for net, value in new_values.items():
            ones = bin(value).count('1')
            if ones < lowest or ones > WIDTH - lowest or new.leaf(net) is not None:
                continue
            if value in table:
                reused[net] = ('dbnet', table[value])
            elif value ^ MASK in table:
                reused[net] = ('dbnot', table[value ^ MASK])

        # Random values miss differences that need a rare conjunction of
        # leaves (the aligners' new target logic matched old nets that way),
        # so every match is proved by a SAT miter of the two cones over shared
        # leaves, and dropped unless the miter is unsatisfiable.
        # The proof runs only on the nets where the new logic would stop.
        miter = Miter(functions)
        proved = {}

        def stops(net):
            if net not in reused:
                return False
            if net not in proved:
                kind, layout_net = reused[net]
                proved[net] = miter.equal(new, net, layout, layout_net, kind == 'dbnot')
            return proved[net]
    else:
        proved = {}

        def stops(net):
            return False

    # NEW LOGIC
    # A new register takes its clock from an old register on the same clock
    # net, so it joins that register's leaf of the tree.
    cells = set()
    for _, _, _, net in ends:
        new.cone(net, cells, stops)
    peers = {}
    for name in added_registers:
        cell, pins = new.pins[name]
        for pin, net in pins.items():
            if pin != 'CLK' and not new.is_output(cell, pin):
                new.cone(net, cells, stops)
        peer = [other for other, (_, other_pins) in new.pins.items()
                if other not in added_registers and other in new.source_of and other_pins.get('CLK') == pins['CLK']]
        if not peer:
            sys.exit(f'FAIL: no old register shares the clock of {name}')
        base = new.source_of[name].split('[')[0]
        module = base.rsplit('/', 1)[0]

        def closeness(other):
            source = new.source_of[other]
            return (source.rsplit('/', 1)[0] != module, source.split('[')[0] != base, source)
        peers[name] = instance_of[new.source_of[min(peer, key=closeness)]]
    nets = {}

    used = set()

    def reference(net):
        leaf = new.leaf(net)
        if leaf is None and proved.get(net) and net not in [end[3] for end in ends]:
            used.add(net)
            return [reused[net][0], reused[net][1].lstrip('\\')]
        if leaf is None:
            return ['net', nets.setdefault(net, f'eco_net_{len(nets)}')]
        if leaf[0] == 'reg':
            return ['pin', instance_of[leaf[1]], leaf[2]]
        if leaf[0] == 'cell':
            return ['pin', leaf[1], leaf[2]]
        return list(leaf)

    def words(items):
        return '{' + ' '.join('{' + str(item) + '}' for item in items) + '}'

    names = {name: f'eco_cell_{index}' for index, name in enumerate(sorted(cells))}
    names.update({name: name for name in added_registers})
    with open(arguments.tcl, 'w') as stream:
        stream.write('# Written by scripts/eco_cones.py\n')
        stream.write('set eco_cells {\n')
        for name in sorted(cells) + added_registers:
            cell, pins = new.pins[name]
            # An output always drives a net of its own, also where the layout
            # carries the same function: a cell with two outputs is copied
            # for one of them, and its other output must not drive a layout net.
            def pin_reference(pin, value):
                if name in peers and pin == 'CLK':
                    return ['clock', peers[name]]
                if new.is_output(cell, pin):
                    return ['net', nets.setdefault(value, f'eco_net_{len(nets)}')]
                return reference(value)
            connections = ' '.join('{' + pin + ' ' + words(pin_reference(pin, value)) + '}'
                                   for pin, value in sorted(pins.items()))
            stream.write(f'  {{{{{names[name]}}} {cell} {{{connections}}}}}\n')
        stream.write('}\nset eco_endpoints {\n')
        for kind, target, pin, net in ends:
            stream.write(f'  {{{kind} {{{target}}} {{{pin}}} {words(reference(net))}}}\n')
        stream.write('}\n')

    summary = {
        'points_changed': len(ends),
        'registers_changed': len({target for kind, target, _, _ in ends if kind == 'pin'}),
        'registers_added': added_registers,
        'cells_of_new_logic': len(cells),
        'nets_of_new_logic': len(nets),
        'layout_nets_reused': len(used),
        'points': [f'{target} {pin}'.strip() for _, target, pin, _ in ends],
    }
    with open(arguments.summary, 'w') as stream:
        json.dump(summary, stream, indent=2)
    print(f'eco cones: {len(ends)} points changed, {len(cells)} cells and {len(nets)} nets of new logic, '
          f'{len(used)} layout nets reused, {sum(1 for value in proved.values() if not value)} matches refuted')


if __name__ == '__main__':
    main()
