#!/usr/bin/env python3
"""Compare how flat netlists group the logic in front of some registers.

For each register named, every gate in the cone of its D pin is reduced to its support: the set of
registers, macros and ports that it reads through the cone. Two netlists that build a cone alike share
these sets gate for gate, whatever the cells and net names; where a tree is grouped otherwise, the inner
supports differ. The first netlist is the reference; the table gives, for each netlist, the gates in the
cone, their distinct supports, and how many of the reference's supports it shares.

This is a report, not a pass or fail check. It stops with an error if a register is missing from a
netlist or its cone can't be traced.

    compare_cones.py --registers u_a.q[5] u_a.q[18] --netlists REF.v OTHER.v ...
"""
import argparse
import re
import sys

OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L'}
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')


def is_state(cell):
    return any(key in cell for key in ('DFF', 'SDF', 'fakeram', 'ICG', 'DHL', 'DLL'))


def parse(path):
    text = open(path).read()
    drivers, instances = {}, {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        pins = dict(PIN.findall(body))
        instances[name.lstrip('\\')] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name.lstrip('\\'), pin)
    if not instances:
        sys.exit(f'compare_cones: no cells read from {path}')
    return drivers, instances


def leaf(name):
    return name.split('$')[0]


def cone(drivers, instances, register):
    matches = [name for name in instances if name.split('$')[0] == register and is_state(instances[name][0])]
    if len(matches) != 1:
        sys.exit(f'compare_cones: register {register}: {len(matches)} flip-flops match')
    data = instances[matches[0]][1].get('D')
    if not data:
        sys.exit(f'compare_cones: register {register} has no D connection')
    support, gates = {}, []

    def visit(net):
        # iterative post-order walk; returns the support of net
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in support:
                continue
            if current not in drivers:
                support[current] = frozenset([current])
                continue
            name, _ = drivers[current]
            cell, pins = instances[name]
            if is_state(cell) or cell.startswith('TIE'):
                support[current] = frozenset([leaf(name)])
                continue
            inputs = [n for p, n in pins.items() if p not in OUTPUT_PINS and n]
            if expanded:
                merged = frozenset()
                for n in inputs:
                    merged |= support[n]
                support[current] = merged
                gates.append((cell, merged))
            else:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in support)
        return support[net]

    visit(data)
    if not gates:
        sys.exit(f'compare_cones: register {register} has no gate in front of it')
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--registers', nargs='+', required=True)
    parser.add_argument('--netlists', nargs='+', required=True)
    args = parser.parse_args()
    designs = [(path, parse(path)) for path in args.netlists]
    width = max(len(path) for path in args.netlists)
    for register in args.registers:
        cones = [(path, cone(drivers, instances, register)) for path, (drivers, instances) in designs]
        reference = {s for _, s in cones[0][1]}
        inputs = max(len(s) for s in reference)
        print(f'{register}: {inputs} inputs')
        for path, gates in cones:
            supports = {s for _, s in gates}
            print(f'  {path:<{width}}  gates {len(gates):4d}  supports {len(supports):4d}  '
                  f'shared with the first {len(supports & reference):4d}')


if __name__ == '__main__':
    main()
