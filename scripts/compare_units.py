#!/usr/bin/env python3
"""Compare two flat netlists of a level unit by unit, gate for gate.

A cell belongs to the unit whose instance prefix it carries (u_realign.u_crc.low_term[5] to u_realign). A
cell without one belongs to the unit that alone reads it, through other such cells, so that a flat
netlist's gates are still counted with their unit; the rest is the level's own logic, "(top)". Each cell is
compared by name, master and connections. A net is named by its driver (cell and pin) where that lies in
the same unit, by its port or constant, and else by the cells of the unit that read it, so that a unit is
judged by its own cells alone.

Exit 0: every unit but those given by --changed is the same, and each of those differs. Exit 1: any other
difference. Exit 2: a netlist can't be read.

    compare_units.py --changed u_cpl_rx BEFORE.v AFTER.v
"""
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L', 'rd_out'}
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
HEADER = re.compile(r'^\s*module\s+\w+\s*\((.*?)\);', re.M | re.S)
MADE_UP = re.compile(r'(^|\.)_\d+_$')
KEYWORDS = {'module', 'input', 'output', 'wire', 'assign', 'inout'}
TOP = '(top)'


class Error(Exception):
    pass


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith('\\') else token


def bits(connection):
    # a concatenation lists its most significant bit first
    connection = connection.strip()
    if connection.startswith('{'):
        items = [net_name(item) for item in connection.strip('{}').split(',')]
        return [(len(items) - 1 - index, item) for index, item in enumerate(items)]
    return [(None, net_name(connection))] if connection else []


def is_state(master):
    return any(key in master for key in ('DFF', 'SDF', 'fakeram', 'ICG', 'DHL', 'DLL'))


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Error(f'{path}: {error.strerror}')
    header = HEADER.search(text)
    if not header:
        raise Error(f'{path}: no module header')
    ports = {net_name(port) for port in header.group(1).split(',')}
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = []
        for pin, connection in PIN.findall(body):
            for index, net in bits(connection):
                pins.append((pin if index is None else f'{pin}[{index}]', net))
        cells[net_name(name)] = (master, pins)
    if not cells:
        raise Error(f'{path}: no cells')
    return ports, cells


def unit_of_name(name):
    return name.split('.', 1)[0] if '.' in name else None


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports, self.cells = parse(path)
        self.driver, self.readers = {}, defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins:
                if pin.split('[')[0] in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))
        self.unit, self.by_cone = {}, set()
        for name in self.cells:
            prefix = unit_of_name(name)
            if prefix:
                self.unit[name] = prefix
        self.attribute()

    def outputs(self, name):
        return [net for pin, net in self.cells[name][1] if pin.split('[')[0] in OUTPUT_PINS]

    def attribute(self):
        # units reached from each cell without a prefix, through other such logic cells
        reached = {}
        for start in self.cells:
            if start in self.unit or start in reached:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in reached:
                    continue
                if is_state(self.cells[name][0]):
                    reached[name] = {TOP}
                    continue
                sinks = [reader for net in self.outputs(name) for reader, pin in self.readers[net]]
                if not expanded:
                    stack.append((name, True))
                    stack.extend((sink, False) for sink in sinks if sink not in self.unit and sink not in reached)
                    continue
                units = set()
                for net in self.outputs(name):
                    if net in self.ports:
                        units.add(TOP)
                for sink in sinks:
                    units |= {self.unit[sink]} if sink in self.unit else reached.get(sink, {TOP})
                reached[name] = units
        for name, units in reached.items():
            if len(units) == 1 and TOP not in units:
                self.unit[name] = next(iter(units))
                self.by_cone.add(name)
            else:
                self.unit[name] = TOP

    def label(self, net, unit):
        if net in ("1'b0", "1'b1") or net.split('[')[0] in self.ports:
            return net
        driver = self.driver.get(net)
        if driver and self.unit[driver[0]] == unit:
            return f'{driver[0]}/{driver[1]}'
        if driver and not MADE_UP.search(driver[0].split('$')[0]):
            return f'{driver[0]}/{driver[1]}'
        inside = sorted(f'{name}/{pin}' for name, pin in self.readers[net] if self.unit[name] == unit)
        return 'from ' + (self.unit[driver[0]] if driver else 'nothing') + ': ' + ' '.join(inside)

    def signatures(self):
        units = defaultdict(dict)
        for name, (master, pins) in self.cells.items():
            unit = self.unit[name]
            units[unit][name] = (master, tuple(sorted((pin, self.label(net, unit)) for pin, net in pins)))
        return units


def main():
    parser = argparse.ArgumentParser(description='Compare two netlists unit by unit.')
    parser.add_argument('--changed', action='append', default=[], help='a unit that must differ')
    parser.add_argument('before')
    parser.add_argument('after')
    args = parser.parse_args()
    try:
        before, after = Netlist(args.before), Netlist(args.after)
    except Error as error:
        print(f'compare_units: {error}')
        return 2
    old, new = before.signatures(), after.signatures()

    rows, faults = [], []
    for unit in sorted(set(old) | set(new), key=lambda unit: (unit == TOP, unit)):
        cells_old, cells_new = old.get(unit, {}), new.get(unit, {})
        by_cone = sum(1 for name in cells_old if name in before.by_cone)
        gone = len(set(cells_old) - set(cells_new))
        added = len(set(cells_new) - set(cells_old))
        changed = sum(1 for name in set(cells_old) & set(cells_new) if cells_old[name] != cells_new[name])
        same = gone == added == changed == 0
        if unit in args.changed:
            state = 'different, as changed' if not same else 'same'
            if same:
                faults.append(f'{unit} was changed but its cells are the same')
        else:
            state = 'same' if same else 'different'
            if not same:
                faults.append(f'{unit}: {gone} cells gone, {added} added, {changed} connected otherwise')
        rows.append((unit, len(cells_old), len(cells_new), by_cone, gone, added, changed, state))
    for unit in args.changed:
        if unit not in old and unit not in new:
            faults.append(f'{unit} is in neither netlist')

    heading = ('Unit', 'Cells before', 'Cells after', 'By cone', 'Gone', 'Added', 'Changed', 'Result')
    widths = [max(len(str(row[column])) for row in rows + [heading]) for column in range(len(heading))]
    for row in [heading] + rows:
        print('  '.join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    if faults:
        print('FAIL: ' + '; '.join(faults))
        return 1
    print(f'PASS: only {", ".join(args.changed) or "nothing"} differs')
    return 0


if __name__ == '__main__':
    sys.exit(main())
