#!/usr/bin/env python3
"""Cells that a step added to a routed DEF, by master, and which of them no net reaches."""
import collections
import re
import sys


def components(path):
    text = open(path).read()
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    nets = text[text.index('\nNETS'):text.index('END NETS')]
    cells = {m.group(1): m.group(2) for m in re.finditer(r'^\s*-\s+(\S+)\s+(\S+)', section, re.M)}
    on_nets = set(re.findall(r'\(\s*(\S+)\s+\S+\s*\)', nets))
    return cells, on_nets


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: spare_census.py START_DEF FINAL_DEF PREFIX')
    start, _ = components(sys.argv[1])
    final, on_nets = components(sys.argv[2])
    added = [name for name in final if name not in start and name.startswith(sys.argv[3])]
    if not added:
        sys.exit(f'no cell named {sys.argv[3]}* was added')
    by_master = collections.Counter(final[name] for name in added)
    off_net = collections.Counter(final[name] for name in added if name not in on_nets)
    for master in sorted(by_master):
        print(f'{master:28s} {by_master[master]:5d} added, {off_net[master]:5d} on no net')
    print(f'total {len(added)} added, {len(added) - sum(off_net.values())} on a net, '
          f'{sum(off_net.values())} on no net')


if __name__ == '__main__':
    main()
