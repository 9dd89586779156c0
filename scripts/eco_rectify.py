#!/usr/bin/env python3
"""Rectification of the functional ECO at the RTL change's own points.

Writes the patch for the released layout from eco/rectify.toml:
- [[move]]: the readers of an old signal's nets in the layout that belong to
  the changed logic take the new signal, built from the annotated copy of the
  patched sources. Readers that reach both changed and unchanged registers are
  copied, one level at a time, until each copy reaches only changed ones.
- [[rebuild]]: registers whose data logic is built anew from the annotated
  copy, back to the nearest nets that the layout already carries.
Every net of the layout that the new logic takes, and every old signal's net,
is found by a SAT proof over the registers, ports and macro outputs that both
netlists share. The patched layout netlist is then proved equal to the patched
synthesis at every register, port and macro pin that a change reaches.
"""
import argparse
import faulthandler
import signal as signals
import time
import fnmatch
import json
import re
import sys
import tomllib

from eco_cones import MASK, WIDTH, Design, Miter, leaf_value, read_functions, read_points
from netlist import NetlistError

PASS_THROUGH = re.compile(r'^(BUF|HB|INV)')


# OLD SIGNALS
# An old signal is written over the released registers, which the layout and
# the annotated copy share: reg('u/x[3]') is the stored value of that bit.
class Expression:
    def __init__(self, kind, *parts):
        self.kind = kind
        self.parts = parts

    def __and__(self, other):
        return Expression('and', self, other)

    def __or__(self, other):
        return Expression('or', self, other)

    def __invert__(self):
        return Expression('not', self)

    def value(self, leaf_value):
        if self.kind == 'leaf':
            return leaf_value(self.parts[0])
        if self.kind == 'not':
            return self.parts[0].value(leaf_value) ^ MASK
        first, second = (part.value(leaf_value) for part in self.parts)
        return first & second if self.kind == 'and' else first | second

    def literal(self, miter):
        if self.kind == 'leaf':
            key = ('leaf', repr(self.parts[0]))
            if key not in miter.variables:
                miter.variables[key] = miter.fresh()
            return miter.variables[key]
        if self.kind == 'not':
            return -self.parts[0].literal(miter)
        first, second = (part.literal(miter) for part in self.parts)
        out = miter.fresh()
        if self.kind == 'and':
            miter.solver.add_clause([-out, first])
            miter.solver.add_clause([-out, second])
            miter.solver.add_clause([out, -first, -second])
        else:
            miter.solver.add_clause([out, -first])
            miter.solver.add_clause([out, -second])
            miter.solver.add_clause([-out, first, second])
        return out


def expression_scope(design):
    # Registers by source name; the leaf is the pin that the register drives,
    # complemented where the record says that the pin holds the complement.
    pins = {}
    for name, source in design.source_of.items():
        cell, connections = design.pins[name]
        outputs = [pin for pin in connections if design.is_output(cell, pin)]
        pins[source] = (outputs[0], 'N' in outputs[0])

    def reg(source):
        if source not in pins:
            raise SystemExit(f'FAIL: no register {source} in the layout')
        pin, inverted = pins[source]
        leaf = Expression('leaf', ('reg', source, pin))
        return ~leaf if inverted else leaf

    def equals(word, low, width, value):
        result = None
        for bit in range(width):
            term = reg(f'{word}[{low + bit}]')
            if not (value >> bit) & 1:
                term = ~term
            result = term if result is None else result & term
        return result
    return {'reg': reg, 'equals': equals}


def fits(name, patterns):
    # Patterns with * alone as a wildcard; brackets stand for themselves.
    def plain(pattern):
        return ''.join({'[': '[[]', ']': '[]]'}.get(char, char) for char in pattern)
    return any(fnmatch.fnmatchcase(name, plain(pattern)) for pattern in patterns)


def expand(template, variables):
    return template.format(**variables)


def ranges(entry, lanes):
    names = [key for key in entry if key not in ('name', 'old', 'new', 'readers', 'registers')]
    combos = [{}]
    for key in names:
        low, high = (eval(str(bound), {}, {'LANES': lanes}) for bound in entry[key])
        combos = [dict(combo, **{key: value}) for combo in combos for value in range(low, high + 1)]
    return combos


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--spec', required=True)
    parser.add_argument('--lanes', type=int, required=True)
    parser.add_argument('--layout', required=True, help='netlist of the released layout')
    parser.add_argument('--old-registers', required=True, help='register record of the released synthesis')
    parser.add_argument('--annotated', required=True, help='netlist of the annotated patched copy')
    parser.add_argument('--annotated-registers', required=True)
    parser.add_argument('--new', required=True, help='netlist of the patched synthesis, for the proof')
    parser.add_argument('--new-registers', required=True)
    parser.add_argument('--points', required=True, help='points that the comparison of the netlists found')
    parser.add_argument('--macro', action='append', default=[], help='CELL:OUTPUT,OUTPUT')
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--summary', required=True)
    arguments = parser.parse_args()
    faulthandler.register(signals.SIGUSR1)
    started = time.time()

    def progress(text):
        print(f'eco rectify: {text} ({time.time() - started:.0f} s)', flush=True)

    with open(arguments.spec, 'rb') as stream:
        spec = tomllib.load(stream)
    macros = {}
    for entry in arguments.macro:
        cell, outputs = entry.split(':')
        macros[cell] = set(outputs.split(','))
    functions = read_functions(arguments.liberty)
    try:
        layout = Design(arguments.layout, arguments.old_registers, macros)
        annotated = Design(arguments.annotated, arguments.annotated_registers, macros)
    except NetlistError as error:
        sys.exit(f'FAIL: {error}')

    # REGISTERS
    # Registers pair by source name. The patch may add registers, not remove them.
    layout_instance = {source: name for name, source in layout.source_of.items()}
    annotated_instance = {source: name for name, source in annotated.source_of.items()}
    removed = sorted(set(layout_instance) - set(annotated_instance))
    if removed:
        sys.exit(f'FAIL: the patched copy removes registers {removed[:5]}')
    added_sources = sorted(set(annotated_instance) - set(layout_instance))
    added_registers = [annotated_instance[source] for source in added_sources]

    # SIGNATURES
    # Both netlists run on the same biased random values of the shared leaves.
    # A match is only a candidate: each is proved by a SAT miter.
    try:
        layout_values = layout.simulate(functions, leaf_value)
        annotated_values = annotated.simulate(functions, leaf_value)
    except NetlistError as error:
        sys.exit(f'FAIL: {error}')
    progress('netlists read and run')
    by_value = {}
    for net, value in layout_values.items():
        if layout.leaf(net) is not None and layout.leaf(net)[0] == 'const':
            continue
        by_value.setdefault(value, []).append(net)

    def preferred(nets):
        # A net that a logic cell drives, not a buffered copy that may lie far away
        def copy(net):
            driver = layout.drivers.get(net)
            return driver is not None and PASS_THROUGH.match(layout.pins[driver[0]][0]) is not None
        return sorted(nets, key=lambda net: (copy(net), net))

    miter = Miter(functions)
    proved = {}
    refuted = 0

    def layout_match(net):
        # A layout net equal to this net of the annotated copy, or to its
        # complement: (layout net, complemented) or None.
        nonlocal refuted
        if net in proved:
            return proved[net]
        proved[net] = None
        if annotated.leaf(net) is None:
            value = annotated_values[net]
            ones = bin(value).count('1')
            if WIDTH // 64 <= ones <= WIDTH - WIDTH // 64:
                for complement, key in ((False, value), (True, value ^ MASK)):
                    for candidate in preferred(by_value.get(key, []))[:4]:
                        if miter.equal(annotated, net, layout, candidate, complement):
                            proved[net] = (candidate, complement)
                            return proved[net]
                        refuted += 1
        return proved[net]

    # NEW LOGIC FROM THE ANNOTATED COPY
    cells = set()
    new_nets = {}
    used = set()
    roots = set()

    cells_by_entry = {}

    def copy_cone(net, label):
        roots.add(net)
        before = len(cells)
        annotated.cone(net, cells, lambda current: layout_match(current) is not None)
        cells_by_entry[label] = cells_by_entry.get(label, 0) + len(cells) - before

    def reference(net):
        leaf = annotated.leaf(net)
        if leaf is None and net not in roots and layout_match(net) is not None:
            layout_net, complement = layout_match(net)
            used.add(layout_net)
            return ['dbnot' if complement else 'dbnet', layout_net.lstrip('\\')]
        if leaf is None:
            return ['net', new_nets.setdefault(net, f'eco_net_{len(new_nets)}')]
        if leaf[0] == 'reg':
            return ['pin', layout_instance.get(leaf[1], annotated_instance[leaf[1]]), leaf[2]]
        if leaf[0] == 'cell':
            return ['pin', leaf[1], leaf[2]]
        return list(leaf)

    endpoints = []       # (instance, pin, reference)
    copies = []          # layout cells copied for the new signal: (name, master, connections)
    report = {'moves': [], 'rebuilds': []}

    # MOVES
    scope = expression_scope(layout)
    register_sources = {name: source for name, source in layout.source_of.items()}
    for entry in spec.get('move', []):
        for variables in ranges(entry, arguments.lanes):
            old = eval(expand(entry['old'], variables), {}, scope)
            wanted = expand(entry['new'], variables)
            new_net = next((net for net in (wanted, '\\' + wanted) if net in annotated.drivers), None)
            if new_net is None:
                sys.exit(f'FAIL: no net {wanted} in the annotated copy')
            patterns = [expand(pattern, variables) for pattern in entry['readers']]
            targets = {name for name, source in register_sources.items()
                       if fits(source, patterns)}
            if not targets:
                sys.exit(f'FAIL: {entry["name"]} {variables}: no register fits {patterns}')

            # The old signal's nets: every layout net equal to it or to its complement
            value = old.value(leaf_value)
            signal = {}
            for complement, key in ((False, value), (True, value ^ MASK)):
                for candidate in by_value.get(key, []):
                    a = old.literal(miter)
                    b = miter.variable(layout, candidate)
                    differ = miter.fresh()
                    if complement:
                        b = -b
                    miter.solver.add_clause([-differ, a, b])
                    miter.solver.add_clause([-differ, -a, -b])
                    if not miter.solver.solve(assumptions=[differ]):
                        signal[candidate] = complement
                    else:
                        refuted += 1
            progress(f'{entry["name"]} {variables}: old signal on {len(signal)} nets')
            if not signal:
                sys.exit(f'FAIL: {entry["name"]} {variables}: the layout has no net for the old signal')

            # Readers of those nets, past the buffers and inverters that only copy the signal
            readers = []
            for net, complement in signal.items():
                for name, pin in layout.loads.get(net, []):
                    cell, pins = layout.pins[name]
                    outputs = [value for key, value in pins.items() if layout.is_output(cell, key)]
                    if PASS_THROUGH.match(cell) and outputs and all(output in signal for output in outputs):
                        continue
                    readers.append((name, pin, complement))
            copy_cone(new_net, entry['name'])
            new_reference = reference(new_net)
            moved = kept = shared = 0

            def reaches(name):
                cell, pins = layout.pins[name]
                if layout.boundary(name):
                    return {name}
                outputs = [value for key, value in pins.items() if layout.is_output(cell, key)]
                return {found[0] for found in layout.reached(outputs)}

            def signal_reference(complement, base):
                return ['dbnot', base[1]] if complement else base

            # A reader that reaches only the listed registers belongs to the
            # changed logic. One that also reaches others keeps the old
            # signal: in the aligners these are the flush scope and the owned
            # lanes, which read the members as before, and whose resync also
            # reaches the target and state registers.
            for name, pin, complement in readers:
                reached = reaches(name)
                if reached <= targets:
                    endpoints.append((name, pin, signal_reference(complement, new_reference)))
                    moved += 1
                elif reached & targets:
                    shared += 1
                else:
                    kept += 1
            progress(f'{entry["name"]} {variables}: {len(signal)} nets, {moved} readers moved, {kept} kept, {shared} kept that also reach the listed registers')
            report['moves'].append({'move': entry['name'], **variables, 'old_nets': len(signal),
                                    'readers_moved': moved, 'readers_kept': kept, 'readers_kept_reaching_listed': shared})

    # REBUILDS
    # Registers named in the settings, the registers that only the patch has,
    # and every register that reads one of those.
    rebuilt = []
    changed = set()
    for point in read_points(arguments.points):
        instance = point.split(' ')[0].rsplit(':', 1)[0]
        changed.add(layout.source_of.get(instance, instance))
    for entry in spec.get('rebuild', []):
        found = sorted(name for name, source in annotated.source_of.items()
                       if fits(source, entry['registers']) and (source in changed or name in added_registers))
        if not found:
            sys.exit(f'FAIL: {entry["name"]}: no register fits {entry["registers"]}')
        rebuilt.extend(found)
        report['rebuilds'].append({'rebuild': entry['name'], 'registers': len(found)})
    new_outputs = [net for name in added_registers for pin, net in annotated.pins[name][1].items()
                   if annotated.is_output(annotated.pins[name][0], pin)]
    for found in annotated.reached(new_outputs):
        if found[0] != 'port' and found[0] not in rebuilt:
            rebuilt.append(found[0])
    label_of = {}
    for entry in spec.get('rebuild', []):
        for name, source in annotated.source_of.items():
            if fits(source, entry['registers']):
                label_of.setdefault(name, entry['name'])
    for name in sorted(set(rebuilt)):
        cell, pins = annotated.pins[name]
        label = label_of.get(name, 'readers of new registers')
        if name in added_registers:
            for pin, net in pins.items():
                if pin != 'CLK' and not annotated.is_output(cell, pin):
                    copy_cone(net, label)
            continue
        copy_cone(pins['D'], label)
        endpoints.append((layout_instance[annotated.source_of[name]], 'D', None, pins['D']))

    # CHANGED POINTS
    # Every register that the comparison of the two syntheses found changed is
    # covered by a move or a rebuild; the proof below decides the rest.
    covered = {name for name, *_ in endpoints}
    for entry in spec.get('move', []):
        for variables in ranges(entry, arguments.lanes):
            patterns = [expand(pattern, variables) for pattern in entry['readers']]
            covered |= {name for name, source in register_sources.items()
                        if fits(source, patterns)}
    missing = []
    for point in read_points(arguments.points):
        instance = point.split(' ')[0].rsplit(':', 1)[0]
        if instance not in covered:
            missing.append(instance)
    if missing:
        sys.exit(f'FAIL: changed points outside every move and rebuild: {missing[:5]}')

    # PEERS OF NEW REGISTERS
    # A new register takes its clock from an old register of its module on the same clock net.
    peers = {}
    for name in added_registers:
        cell, pins = annotated.pins[name]
        base = annotated.source_of[name].split('[')[0]
        module = base.rsplit('/', 1)[0]
        peer = [other for other, (_, other_pins) in annotated.pins.items()
                if other in annotated.source_of and annotated.source_of[other] in layout_instance
                and other_pins.get('CLK') == pins['CLK']]
        if not peer:
            sys.exit(f'FAIL: no old register shares the clock of {name}')

        def closeness(other):
            source = annotated.source_of[other]
            return (source.rsplit('/', 1)[0] != module, source.split('[')[0] != base, source)
        peers[name] = layout_instance[annotated.source_of[min(peer, key=closeness)]]

    # PATCH
    def words(items):
        return '{' + ' '.join('{' + str(item) + '}' for item in items) + '}'

    names = {name: f'eco_cell_{index}' for index, name in enumerate(sorted(cells))}
    names.update({name: name for name in added_registers})
    entries = []
    for name in sorted(cells) + added_registers:
        cell, pins = annotated.pins[name]
        connections = {}
        for pin, value in sorted(pins.items()):
            if name in peers and pin == 'CLK':
                connections[pin] = ['clock', peers[name]]
            elif annotated.is_output(cell, pin):
                connections[pin] = ['net', new_nets.setdefault(value, f'eco_net_{len(new_nets)}')]
            else:
                connections[pin] = reference(value)
        entries.append((names[name], cell, connections))
    entries.extend(copies)
    resolved = []
    for endpoint in endpoints:
        if len(endpoint) == 4:
            name, pin, _, net = endpoint
            resolved.append((name, pin, reference(net)))
        else:
            resolved.append(endpoint)
    with open(arguments.tcl, 'w') as stream:
        stream.write('# Written by scripts/eco_rectify.py from eco/rectify.toml\n')
        stream.write('set eco_cells {\n')
        for name, cell, connections in entries:
            text = ' '.join('{' + pin + ' ' + words(value) + '}' for pin, value in sorted(connections.items()))
            stream.write(f'  {{{{{name}}} {cell} {{{text}}}}}\n')
        stream.write('}\nset eco_endpoints {\n')
        for name, pin, value in resolved:
            stream.write(f'  {{pin {{{name}}} {{{pin}}} {words(value)}}}\n')
        stream.write('}\n')

    # PROOF
    # The layout netlist with the patch applied, against the patched synthesis,
    # at every register, port and macro pin that a changed net reaches.
    print(f'eco rectify: {len(cells)} cells of new logic, {len(copies)} cells copied, '
          f'{len(endpoints)} pins moved, {len(used)} layout nets taken, {refuted} matches refuted')
    released = [layout.pins[name][1][pin] for name, pin, _ in resolved]
    patched = apply_patch(layout, entries, resolved, new_nets)
    swept = sweep(patched, released)
    progress(f'{len(swept)} released cells lose every reader and go')
    for name in added_registers:
        patched.source_of[name] = annotated.source_of[name]
    try:
        new = Design(arguments.new, arguments.new_registers, macros)
    except NetlistError as error:
        sys.exit(f'FAIL: {error}')
    new_instance = {source: name for name, source in new.source_of.items()}
    changed_nets = [net for name, _, _ in entries for pin, net in patched.pins[name][1].items()
                    if patched.is_output(patched.pins[name][0], pin)]
    changed_nets += [patched.pins[name][1][pin] for name, pin, _ in resolved]
    # The changed points themselves are proved too, also those that no
    # change reaches, which would otherwise keep their released logic unseen.
    reached = set(patched.reached(changed_nets))
    for point in read_points(arguments.points):
        instance = point.split(' ')[0].rsplit(':', 1)[0]
        if instance in patched.pins and 'D' in patched.pins[instance][1]:
            reached.add((instance, 'D'))
        else:
            sys.exit(f'FAIL: changed point {instance} has no data pin in the layout')
    reached = sorted(reached)
    proof = Miter(functions)
    failed = []
    for found in reached:
        if found[0] == 'port':
            first, second = patched.resolve(found[1]), new.resolve(found[1])
        else:
            name, pin = found
            if pin in ('SI', 'SE'):
                continue
            source = patched.source_of.get(name)
            partner = new_instance.get(source) if source else (name if name in new.pins else None)
            if partner is None:
                failed.append(f'{name}/{pin} has no partner')
                continue
            first, second = patched.pins[name][1][pin], new.pins[partner][1][pin]
        if not proof.equal(patched, first, new, second, False):
            failed.append(f'{found[0]}/{found[1]}')
    summary = {
        'cells_of_new_logic': len(cells),
        'cells_by_point': cells_by_entry,
        'released_cells_swept': len(swept),
        'inverters_for_complements': len({tuple(value) for _, _, value in resolved if value[0] == 'dbnot'}
                                         | {tuple(value) for _, _, connections in entries
                                            for value in connections.values() if value[0] == 'dbnot'}),
        'cells_copied': len(copies),
        'registers_added': added_registers,
        'pins_moved': len(endpoints),
        'layout_nets_taken': len(used),
        'matches_refuted': refuted,
        'points_proved': len(reached) - len(failed),
        'points_failed': failed,
        **report,
    }
    with open(arguments.summary, 'w') as stream:
        json.dump(summary, stream, indent=2)
    if failed:
        sys.exit(f'FAIL: {len(failed)} of {len(reached)} reached points differ from the patched synthesis: '
                 f'{failed[:5]}')
    print(f'eco rectify: {len(reached)} reached points proved equal to the patched synthesis')


def sweep(design, nets):
    # Logic cells whose outputs nothing reads any more, back to the registers,
    # as the layout stage removes them.
    ports = {design.resolve(bit) for bit in design.port_bits('output')}
    removed = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in ports or design.loads.get(net) or net not in design.drivers:
            continue
        name = design.drivers[net][0]
        if name in removed or design.boundary(name):
            continue
        cell, pins = design.pins[name]
        outputs = [value for key, value in pins.items() if design.is_output(cell, key)]
        if any(design.loads.get(output) or output in ports for output in outputs):
            continue
        removed.add(name)
        for key, value in pins.items():
            if not design.is_output(cell, key):
                design.loads[value] = [load for load in design.loads.get(value, []) if load[0] != name]
                pending.append(value)
    return removed


def apply_patch(layout, entries, endpoints, new_nets):
    # The layout Design with the patch applied, in place: new cells and the
    # moved pins. Inverters of 'dbnot' references are added as cells.
    inverters = {}

    def net_of(value):
        kind = value[0]
        if kind == 'net':
            return value[1]
        if kind == 'dbnet':
            return layout.resolve(value[1] if value[1] in layout.drivers or value[1] in layout.loads
                                  else '\\' + value[1] + ' ')
        if kind == 'dbnot':
            source = net_of(['dbnet', value[1]]) if not value[1].startswith('eco_') else value[1]
            if source not in inverters:
                name = f'eco_proof_not_{len(inverters)}'
                inverters[source] = f'{name}_net'
                layout.pins[name] = ('INVx1_ASAP7_75t_R', {'A': source, 'Y': f'{name}_net'})
                layout.drivers[f'{name}_net'] = (name, 'Y')
                layout.loads.setdefault(source, []).append((name, 'A'))
            return inverters[source]
        if kind == 'pin':
            instance, pin = value[1], value[2]
            if pin not in layout.pins[instance][1]:
                layout.pins[instance][1][pin] = f'eco_out_{instance}_{pin}'
                layout.drivers[f'eco_out_{instance}_{pin}'] = (instance, pin)
            return layout.pins[instance][1][pin]
        if kind == 'clock':
            return layout.pins[value[1]][1]['CLK']
        if kind == 'const':
            return "1'b1" if value[1] == '1' else "1'b0"
        if kind == 'port':
            return layout.resolve(value[1])
        raise SystemExit(f'FAIL: unknown reference {value}')

    for name, cell, connections in entries:
        layout.pins[name] = (cell, {})
    # Outputs first, so that a reference to a new register's output finds its net
    ordered = [(name, cell, pin, value) for name, cell, connections in entries for pin, value in connections.items()]
    ordered.sort(key=lambda item: not layout.is_output(item[1], item[2]))
    for name, cell, pin, value in ordered:
        net = net_of(value)
        layout.pins[name][1][pin] = net
        if layout.is_output(cell, pin):
            layout.drivers[net] = (name, pin)
        else:
            layout.loads.setdefault(net, []).append((name, pin))
    for name, pin, value in endpoints:
        old = layout.pins[name][1][pin]
        layout.loads[old] = [load for load in layout.loads.get(old, []) if load != (name, pin)]
        net = net_of(value)
        layout.pins[name][1][pin] = net
        layout.loads.setdefault(net, []).append((name, pin))
    return layout


if __name__ == '__main__':
    main()
