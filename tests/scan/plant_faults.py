#!/usr/bin/env python3
"""Copies of a partition netlist with one scan fault each, for the scan check's own test."""

import argparse
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).parent))
import trace_chains  # noqa: E402


def written(net):
    """A bit name as the netlist writes it."""
    return f"{net} " if net.startswith("\\") else net


def reconnect(text, instance, pin, net):
    """The netlist with one pin of one instance moved to another net."""
    name = re.escape(instance)
    head = re.search(rf"(?m)^ \S+ (?:\\{name} |{name})\s*\(", text)
    if head is None:
        sys.exit(f"plant faults: instance {instance} not found")
    end = text.index(";", head.end())
    body = text[head.end():end]
    replacement = f".{pin}({written(net)})"
    changed, count = re.subn(rf"\.{pin}\((?:\\\S+ |[^()]*)\)", lambda match: replacement, body, count=1)
    if count != 1:
        sys.exit(f"plant faults: {instance} has no pin {pin}")
    return text[:head.end()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--cut-chain", type=int, required=True)
    parser.add_argument("--swap-chain", type=int, required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for cut.v and swap.v")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    design = trace_chains.Design(trace_chains.Parser(text).modules(), args.top,
                                 trace_chains.read_models(args.models))
    tracer = trace_chains.Tracer(design)

    def chain(index):
        flops, _, _, problem = tracer.chain(index, f"scan_in[{index}]")
        if problem:
            sys.exit(f"plant faults: chain {index} of the good netlist {problem}")
        return [path for path, _, _ in flops]

    def net(path, pin):
        return design.cells[path][1][pin][0]

    args.out.mkdir(parents=True, exist_ok=True)

    # The middle flop of one chain takes its scan input from a constant
    flops = chain(args.cut_chain)
    middle = len(flops) // 2
    cut = reconnect(text, flops[middle], "SI", "1'b0")
    (args.out / "cut.v").write_text(cut)
    print(f"cut: chain {args.cut_chain} flop {middle + 1} of {len(flops)} ({flops[middle]}) has SI tied low")

    # Two neighbours in the middle of another chain change places. The first pair joined by bare wires is
    # taken, so that length and polarity stay as they were and only the order is wrong.
    flops = chain(args.swap_chain)
    for place in range(len(flops) // 2, len(flops) - 2):
        first, second, third = flops[place:place + 3]
        if net(second, "SI") == net(first, "QN") and net(third, "SI") == net(second, "QN"):
            break
    else:
        sys.exit(f"plant faults: chain {args.swap_chain} has no two neighbours joined by bare wires")
    swap = reconnect(text, second, "SI", net(first, "SI"))
    swap = reconnect(swap, first, "SI", net(second, "QN"))
    swap = reconnect(swap, third, "SI", net(first, "QN"))
    (args.out / "swap.v").write_text(swap)
    print(f"swap: chain {args.swap_chain} flops {place + 1} and {place + 2} ({first}, {second}) change places")


if __name__ == "__main__":
    main()
