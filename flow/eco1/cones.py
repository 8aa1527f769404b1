#!/usr/bin/env python3
"""Functional ECO: copy the changed registers' fan-in cones from a resynthesized netlist into a routed one.

Both netlists are simulated on the same random register states, macro outputs and inputs (registers match
by name). A register whose next state differs, or that only the new netlist has, is changed. Its cone is
copied from the new netlist back to the first nets that equal (or invert) a net of the routed netlist, and
the routed netlist's gates that then drive nothing are swept. The result is a Tcl script of database edits.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WORDS = 4096
MASK = (1 << WORDS) - 1


# Liberty: pin directions and output functions

def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == '{':
                    depth += 1
                elif char == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for kind, pin, block in groups(body, ('pin', 'bus')):
                direction = re.search(r'\bdirection\s*:\s*(\w+)', block)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', strip_groups(block))
                key = pin if kind == 'pin' else pin + '[]'
                pins[key] = (direction.group(1) if direction else 'input', function.group(1) if function else None)
            cells[name] = pins
    return cells


def groups(text, kinds):
    """Top-level groups of the given kinds in a Liberty body: kind, name and the text inside the braces."""
    found = []
    for match in re.finditer(r'\b(' + '|'.join(kinds) + r')\s*\(\s*"?([\w\[\]:]+)"?\s*\)\s*\{', text):
        start = match.end()
        depth = 1
        index = start
        while depth:
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        found.append((match.group(1), match.group(2), text[start:index - 1]))
    return found


def strip_groups(block):
    """A group's own attributes, without those of the groups nested in it."""
    out = []
    depth = 0
    for char in block:
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif depth == 0:
            out.append(char)
    return ''.join(out)


def python_function(function):
    """A Liberty function as a Python expression on the pins' signatures."""
    if function.strip() in ('0', '1'):
        return compile('MASK' if function.strip() == '1' else '0', function, 'eval')
    expression = function.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
    return compile(expression.strip(), function, 'eval')


# Flat netlists

STATEMENT = re.compile(r'^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);', re.M)


def clean(net):
    net = net.strip()
    if net.startswith('\\'):
        return net[1:].strip()
    return re.sub(r'\s+', '', net)


def connection_list(text):
    """Pins and nets of one instance; a concatenation gives one pin a bit, most significant first."""
    pairs = []
    for match in re.finditer(r'\.(\w+)\s*\(', text):
        start = match.end()
        depth = 1
        index = start
        while depth:
            if text[index] == '\\':
                while not text[index].isspace():
                    index += 1
                continue
            if text[index] == '(':
                depth += 1
            elif text[index] == ')':
                depth -= 1
            index += 1
        value = text[start:index - 1].strip()
        if not value:
            continue
        if value.startswith('{'):
            bits = [clean(bit) for bit in split_nets(value[1:-1])]
            for position, bit in enumerate(bits):
                pairs.append((f'{match.group(1)}[{len(bits) - 1 - position}]', bit))
        else:
            pairs.append((match.group(1), clean(value)))
    return pairs


def split_nets(text):
    nets = []
    current = ''
    index = 0
    while index < len(text):
        char = text[index]
        if char == '\\':
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current += text[index:end] + ' '
            index = end
            continue
        if char == ',':
            nets.append(current)
            current = ''
        else:
            current += char
        index += 1
    nets.append(current)
    return [net for net in nets if net.strip()]


class Netlist:
    def __init__(self, path, cells):
        text = Path(path).read_text()
        body = text[text.index(';') + 1:]
        self.inputs = []
        self.outputs = []
        for direction, high, low, names in PORT.findall(body):
            for name in names.split(','):
                name = name.strip()
                bits = [name] if high == '' else [f'{name}[{i}]' for i in range(int(low), int(high) + 1)]
                (self.inputs if direction == 'input' else self.outputs).extend(bits)
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for master, name, connections in STATEMENT.findall(body):
            if master in ('input', 'output', 'wire', 'module', 'endmodule'):
                continue
            if master not in cells:
                sys.exit(f'cones: no Liberty cell {master} for {name}')
            name = clean(name)
            pins = {}
            for pin, net in connection_list(connections):
                pins[pin] = net
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                direction = cells[master].get(pin, cells[master].get(re.sub(r'\[\d+\]$', '', pin) + '[]', ('input',)))[0]
                if direction == 'output':
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def is_register(master):
    return master.startswith(('DFFHQN', 'SDFH', 'DFFHQ', 'DFFLQ'))


def is_gate(master):
    return master.startswith('ICG')


def is_macro(master):
    return master.startswith('fakeram')


class Simulation:
    """Signatures of every net for one set of random states, inputs and macro outputs."""

    def __init__(self, netlist, cells, seed_of, held):
        self.netlist = netlist
        self.cells = cells
        self.value = {}
        for port in netlist.inputs:
            self.value[port] = held.get(port, seed_of('port:' + port))
        for name, (master, pins) in netlist.instances.items():
            if is_register(master):
                state = seed_of('reg:' + name)
                for pin, net in pins.items():
                    if pin in ('QN',):
                        self.value[net] = ~state & MASK
                    elif pin == 'Q':
                        self.value[net] = state
                self.state_of = getattr(self, 'state_of', {})
                self.state_of[name] = state
            elif is_macro(master):
                for pin, net in pins.items():
                    if cells[master].get(re.sub(r'\[\d+\]$', '', pin) + '[]', cells[master].get(pin, ('input',)))[0] == 'output':
                        self.value[net] = seed_of(f'macro:{name}/{pin}')
        self.compiled = {}
        self._evaluate()

    def _evaluate(self):
        netlist = self.netlist
        order = []
        pending = {}
        ready = [net for net in self.value]
        users = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            if is_register(master) or is_macro(master):
                continue
            inputs = [net for pin, net in pins.items() if self.cells[master][pin][0] != 'output']
            pending[name] = len(inputs)
            for net in inputs:
                users[net].append(name)
            if not inputs:
                ready_cell = name
                order.append(ready_cell)
        queue = list(ready)
        done = set()
        while queue or order:
            while order:
                name = order.pop()
                if name in done:
                    continue
                done.add(name)
                for net in self._compute(name):
                    queue.append(net)
            if queue:
                net = queue.pop()
                for name in users.get(net, ()):
                    pending[name] -= 1
                    if pending[name] == 0:
                        order.append(name)
        self.unevaluated = [name for name, count in pending.items() if count > 0]

    def _compute(self, name):
        master, pins = self.netlist.instances[name]
        values = {pin: self.value.get(net, 0) for pin, net in pins.items()}
        produced = []
        if is_gate(master):
            # the gated clock carries its enable, so that registers behind the gate see it
            enable = values.get('ENA', 0) | values.get('SE', 0)
            self.value[pins['GCLK']] = ('gate', enable)
            produced.append(pins['GCLK'])
            return produced
        for pin, net in pins.items():
            direction, function = self.cells[master][pin]
            if direction != 'output':
                continue
            if function is None:
                sys.exit(f'cones: {master} pin {pin} has no function')
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = python_function(function)
            inputs = {p: (v if isinstance(v, int) else 0) for p, v in values.items()}
            clock = [v for v in values.values() if isinstance(v, tuple)]
            if clock and master.startswith(('BUF', 'HB')):
                self.value[net] = clock[0]
            else:
                self.value[net] = eval(self.compiled[key], {'MASK': MASK}, {'v': inputs}) & MASK
            produced.append(net)
        return produced

    def next_state(self, name):
        master, pins = self.netlist.instances[name]
        state = self.state_of[name]
        data = self.value.get(pins.get('D'), 0)
        if 'SE' in pins:
            scan = self.value.get(pins['SE'], 0)
            data = (scan & self.value.get(pins['SI'], 0)) | (~scan & data)
        clock = self.value.get(pins.get('CLK'))
        if isinstance(clock, tuple):
            enable = clock[1]
            return ((enable & data) | (~enable & state)) & MASK
        return data & MASK


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help='the routed netlist')
    parser.add_argument('--new', required=True, help='the resynthesized netlist of the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--hold', nargs='*', default=[], help='PORT=0|1 held in functional mode')
    parser.add_argument('--tcl', required=True, help='database edits to write')
    parser.add_argument('--report', required=True)
    parser.add_argument('--removed', required=True, help='names of the swept cells, one a line')
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--cut', choices=['registers', 'nets'], default='registers',
                        help='where a copied cone stops: at registers, macros and ports (buffered or not), or at any '
                             'net that equals one of the routed netlist')
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.liberty)
    routed = Netlist(arguments.routed, cells)
    new = Netlist(arguments.new, cells)
    held = {}
    for item in arguments.hold:
        port, value = item.split('=')
        held[port] = MASK if value == '1' else 0

    seeds = {}

    def seed_of(key):
        if key not in seeds:
            seeds[key] = random.Random(key).getrandbits(WORDS)
        return seeds[key]

    old_sim = Simulation(routed, cells, seed_of, held)
    new_sim = Simulation(new, cells, seed_of, held)
    for label, sim in (('routed', old_sim), ('new', new_sim)):
        if sim.unevaluated:
            sys.exit(f'cones: {len(sim.unevaluated)} cells of the {label} netlist not evaluated, e.g. {sim.unevaluated[:3]}')

    # Changed registers
    old_registers = {n for n, (m, _) in routed.instances.items() if is_register(m)}
    new_registers = {n for n, (m, _) in new.instances.items() if is_register(m)}
    missing = sorted(old_registers - new_registers)
    if missing:
        sys.exit(f'cones: registers gone from the new netlist: {missing[:5]} ({len(missing)})')
    added = sorted(new_registers - old_registers)
    changed = sorted(n for n in new_registers & old_registers
                     if new_sim.next_state(n) != old_sim.next_state(n))

    # Nets of the routed netlist by signature; gated clocks by enable
    by_signature = {}

    def preference(net):
        driver = routed.drivers.get(net, ('', ''))[0]
        return (net in routed.inputs, driver.startswith(('hold', 'eco_hold')), len(net), net)

    for net, value in old_sim.value.items():
        if arguments.cut == 'registers':
            driver = routed.drivers.get(net)
            if driver is not None and not (is_register(routed.instances[driver[0]][0]) or is_macro(routed.instances[driver[0]][0])
                                           or routed.instances[driver[0]][0].startswith('BUF')):
                continue
        if isinstance(value, int) and (value not in by_signature or preference(net) < preference(by_signature[value])):
            by_signature[value] = net
    # Leaf nets of the routed clock tree, by the enable of the gate above them (None: no gate)
    leaves = defaultdict(set)
    for name, (master, pins) in routed.instances.items():
        if is_register(master):
            clock = old_sim.value.get(pins['CLK'])
            leaves[clock[1] if isinstance(clock, tuple) else None].add(pins['CLK'])

    lines = ['# Generated by flow/eco1/cones.py; database edits of the functional ECO', 'set block [ord::get_db_block]']
    created = []
    net_of = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f'{arguments.prefix}{kind}{counter[0]}'

    def tie(value):
        key = ('tie', value)
        if key not in net_of:
            inst = fresh('tie')
            net = fresh('net')
            master = 'TIEHIx1_ASAP7_75t_L' if value else 'TIELOx1_ASAP7_75t_L'
            lines.append(f'make_cell {inst} {master} {{{"H" if value else "L"} {net}}}')
            created.append((inst, master))
            net_of[key] = net
        return net_of[key]

    def source(net_new):
        """A routed net for a net of the new netlist, copying its driver where none matches."""
        if net_new in net_of:
            return net_of[net_new]
        value = new_sim.value.get(net_new)
        if isinstance(value, int):
            if value == 0 or value == MASK:
                net_of[net_new] = tie(1 if value else 0)
                return net_of[net_new]
            if value in by_signature:
                net_of[net_new] = by_signature[value]
                return net_of[net_new]
            inverse = ~value & MASK
            if inverse in by_signature:
                inst = fresh('inv')
                net = fresh('net')
                lines.append(f'make_cell {inst} INVx1_ASAP7_75t_L {{A {{{by_signature[inverse]}}} Y {net}}}')
                created.append((inst, 'INVx1_ASAP7_75t_L'))
                net_of[net_new] = net
                return net
        driver = new.drivers.get(net_new)
        if driver is None:
            sys.exit(f'cones: net {net_new} of the new netlist has no driver and no match')
        name, pin = driver
        master, pins = new.instances[name]
        if is_register(master) and name in old_registers:
            # the register's own output in the routed netlist
            routed_pins = routed.instances[name][1]
            net_of[net_new] = routed_pins['QN']
            return net_of[net_new]
        if is_register(master) or is_gate(master) or is_macro(master):
            sys.exit(f'cones: {net_new} comes from {name} ({master}), which the routed netlist lacks')
        inst = fresh('cell')
        net = fresh('net')
        net_of[net_new] = net
        connections = {}
        for p, n in pins.items():
            connections[p] = net if p == pin else source(n) if cells[master][p][0] != 'output' else fresh('net')
        lines.append(f'make_cell {inst} {master} {{' + ' '.join(f'{p} {{{n}}}' for p, n in connections.items()) + '}')
        created.append((inst, master))
        return net

    # New registers first, so that cones can read them
    for name in added:
        master, pins = new.instances[name]
        net_of[pins['QN']] = fresh('net')
    rewired = []
    for name in added:
        master, pins = new.instances[name]
        clock = new_sim.value.get(pins['CLK'])
        enable = clock[1] if isinstance(clock, tuple) else None
        if enable not in leaves:
            sys.exit(f'cones: no clock leaf of the routed netlist has the enable of {name}')
        clock_net = sorted(leaves[enable])[0]
        lines.append(f'clock_leaves {{{name}}} {{' + ' '.join(f'{{{n}}}' for n in sorted(leaves[enable])) + '}')
        data = source(pins['D'])
        inst = name
        # scan twin of the synthesized flop, as the layout swaps them (its chain is stitched when placed)
        master = master.replace('DFFHQNx', 'SDFHx')
        lines.append(f'make_cell {{{inst}}} {master} {{CLK {{{clock_net}}} D {{{data}}} QN {{{net_of[pins["QN"]]}}}}}')
        created.append((inst, master))
    for name in changed:
        master, pins = new.instances[name]
        clock = new_sim.value.get(pins['CLK'])
        old_clock = old_sim.value.get(routed.instances[name][1]['CLK'])
        if (clock[1] if isinstance(clock, tuple) else None) != (old_clock[1] if isinstance(old_clock, tuple) else None):
            sys.exit(f'cones: {name} changes its clock enable, which this script does not rewire')
        data = source(pins['D'])
        rewired.append((name, routed.instances[name][1]['D'], data))
        lines.append(f'reconnect {{{name}}} D {{{data}}}')

    # Sweep: routed cells that drive nothing once the changed registers read their new cones
    load_count = {net: len(loads) for net, loads in routed.loads.items()}
    for line in lines:
        if line.startswith(('make_cell', 'reconnect')):
            for net in re.findall(r'\{([^{}\s]+)\}', line):
                if net in routed.drivers or net in routed.inputs:
                    load_count[net] = load_count.get(net, 0) + 1
    for name, old_net, new_net in rewired:
        load_count[old_net] -= 1
    removed = []
    queue = [net for _, net, _ in rewired]
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net in routed.outputs:
            continue
        driver = routed.drivers.get(net)
        if driver is None:
            continue
        name, _ = driver
        master, pins = routed.instances[name]
        if is_register(master) or is_macro(master) or is_gate(master) or name in removed:
            continue
        outputs = [n for p, n in pins.items() if cells[master][p][0] == 'output']
        if any(load_count.get(n, 0) > 0 or n in routed.outputs for n in outputs):
            continue
        removed.append(name)
        for p, n in pins.items():
            if cells[master][p][0] != 'output':
                load_count[n] -= 1
                queue.append(n)
    for name in removed:
        lines.append(f'remove_cell {{{name}}}')

    Path(arguments.tcl).write_text('\n'.join(lines) + '\n')
    Path(arguments.removed).write_text(''.join(name + '\n' for name in sorted(removed)))
    by_master = defaultdict(int)
    for _, master in created:
        by_master[master] += 1
    report = [f'registers changed: {len(changed)}', *[f'  {n}' for n in changed],
              f'registers added: {len(added)}', *[f'  {n}' for n in added],
              f'cells added: {len(created)} ({len(added)} registers)',
              f'cells removed: {len(removed)}',
              'added by cell: ' + ', '.join(f'{m} {c}' for m, c in sorted(by_master.items()))]
    Path(arguments.report).write_text('\n'.join(report) + '\n')
    print('\n'.join(report[:1] + report[1 + len(changed):1 + len(changed) + 1] + report[-3:]))


if __name__ == '__main__':
    main()
