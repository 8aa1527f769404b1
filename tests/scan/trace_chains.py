#!/usr/bin/env python3
"""Scan chains of a routed netlist, traced pin by pin, and the bench's includes written from them."""

import argparse
import collections
import pathlib
import re
import sys
import time

# Netlist reading

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;.:#=`])",
    re.S,
)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}


def tokens(text):
    for match in TOKEN.finditer(text):
        group = match.lastgroup
        if group is None:
            continue
        # Escaped names keep their backslash, so that they never meet a bit of a bus
        yield ("name" if group == "escaped" else group), match.group(group)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self):
        """One connection as a list of bit names, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        value = self.take()
        constant = re.fullmatch(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", value)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3)
            number = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            return [f"'{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if value.isdigit():
            return [f"'{(int(value) >> bit) & 1}" for bit in range(31, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [("bus", value)]

    def modules(self):
        found = {}
        while self.position < len(self.items):
            value = self.take()
            if value == "`":
                self.take()
                continue
            if value != "module":
                continue
            module = Module(self.take())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    value = self.take()
                    if value != "," and value not in DECLARATIONS:
                        module.ports.append(value)
                self.take(")")
            self.take(";")
            self.body(module)
            found[module.name] = module
        return found

    def body(self, module):
        while True:
            value = self.take()
            if value == "endmodule":
                return
            if value in DECLARATIONS:
                while self.peek() in DECLARATIONS:
                    self.take()
                width = self.range()
                while True:
                    name = self.take()
                    if width:
                        module.ranges[name] = width
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                    if self.take() == ";":
                        break
            elif value == "assign":
                target = self.expression()
                self.take("=")
                source = self.expression()
                module.assigns.append((target, source))
                self.take(";")
            elif value in ("specify", "initial", "always", "function", "task", "primitive"):
                raise SyntaxError(f"{module.name}: behavioural text ({value}) in a netlist")
            else:
                cell = value
                if self.peek() == "#":
                    self.take("#")
                    self.skip_group()
                name = self.take().lstrip("\\")
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))


def read_models(paths):
    """Pin directions and widths of the cells and macros, from their simulation models."""
    models = {}
    header = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
    declaration = re.compile(
        r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*"
        r"((?!input\b|output\b|inout\b)[A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)"
    )
    for path in paths:
        for match in header.finditer(pathlib.Path(path).read_text()):
            pins = {}
            for direction, width, names in declaration.findall(match.group(2)):
                span = tuple(int(part) for part in re.findall(r"\d+", width)) if width else None
                for name in re.split(r"\s*,\s*", names.strip()):
                    pins[name] = (direction, span)
            models[match.group(1)] = pins
    return models


# The flat design

class Design:
    def __init__(self, modules, top, models):
        self.modules = modules
        self.models = models
        self.parent = {}
        self.cells = {}
        self.top = modules[top]
        self.port_bits = {}
        for name in self.top.ports:
            self.port_bits[name] = self.bits(self.top, "", [("bus", name)])
        self.flatten(self.top, "")
        self.connect()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants and the top's port names win, so that messages name them
        if second.startswith("'") or ("/" not in second and "/" in first):
            first, second = second, first
        self.parent[second] = first

    def bits(self, module, prefix, expression):
        result = []
        for bit in expression:
            if isinstance(bit, tuple):
                name = bit[1]
                if name in module.ranges:
                    high, low = module.ranges[name]
                    step = -1 if high >= low else 1
                    result.extend(f"{prefix}{name}[{index}]" for index in range(high, low + step, step))
                else:
                    result.append(prefix + name)
            elif bit.startswith("'"):
                result.append(bit)
            else:
                result.append(prefix + bit)
        return result

    def flatten(self, module, prefix):
        for target, source in module.assigns:
            for left, right in zip(self.bits(module, prefix, target), self.bits(module, prefix, source)):
                self.union(left, right)
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                inner = path + "/"
                for pin, expression in pins.items():
                    outer = self.bits(module, prefix, expression)
                    ports = self.bits(child, inner, [("bus", pin)])
                    for left, right in zip(ports, outer[-len(ports):]):
                        self.union(left, right)
                self.flatten(child, inner)
                continue
            if cell not in self.models:
                raise KeyError(f"no model gives the pins of {cell} ({path})")
            connections = {}
            for pin, expression in pins.items():
                if pin not in self.models[cell]:
                    raise KeyError(f"{cell} has no pin {pin} ({path})")
                direction, span = self.models[cell][pin]
                outer = self.bits(module, prefix, expression)
                if span:
                    high, low = span
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                else:
                    names = [pin]
                for bit_pin, net in zip(names, outer[-len(names):]):
                    connections[bit_pin] = (net, direction)
            self.cells[path] = (cell, connections)

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = {}
        for path, (cell, connections) in self.cells.items():
            pins = {}
            for pin, (net, direction) in connections.items():
                net = self.find(net)
                pins[pin] = net
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers: {self.driver[net]} and {(path, pin)}")
                    self.driver[net] = (path, pin)
                else:
                    self.loads[net].append((path, pin))
            self.pins[path] = pins
        self.outputs = collections.defaultdict(list)
        for name, bits in self.port_bits.items():
            direction = self.top.directions[name]
            for bit in bits:
                net = self.find(bit)
                if direction == "input":
                    self.driver.setdefault(net, ("port", bit))
                else:
                    self.outputs[net].append(bit)

    def master(self, path):
        return self.cells[path][0]


def kind(master):
    """What the trace makes of a cell, from its kit name."""
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if re.match(r"SDF", base):
        return "scan flop"
    if re.match(r"(DFF|DHL|DLL|ASYNC)", base):
        return "flop"
    if re.match(r"ICG", base):
        return "clock gate"
    if re.match(r"AND2", base):
        return "and"
    return "logic"


# Chains

class Tracer:
    def __init__(self, design):
        self.design = design
        self.clock_cache = {}

    def ends(self, net):
        """Scan inputs and scan outputs reached from a net through buffers, inverters and AND gates."""
        design = self.design
        found = []
        stack = [(net, 0, ())]
        seen = set()
        while stack:
            net, parity, gates = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in design.outputs.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, parity, gates))
            for path, pin in design.loads.get(net, []):
                what = kind(design.master(path))
                pins = design.pins[path]
                if what == "scan flop" and pin == "SI":
                    found.append(("flop", path, parity, gates))
                elif what in ("buffer", "inverter") and pin == "A":
                    stack.append((pins["Y"], parity ^ (what == "inverter"), gates))
                elif what == "and" and pin in ("A", "B"):
                    side = pins["B" if pin == "A" else "A"]
                    stack.append((pins["Y"], parity, gates + ((path, side),)))
        return found

    def source(self, net):
        """The cell or port behind a net, through buffers."""
        design = self.design
        while True:
            driver = design.driver.get(net)
            if driver is None:
                return None, net
            path, pin = driver
            if path == "port" or kind(design.master(path)) != "buffer":
                return path, pin
            net = design.pins[path]["A"]

    def opened_by(self, net, port):
        """Whether an AND gate's other input is held high by a port, through an OR gate."""
        path, pin = self.source(net)
        if path == "port":
            return pin == port
        if path is None or not re.match(r"OR\d", self.design.master(path)):
            return False
        return any(self.source(self.design.pins[path][name]) == ("port", port)
                   for name in self.design.pins[path] if name != "Y")

    def output_pin(self, path):
        pins = self.design.pins[path]
        return ("QN", 1) if "QN" in pins else ("Q", 0)

    def chain(self, index, start):
        design = self.design
        net = design.find(start)
        parity = 0
        flops = []
        gates = []
        visited = set()
        while True:
            ends = self.ends(net)
            if not ends:
                where = flops[-1][0] if flops else start
                return flops, parity, gates, f"broken after {len(flops)} flops: {where} reaches no scan input or scan_out"
            if len(ends) > 1:
                where = flops[-1][0] if flops else start
                targets = ", ".join(end[1] for end in ends[:4])
                return flops, parity, gates, f"forks after {len(flops)} flops at {where}: {targets}"
            what, target, step, side = ends[0]
            gates.extend(side)
            parity ^= step
            if what == "port":
                expected = f"scan_out[{index}]"
                if target != expected:
                    return flops, parity, gates, f"ends at {target} after {len(flops)} flops, not at {expected}"
                return flops, parity, gates, None
            if target in visited:
                return flops, parity, gates, f"loops back to {target} after {len(flops)} flops"
            visited.add(target)
            pin, inversion = self.output_pin(target)
            flops.append((target, parity, parity ^ inversion))
            parity ^= inversion
            net = design.pins[target].get(pin)
            if net is None:
                return flops, parity, gates, f"broken after {len(flops)} flops: {target} has no {pin}"

    def clock(self, net):
        """The port or cell that a clock net comes from, through buffers, inverters and clock gates,
        with the number of inversions and of clock gates on the way."""
        design = self.design
        trail = []
        while net not in self.clock_cache:
            driver = design.driver.get(net)
            if net.startswith("'") or driver is None:
                self.clock_cache[net] = ("constant " + net[1:] if net.startswith("'") else "undriven", 0, 0)
                break
            path, pin = driver
            if path == "port":
                self.clock_cache[net] = (pin, 0, 0)
                break
            what = kind(design.master(path))
            if what in ("buffer", "inverter"):
                trail.append((net, int(what == "inverter"), 0))
                net = design.pins[path]["A"]
            elif what == "clock gate":
                trail.append((net, 0, 1))
                net = design.pins[path]["CLK"]
            else:
                self.clock_cache[net] = (f"{design.master(path)} {path}", 0, 0)
                break
        root, parity, gates = self.clock_cache[net]
        for trail_net, step_parity, step_gates in reversed(trail):
            parity ^= step_parity
            gates += step_gates
            self.clock_cache[trail_net] = (root, parity, gates)
        return root, parity, gates


def package_value(path, name):
    match = re.search(rf"\b{name}\s*=\s*(\d+)", pathlib.Path(path).read_text())
    if not match:
        sys.exit(f"scan trace: {name} not found in {path}")
    return int(match.group(1))


def reference(path):
    """A name in the bench: each part of the path escaped where it is not a plain identifier."""
    parts = path.split("/")
    return ".".join(part if re.fullmatch(r"[A-Za-z_]\w*", part) else f"\\{part} " for part in parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="netlist files, the level's own first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--package", required=True, help="the design package, for the chain counts")
    parser.add_argument("--pclk-chain", type=int, default=None, help="strip chain on pclk (top level)")
    parser.add_argument("--include", required=True, type=pathlib.Path, help="bench include of lengths and polarities")
    parser.add_argument("--flops", required=True, type=pathlib.Path, help="bench include of every flop and macro")
    parser.add_argument("--report", type=pathlib.Path, help="chain report to write")
    parser.add_argument("--prefix", default="dut", help="the netlist's instance in the bench")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells, outside the chains")
    args = parser.parse_args()

    started = time.time()
    modules = {}
    for path in args.netlist:
        modules.update(Parser(pathlib.Path(path).read_text()).modules())
    models = read_models(args.models)
    design = Design(modules, args.top, models)
    tracer = Tracer(design)

    core_chains = package_value(args.package, "CORE_CHAINS")
    strip_chains = package_value(args.package, "STRIP_CHAINS")
    partitions = sorted({path.split("/")[0] for path in design.cells if "/" in path})
    at_top = bool(partitions)
    expected_chains = core_chains + strip_chains if at_top else core_chains
    chains = len(design.port_bits.get("scan_in", []))
    faults = []
    lines = []

    def note(text):
        lines.append(text)
        print(text)

    def fault(text):
        faults.append(text)
        note(f"FAIL {text}")

    note(f"scan trace: {args.top} from {', '.join(args.netlist)}")
    if chains != expected_chains or len(design.port_bits.get("scan_out", [])) != expected_chains:
        fault(f"{chains} scan inputs and {len(design.port_bits.get('scan_out', []))} scan outputs, expected {expected_chains}")

    # Every chain from its scan input to its scan output
    traced = []
    for index in range(chains):
        flops, parity, gates, problem = tracer.chain(index, f"scan_in[{index}]")
        traced.append((flops, parity, gates))
        if problem:
            fault(f"chain {index} {problem}")

    # Scan flops by level, counted apart from the trace
    sequential = collections.Counter()
    scan_flops = {"partition": set(), "strip": set()}
    spare_flops = set()
    non_scan = []
    for path, (master, _) in design.cells.items():
        what = kind(master)
        level = "partition" if (not at_top or "/" in path) else "strip"
        if what == "scan flop" and path.rsplit("/", 1)[-1].startswith(args.spare_prefix):
            spare_flops.add(path)
        elif what == "scan flop":
            scan_flops[level].add(path)
        elif what == "flop":
            non_scan.append((level, path, master))
        if what in ("scan flop", "flop"):
            sequential[level] += 1

    # Which level each chain belongs to, and its clock
    chain_level = ["partition"] * chains
    if at_top:
        chain_level = ["strip" if index < strip_chains else "partition" for index in range(chains)]
    owner = {}
    rows = []
    for index, (flops, parity, gates) in enumerate(traced):
        level = chain_level[index]
        clocks = collections.Counter()
        falling = 0
        gated = 0
        for path, _, _ in flops:
            if path in owner:
                fault(f"chain {index} holds {path}, which chain {owner[path]} holds too")
            owner[path] = index
            if path not in scan_flops[level]:
                fault(f"chain {index} ({level}) holds {path} of the other level")
            root, edge, gate_count = tracer.clock(design.pins[path]["CLK"])
            clocks[root] += 1
            falling += edge
            gated += gate_count > 0
        expected_clock = "pclk" if at_top and index == args.pclk_chain else "clk"
        if set(clocks) != {expected_clock} and flops:
            fault(f"chain {index} clocks {dict(clocks)}, expected {expected_clock} alone")
        if falling:
            fault(f"chain {index} has {falling} flops on the falling edge")
        clamps = sorted({gate for gate, _ in gates})
        for gate, side in sorted(set(gates)):
            if not tracer.opened_by(side, "test_mode"):
                fault(f"chain {index} passes {gate}, which test_mode does not open")
        rows.append((index, level, len(flops), parity, ",".join(sorted(clocks)), gated, clamps))

    note("")
    note(f"{'chain':>5} {'level':<9} {'flops':>6} {'scan_out':>9} {'clock':<6} {'gated':>6}  through")
    for index, level, length, parity, clocks, gated, clamps in rows:
        polarity = "inverted" if parity else "same"
        through = ", ".join(f"{clamp} (opened by test_mode)" for clamp in clamps) if clamps else "-"
        note(f"{index:>5} {level:<9} {length:>6} {polarity:>9} {clocks:<6} {gated:>6}  {through}")
    note("")

    # Spare flops stand outside every chain, tied off, as the spare-cell plan places them
    chained_spares = sorted(spare_flops & set(owner))
    note(f"spare flops: {len(spare_flops)}, {len(chained_spares)} of them in a chain")
    if chained_spares:
        fault(f"spare flops in a chain: {', '.join(chained_spares[:5])}")

    # Counts against the layout's rules
    for level in ("partition", "strip") if at_top else ("partition",):
        held = sum(row[2] for row in rows if row[1] == level)
        wanted = len(scan_flops[level])
        count = sum(1 for row in rows if row[1] == level)
        rule = core_chains if level == "partition" else strip_chains
        note(f"{level}: {count} chains (rule {rule}), {held} flops in chains, {wanted} scan flops, "
             f"{sequential[level] - wanted} other flops")
        if count != rule:
            fault(f"{level} has {count} chains, expected {rule}")
        if held != wanted:
            missing = sorted(scan_flops[level] - set(owner))
            fault(f"{level} chains hold {held} of {wanted} scan flops; outside every chain: "
                  f"{', '.join(missing[:5])}{' ...' if len(missing) > 5 else ''}")
    for level, path, master in non_scan:
        note(f"not scanned ({level}): {path} {master}")
    note(f"traced in {time.time() - started:.1f} s")

    # The bench's includes: lengths and polarities, then every flop in chain order and the macros
    all_flops = [(index, position, path, qn_parity)
                 for index, (flops, _, _) in enumerate(traced)
                 for position, (path, _, qn_parity) in enumerate(flops, start=1)]
    lengths = [row[2] for row in rows]
    inverted = [row[3] for row in rows]
    generated = f"// Generated by tests/scan/trace_chains.py from {' and '.join(args.netlist)}; do not edit."
    text = [
        generated,
        f"localparam int SCAN_CHAINS = {chains};",
        f"localparam int SCAN_LONGEST = {max(lengths, default=0)};",
        f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam bit SCAN_INVERTED [SCAN_CHAINS] = '{{{', '.join(map(str, inverted))}}};",
        "",
    ]
    args.include.parent.mkdir(parents=True, exist_ok=True)
    args.include.write_text("\n".join(text))

    text = [
        generated,
        f"localparam int SCAN_FLOPS = {len(all_flops)};",
        "",
        "// Chain, place from scan_in (1 is first), and whether the output pin shows the scan_in bit inverted",
        "localparam int SCAN_FLOP_CHAIN [SCAN_FLOPS] = '{" + ", ".join(str(item[0]) for item in all_flops) + "};",
        "localparam int SCAN_FLOP_PLACE [SCAN_FLOPS] = '{" + ", ".join(str(item[1]) for item in all_flops) + "};",
        "localparam bit SCAN_FLOP_INVERTED [SCAN_FLOPS] = '{" + ", ".join(str(item[3]) for item in all_flops) + "};",
        "",
        "function automatic string scan_flop_name(input int index);",
        "  case (index)",
    ]
    text += [f"    {number}: return \"{item[2]}\";" for number, item in enumerate(all_flops)]
    text += [
        "    default: return \"\";",
        "  endcase",
        "endfunction",
        "",
        "function automatic logic [SCAN_FLOPS-1:0] scan_flop_states();",
        "  logic [SCAN_FLOPS-1:0] states;",
    ]
    for number, (_, _, path, _) in enumerate(all_flops):
        pin, _ = tracer.output_pin(path)
        text.append(f"  states[{number}] = {args.prefix}.{reference(path)}.{pin};")
    text += ["  return states;", "endfunction", ""]

    # Macro contents are set known once the chains are, so that a capture reads no unknown word
    text.append("task automatic scan_clear_macros();")
    for path in sorted(path for path, (master, _) in design.cells.items() if master.startswith("fakeram_")):
        name = f"{args.prefix}.{reference(path)}"
        text.append(f"  for (int word = 0; word < $size({name}.mem); word++) {name}.mem[word] = '0;")
        text.append(f"  {name}.rd_out = '0;")
    text += ["endtask", ""]
    args.flops.write_text("\n".join(text))
    if args.report:
        args.report.write_text("\n".join(lines) + "\n")

    if faults:
        print(f"scan trace: FAIL {args.top}, {len(faults)} faults")
        sys.exit(1)
    print(f"scan trace: PASS {args.top}, {chains} chains, {len(all_flops)} flops, longest {max(lengths)}")


if __name__ == "__main__":
    main()
