#!/usr/bin/env python3
"""Functional ECO 3: ECO 1's cone copy (flow/eco1/cones.py) on a level that also loses registers."""

import argparse
import importlib.util
import random
import re
import sys
from collections import defaultdict
from fnmatch import fnmatch
from pathlib import Path

spec = importlib.util.spec_from_file_location('cones', Path(__file__).parent.parent / 'eco1' / 'cones.py')
cones = importlib.util.module_from_spec(spec)
spec.loader.exec_module(cones)

MASK = cones.MASK
BLOCKS = set()


def is_register(master):
    return master.startswith(('DFFHQN', 'SDFH', 'DFFHQ', 'DFFLQ', 'DFFASRHQN'))


def is_block(master):
    return master.startswith('fakeram') or master in BLOCKS


# The copied cones stop at the same cells as ECO 1's, and a hard block counts as a macro
cones.is_register = is_register
cones.is_macro = is_block


class Simulation(cones.Simulation):
    """ECO 1's simulation, with the clock port's signature kept through a clock gate."""

    def _compute(self, name):
        master, pins = self.netlist.instances[name]
        if cones.is_gate(master):
            values = {pin: self.value.get(net, 0) for pin, net in pins.items()}
            enable = values.get('ENA', 0) | values.get('SE', 0)
            clock = values.get('CLK', 0)
            self.value[pins['GCLK']] = ('gate', enable, clock if isinstance(clock, int) else clock[2])
            return [pins['GCLK']]
        return super()._compute(name)


def clock_key(value):
    """A flop's clock: its port's signature and the enable of the gate above it (None: no gate)."""
    if isinstance(value, tuple):
        return (value[2], value[1])
    return (value, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help='the routed netlist')
    parser.add_argument('--new', required=True, help='the resynthesized netlist of the changed RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--blocks', nargs='*', default=[], help='hard blocks, whose outputs are free inputs')
    parser.add_argument('--hold', nargs='*', default=[], help='PORT=0|1 held in functional mode')
    parser.add_argument('--keep', nargs='*', default=[], help='routed cells that stay though the new netlist lacks them')
    parser.add_argument('--tcl', required=True, help='database edits to write')
    parser.add_argument('--report', required=True)
    parser.add_argument('--removed', required=True, help='names of the removed cells, one a line')
    parser.add_argument('--prefix', default='eco3_')
    arguments = parser.parse_args()

    BLOCKS.update(arguments.blocks)
    cells = cones.liberty_cells(arguments.liberty)
    routed = cones.Netlist(arguments.routed, cells)
    new = cones.Netlist(arguments.new, cells)
    held = {}
    for item in arguments.hold:
        port, value = item.split('=')
        held[port] = MASK if value == '1' else 0

    # A register keeps its name in both netlists but for the suffix that tells its reset's kind, which the
    # change may alter (u_cdc.status_q[0]$_SDFF_PP0_ and u_cdc.status_q[0]$_DFF_P_ are one register)
    def base(name):
        return name.split('$')[0]

    seeds = {}

    def seed_of(key):
        if key.startswith('reg:'):
            key = base(key)
        if key not in seeds:
            seeds[key] = random.Random(key).getrandbits(cones.WORDS)
        return seeds[key]

    old_sim = Simulation(routed, cells, seed_of, held)
    new_sim = Simulation(new, cells, seed_of, held)
    for label, sim in (('routed', old_sim), ('new', new_sim)):
        if sim.unevaluated:
            sys.exit(f'cones: {len(sim.unevaluated)} cells of the {label} netlist not evaluated, e.g. {sim.unevaluated[:3]}')

    def kept(name):
        return any(fnmatch(name, pattern) for pattern in arguments.keep)

    # Changed, added and removed registers
    old_registers = {base(n): n for n, (m, _) in routed.instances.items() if is_register(m) and not kept(n)}
    new_registers = {base(n): n for n, (m, _) in new.instances.items() if is_register(m)}
    gone = sorted(old_registers[b] for b in old_registers.keys() - new_registers.keys())
    added = sorted(new_registers[b] for b in new_registers.keys() - old_registers.keys())
    changed = sorted(b for b in new_registers.keys() & old_registers.keys()
                     if new_sim.next_state(new_registers[b]) != old_sim.next_state(old_registers[b]))

    # Where a cone stops: a net that is a register's, a hard block's or a port's own, or that of a gate in a
    # module that synthesis keeps whole (the clamps, the reset synchronizers), through buffers and
    # inverters. Both netlists are traced to those roots, and a net of the new one is taken from the routed
    # one only where the root and the polarity are the same. Random states alone would also match a gate's
    # net that differs only on rare inputs, such as a register decode (run record Functional ECO 3).
    def kept_gate(name, pin):
        if '.' not in name or name not in routed.instances or name not in new.instances:
            return False
        routed_net = routed.instances[name][1].get(pin)
        new_net = new.instances[name][1].get(pin)
        value = new_sim.value.get(new_net)
        return isinstance(value, int) and value == old_sim.value.get(routed_net)

    def root_of(netlist, net):
        polarity = 0
        while True:
            if net in netlist.inputs:
                return ('port', net), polarity
            driver = netlist.drivers.get(net)
            if driver is None:
                return None, polarity
            name, pin = driver
            master, pins = netlist.instances[name]
            if is_register(master):
                if name in gone:
                    return None, polarity
                return ('register', base(name)), polarity ^ (pin == 'QN')
            if is_block(master):
                return ('block', name, pin), polarity
            if kept_gate(name, pin):
                return ('gate', name, pin), polarity
            if not master.startswith(('BUF', 'HB', 'INV')):
                return None, polarity
            polarity ^= master.startswith('INV')
            net = pins['A']

    def preference(net):
        driver = routed.drivers.get(net, ('', ''))[0]
        return (net in routed.inputs, driver.startswith(('hold', 'eco_hold')), len(net), net)

    rooted = {}
    for net in set(routed.drivers) | set(routed.inputs):
        root, polarity = root_of(routed, net)
        if root is not None:
            key = (root, polarity)
            if key not in rooted or preference(net) < preference(rooted[key]):
                rooted[key] = net

    # Leaf nets of the routed clock trees, by clock port and gate
    leaves = defaultdict(set)
    for name, (master, pins) in routed.instances.items():
        if is_register(master) and not kept(name) and name not in gone:
            leaves[clock_key(old_sim.value.get(pins['CLK']))].add(pins['CLK'])

    lines = ['# Generated by flow/eco3/cones.py; database edits of functional ECO 3', 'set block [ord::get_db_block]']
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
        if net_new in ("1'b0", "1'b1"):
            net_of[net_new] = tie(int(net_new[-1]))
            return net_of[net_new]
        driver = new.drivers.get(net_new)
        if driver is not None and new.instances[driver[0]][0].startswith('TIE'):
            net_of[net_new] = tie(1 if new.instances[driver[0]][0].startswith('TIEHI') else 0)
            return net_of[net_new]
        root, polarity = root_of(new, net_new)
        if root is not None:
            if (root, polarity) in rooted:
                net_of[net_new] = rooted[(root, polarity)]
                return net_of[net_new]
            if (root, 1 - polarity) in rooted:
                inst = fresh('inv')
                net = fresh('net')
                lines.append(f'make_cell {inst} INVx1_ASAP7_75t_L {{A {{{rooted[(root, 1 - polarity)]}}} Y {net}}}')
                created.append((inst, 'INVx1_ASAP7_75t_L'))
                net_of[net_new] = net
                return net
        driver = new.drivers.get(net_new)
        if driver is None:
            sys.exit(f'cones: net {net_new} of the new netlist has no driver and no match')
        name, pin = driver
        master, pins = new.instances[name]
        if is_register(master) and base(name) in old_registers:
            net_of[net_new] = routed.instances[old_registers[base(name)]][1]['QN']
            return net_of[net_new]
        if is_register(master) or cones.is_gate(master) or is_block(master):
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

    # New registers first, so that cones can read them. Each is the scan twin of the synthesized flop, as
    # the layout swaps them, and its chain is stitched once it is placed.
    for name in added:
        master, pins = new.instances[name]
        net_of[pins['QN']] = fresh('net')
    rewired = []
    for name in added:
        master, pins = new.instances[name]
        key = clock_key(new_sim.value.get(pins['CLK']))
        if key not in leaves:
            sys.exit(f'cones: no clock leaf of the routed netlist has the clock and gate of {name}')
        lines.append(f'clock_leaves {{{name}}} {{' + ' '.join(f'{{{n}}}' for n in sorted(leaves[key])) + '}')
        data = source(pins['D'])
        master = master.replace('DFFHQNx', 'SDFHx')
        lines.append(f'make_cell {{{name}}} {master} {{D {{{data}}} QN {{{net_of[pins["QN"]]}}}}}')
        created.append((name, master))
    for key in changed:
        master, pins = new.instances[new_registers[key]]
        name = old_registers[key]
        if clock_key(new_sim.value.get(pins['CLK'])) != clock_key(old_sim.value.get(routed.instances[name][1]['CLK'])):
            sys.exit(f'cones: {name} changes its clock or gate, which this script does not rewire')
        data = source(pins['D'])
        rewired.append((name, routed.instances[name][1]['D'], data))
        lines.append(f'reconnect {{{name}}} D {{{data}}}')

    # Sweep: the removed registers, then every routed gate that drives nothing once the changed registers
    # read their new cones. A removed flop's place in its scan chain is closed by the edit step.
    load_count = {net: len(loads) for net, loads in routed.loads.items()}
    for line in lines:
        if line.startswith(('make_cell', 'reconnect')):
            for net in re.findall(r'\{([^{}\s]+)\}', line):
                if net in routed.drivers or net in routed.inputs:
                    load_count[net] = load_count.get(net, 0) + 1
    queue = []
    for name, old_net, new_net in rewired:
        load_count[old_net] -= 1
        queue.append(old_net)
    for name in gone:
        master, pins = routed.instances[name]
        for pin, net in pins.items():
            if pin in ('D', 'CLK', 'SE'):
                load_count[net] -= 1
                queue.append(net)
    removed = []
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) > 0 or net in routed.outputs:
            continue
        driver = routed.drivers.get(net)
        if driver is None:
            continue
        name, _ = driver
        master, pins = routed.instances[name]
        if is_register(master) or is_block(master) or cones.is_gate(master) or name in removed:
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
    for name in gone:
        lines.append(f'remove_register {{{name}}}')

    Path(arguments.tcl).write_text('\n'.join(lines) + '\n')
    Path(arguments.removed).write_text(''.join(name + '\n' for name in sorted(gone + removed)))
    by_master = defaultdict(int)
    for _, master in created:
        by_master[master] += 1
    report = [f'registers changed: {len(changed)}', *[f'  {old_registers[n]}' for n in changed],
              f'registers added: {len(added)}', *[f'  {n}' for n in added],
              f'registers removed: {len(gone)}', *[f'  {n}' for n in gone],
              f'cells added: {len(created)} ({len(added)} registers)',
              f'cells removed: {len(gone) + len(removed)} ({len(gone)} registers)',
              'added by cell: ' + ', '.join(f'{m} {c}' for m, c in sorted(by_master.items()))]
    Path(arguments.report).write_text('\n'.join(report) + '\n')
    print('\n'.join(line for line in report if not line.startswith('  ')))


if __name__ == '__main__':
    main()
