#!/usr/bin/env python3
"""Next state of every register of a routed netlist against a synthesized one, on random states.

Registers match by name up to synthesis's suffix ($_DFF_P_, $_SDFF_PP0_, ...), which follows how the
RTL wrote the register's reset. Spare flops, which the synthesized netlist lacks, are left out. Both
netlists start each round from the same random register states, macro outputs and inputs; a register
fails when its next state differs in any of them. Not a proof: a difference that no random state shows
goes unseen.
"""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'flow' / 'eco1'))
from cones import Netlist, Simulation, is_register, liberty_cells, MASK, WORDS  # noqa: E402


def base(name):
    return re.sub(r'\$_\w+_$', '', name.lstrip('\\'))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True)
    parser.add_argument('--synth', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--hold', nargs='*', default=[], help='PORT=0|1 held in functional mode')
    parser.add_argument('--spare-prefix', default='spare_')
    parser.add_argument('--rounds', type=int, default=4)
    arguments = parser.parse_args()

    cells = liberty_cells(arguments.liberty)
    routed = Netlist(arguments.routed, cells)
    synth = Netlist(arguments.synth, cells)
    held = {}
    for item in arguments.hold:
        port, value = item.split('=')
        held[port] = MASK if value == '1' else 0

    routed_registers = {base(n): n for n, (m, _) in routed.instances.items()
                        if is_register(m) and not base(n).startswith(arguments.spare_prefix)}
    synth_registers = {base(n): n for n, (m, _) in synth.instances.items() if is_register(m)}
    spares = sum(1 for n, (m, _) in routed.instances.items()
                 if is_register(m) and base(n).startswith(arguments.spare_prefix))
    only_routed = sorted(set(routed_registers) - set(synth_registers))
    only_synth = sorted(set(synth_registers) - set(routed_registers))
    print(f'next states: {len(routed_registers)} registers of the routed netlist ({spares} spare flops left out), '
          f'{len(synth_registers)} of the synthesized one')

    differ = {}
    for round_number in range(arguments.rounds):
        seeds = {}

        def seed_of(key):
            kind, _, name = key.partition(':')
            key = f'{round_number}:{kind}:{base(name) if kind == "reg" else name}'
            if key not in seeds:
                seeds[key] = random.Random(key).getrandbits(WORDS)
            return seeds[key]

        routed_sim = Simulation(routed, cells, seed_of, held)
        synth_sim = Simulation(synth, cells, seed_of, held)
        for label, sim in (('routed', routed_sim), ('synthesized', synth_sim)):
            if sim.unevaluated:
                sys.exit(f'next states: FAIL, {len(sim.unevaluated)} cells of the {label} netlist not evaluated, '
                         f'e.g. {sim.unevaluated[:3]}')
        for name in set(routed_registers) & set(synth_registers):
            if routed_sim.next_state(routed_registers[name]) != synth_sim.next_state(synth_registers[name]):
                differ.setdefault(name, round_number)

    states = arguments.rounds * WORDS
    faults = []
    if only_routed:
        faults.append(f'{len(only_routed)} registers only in the routed netlist, such as {only_routed[:3]}')
    if only_synth:
        faults.append(f'{len(only_synth)} registers only in the synthesized netlist, such as {only_synth[:3]}')
    if differ:
        names = sorted(differ)
        faults.append(f'{len(names)} registers whose next state differs, such as {names[:5]}')
    if faults:
        print(f'next states: FAIL on {states} random states: ' + '; '.join(faults))
        sys.exit(1)
    print(f'next states: PASS, {len(routed_registers)} registers agree on {states} random states')


if __name__ == '__main__':
    main()
