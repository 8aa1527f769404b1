#!/usr/bin/env python3
"""Cell models, probes and planted faults for the gate-level benches of the routed netlists."""

import argparse
import re
import sys
from pathlib import Path


# Verilog text

def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', '', text)


def split_statements(text):
    """Statements up to each ';', with escaped identifiers kept whole."""
    statements = []
    start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == '\\':
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == ';':
            statements.append((start, index + 1))
            start = index + 1
        index += 1
    return statements


def split_top(text, separator=','):
    """Split at separators outside parentheses and braces."""
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == '\\':
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + ' ')
            index = end
            continue
        if char in '({':
            depth += 1
        elif char in ')}':
            depth -= 1
        if char == separator and depth == 0:
            parts.append(''.join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if ''.join(current).strip():
        parts.append(''.join(current).strip())
    return parts


def name_ref(name):
    """A name as it can stand in a hierarchical reference."""
    return name + ' ' if name.startswith('\\') else name


def plain(name):
    return name[1:] if name.startswith('\\') else name


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


class Netlist:
    """One flat module of a routed netlist: ports, wires and cell instances."""

    DECLARATION = re.compile(r'^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$', re.S)
    INSTANCE = re.compile(r'^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$', re.S)
    PIN = re.compile(r'^\.(\w+)\s*\((.*)\)$', re.S)

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.name = None
        self.ports = {}
        self.wires = {}
        self.instances = []
        self._parse()

    def _parse(self):
        for start, end in split_statements(self.text):
            statement = strip_comments(self.text[start:end - 1]).strip()
            if statement.startswith('endmodule'):
                statement = statement[len('endmodule'):].strip()
            if not statement:
                continue
            if statement.startswith('module'):
                self.name = statement.split()[1].split('(')[0]
                continue
            declared = self.DECLARATION.match(statement)
            if declared:
                kind, _, high, low, names = declared.groups()
                width = int(high) - int(low) + 1 if high is not None else 1
                for name in split_top(names):
                    if kind == 'wire':
                        self.wires[name] = width
                    else:
                        self.ports[name] = (kind, width)
                continue
            instance = self.INSTANCE.match(statement)
            if not instance:
                sys.exit(f'{self.path}: statement not understood: {statement[:80]}')
            cell, name, body = instance.groups()
            pins = {}
            for connection in split_top(body):
                pin = self.PIN.match(connection)
                if not pin:
                    sys.exit(f'{self.path}: connection not understood in {name}: {connection[:80]}')
                pins[pin.group(1)] = pin.group(2).strip()
            self.instances.append(Instance(cell, name, pins, (start, end)))

    def port_bits(self, instance, pin, width):
        """Nets on the bits of a pin, bit 0 first."""
        expression = instance.pins[pin]
        if expression.startswith('{'):
            parts = split_top(expression[1:-1])
        else:
            parts = [expression]
        if len(parts) != width:
            sys.exit(f'{self.path}: {plain(instance.name)}.{pin} has {len(parts)} bits, expected {width}')
        return list(reversed(parts))


# Cell models

class CellModels:
    """State elements of each cell model: sequential primitives and behavioural registers."""

    def __init__(self, paths):
        self.state = {}
        self.inputs = {}
        self.outputs = {}
        text = '\n'.join(strip_comments(Path(path).read_text()) for path in paths)
        sequential = set()
        for match in re.finditer(r'\bprimitive\s+(\w+)\s*\((.*?)\);(.*?)\bendprimitive', text, re.S):
            if re.search(r'\breg\b', match.group(3)):
                sequential.add(match.group(1))
        for match in re.finditer(r'\bmodule\s+(\w+)\s*(.*?)\bendmodule', text, re.S):
            self._read_module(match.group(1), match.group(2), sequential)

    def _read_module(self, name, body, sequential):
        ports = set()
        outputs = []
        for match in re.finditer(r'\b(input|output|inout)\b(.*?)(?=\b(?:input|output|inout)\b|;)', body, re.S):
            names = re.sub(r'\[[^\]]*\]|\b(?:reg|wire|logic)\b', ' ', match.group(2))
            for port in re.findall(r'[A-Za-z_]\w*', names):
                ports.add(port)
                if match.group(1) == 'output':
                    outputs.append(port)
        self.outputs[name] = outputs
        registers = []
        for names in re.findall(r'\breg\b\s*(?:\[[^\]]*\])?\s*([\w\s,]+?);', body):
            registers += [register for register in re.split(r'[\s,]+', names.strip()) if register]
        registers = [register for register in registers if register != 'notifier' and register not in ports]
        primitives = []
        for primitive, arguments in re.findall(r'^\s*(\w+)\s*\(([^;]*)\)\s*;', body, re.M):
            if primitive in sequential:
                primitives.append([argument.strip() for argument in arguments.split(',')])
        if not primitives and not registers:
            return
        held = set()
        fed = set()
        for arguments in primitives:
            held.add(arguments[0])
            fed.update(arguments[1:])
        if primitives:
            # The state is what a primitive holds and no other primitive reads; its inputs are
            # forced too, because a register whose data pin comes from a live input would keep its value.
            self.state[name] = sorted(held - fed)
            self.inputs[name] = sorted(net for net in fed
                                       if net not in ports and net not in registers and net != 'notifier')
        else:
            self.state[name] = registers
            self.inputs[name] = list(registers)


def untimed(module):
    """A cell model without its timing: the specify block and the gates that only serve it go, and the
    delayed copies of the pins that the timing checks drive become the pins themselves."""
    module = re.sub(r'[ \t]*// Timing\b.*?(?=\bendmodule\b)', '', module, flags=re.S)
    module = re.sub(r'\bspecify\b.*?\bendspecify\b', '', module, flags=re.S)
    header = re.match(r'module\s+\w+\s*\(([^)]*)\)', module)
    ports = set(re.findall(r'\w+', header.group(1))) if header else set()

    def declaration(match):
        names = [name.strip() for name in match.group(2).split(',')]
        names = [name for name in names if not (name.startswith('delayed_') and name[len('delayed_'):] in ports)]
        return f'{match.group(1)}wire {", ".join(names)};\n' if names else ''

    module = re.sub(r'^([ \t]*)wire\s+([\w\s,]+);[ \t]*\n', declaration, module, flags=re.M)
    return re.sub(r'\bdelayed_(\w+)', r'\1', module)


def write_cells(arguments):
    """The kit's models without timing, renamed for each threshold flavour of the netlists."""
    skip = set(arguments.skip or [])
    sources = sorted(Path(arguments.kit).glob('asap7sc7p5t_*.v'))
    if not sources:
        sys.exit(f'no cell models in {arguments.kit}')
    text = '\n'.join(path.read_text() for path in sources)
    text = re.sub(r'\bmodule\b.*?\bendmodule\b', lambda match: untimed(match.group(0)), text, flags=re.S)
    if re.search(r'\bspecify\b|\bdelayed_', text):
        sys.exit('timing left in the cell models')
    output = []
    for flavour in arguments.flavour:
        renamed = re.sub(r'_ASAP7_75t_R\b', f'_ASAP7_75t_{flavour}', text)
        for module in skip:
            renamed = re.sub(r'\bmodule\s+' + re.escape(module) + r'\b.*?\bendmodule\b', '', renamed, flags=re.S)
        output.append(renamed)
    Path(arguments.output).write_text('\n'.join(output))


# Rail-off probe

def sv_string(text):
    return '"' + text.replace('\\', '\\\\').replace('"', '\\"') + '"'


def state_refs(netlist, models, prefix, skip_instance=None, spare_prefix=None):
    refs = []
    for instance in netlist.instances:
        if instance.name == skip_instance or instance.cell not in models.state:
            continue
        # spare flops are clocked by a tie cell and drive nothing, so they never leave X
        if spare_prefix and plain(instance.name).startswith(spare_prefix):
            continue
        for net in models.state[instance.cell]:
            refs.append((f'{prefix}.{name_ref(instance.name)}.{net}', f'{plain(instance.name)}.{net}', instance.cell))
    return refs


def write_rail_probe(arguments):
    top = Netlist(arguments.top)
    core = Netlist(arguments.core)
    models = CellModels(arguments.models)
    cores = [instance for instance in top.instances if instance.cell == core.name]
    if len(cores) != 1:
        sys.exit(f'{top.path}: expected one instance of {core.name}, found {len(cores)}')
    dut = arguments.dut
    partition = f'{dut}.{name_ref(cores[0].name)}'
    for netlist in (top, core):
        missing = {instance.cell for instance in netlist.instances
                   if instance.cell not in models.outputs and instance.cell != core.name
                   and not instance.cell.startswith('fakeram')}
        if missing:
            sys.exit(f'{netlist.path}: no model of {", ".join(sorted(missing))}')

    # Every net that a partition cell drives: its wires and output ports
    forced = [(name, width) for name, width in core.wires.items()]
    forced += [(name, width) for name, (kind, width) in core.ports.items() if kind == 'output']
    inner = []
    for instance in core.instances:
        for net in models.inputs.get(instance.cell, []):
            inner.append(f'{name_ref(instance.name)}.{net}')

    core_state = state_refs(core, models, partition)
    strip_state = state_refs(top, models, dut, skip_instance=cores[0].name, spare_prefix='spare_')
    spares = sum(1 for instance in top.instances
                 if instance.cell in models.state and plain(instance.name).startswith('spare_'))
    macros = [instance for instance in core.instances if instance.cell.startswith('fakeram')]
    gates = sum(1 for _, _, cell in core_state if cell.startswith('ICG'))
    outputs = [(name, width) for name, (kind, width) in top.ports.items() if kind == 'output']

    lines = ['// Generated from the routed netlists by netlist_bench.py',
             '`timescale 1ns/1ps',
             '',
             'module mse_rail_probe;',
             '',
             f'  localparam int CORE_STATES = {len(core_state)};',
             f'  localparam int CORE_GATES = {gates};',
             f'  localparam int STRIP_STATES = {len(strip_state)};',
             f'  localparam int MACROS = {len(macros)};',
             f'  localparam int OUTPUTS = {len(outputs)};',
             f'  localparam int FORCED_NETS = {len(forced) + len(inner)};',
             '',
             '  wire [CORE_STATES-1:0] core_state;',
             '  wire [STRIP_STATES-1:0] strip_state;',
             '']
    lines += [f'  assign core_state[{index}] = {ref};' for index, (ref, _, _) in enumerate(core_state)]
    lines.append('')
    lines += [f'  assign strip_state[{index}] = {ref};' for index, (ref, _, _) in enumerate(strip_state)]
    lines += ['',
              '  function automatic string strip_name(int index);',
              '    case (index)']
    lines += [f'      {index}: return {sv_string(name)};' for index, (_, name, _) in enumerate(strip_state)]
    lines += ['      default: return "?";',
              '    endcase',
              '  endfunction',
              '',
              '  // Output ports with an unknown bit, the test ports (scan_*) alone or all others',
              '  function automatic string unknown_outputs(bit test_ports);',
              '    string names;',
              '    names = "";']
    for name, width in outputs:
        test = 'test_ports' if plain(name).startswith('scan_') else '!test_ports'
        lines.append(f'    if ({test} && $isunknown({dut}.{name_ref(name)})) names = {{names, " {plain(name)}"}};')
    lines += ['    return names;',
              '  endfunction',
              '',
              '  // Macro words that hold a known value',
              '  function automatic int macro_words_known();',
              '    int count;',
              '    count = 0;',
              '    for (int word = 0; word < 256; word++) begin']
    for macro in macros:
        lines.append(f'      if (!$isunknown({partition}.{name_ref(macro.name)}.mem[word])) count++;')
    lines += ['    end',
              '    return count;',
              '  endfunction',
              '',
              '  // Rail off: every net driven inside the partition and the inputs of every state element. The macro',
              '  // models lose their arrays on the unknown clock.',
              '  task automatic rail_off();']
    for name, width in forced:
        lines.append(f"    force {partition}.{name_ref(name)} = {width}'bx;" if width == 1 else
                     f"    force {partition}.{name_ref(name)} = {{{width}{{1'bx}}}};")
    lines += [f"    force {partition}.{ref} = 1'bx;" for ref in inner]
    lines += ['  endtask',
              '',
              '  task automatic rail_on();']
    lines += [f'    release {partition}.{name_ref(name)};' for name, _ in forced]
    lines += [f'    release {partition}.{ref};' for ref in inner]
    lines += ['  endtask',
              '',
              'endmodule',
              '']
    Path(arguments.output).write_text('\n'.join(lines))
    print(f'rail probe: {len(forced)} partition nets and {len(inner)} state inputs forced, '
          f'{len(core_state)} partition state elements ({gates} clock gates), {len(macros)} macros, '
          f'{len(strip_state)} strip state elements, {len(outputs)} output ports, {spares} spare flops left out')


# MBIST probe

def macro_order(name, reorder_macros=4):
    """Index of a macro in the MBIST's compare vector: reorder window, retry data, retry metadata.

    The released window has one bank of four (g_bank[column]); the deep-window derivative has two banks of
    four (g_bank[bank].g_column[column])."""
    column = re.search(r'u_reorder\.g_bank\[(\d+)\]\.g_column\[(\d+)\]', name)
    if column:
        return 4 * int(column.group(1)) + int(column.group(2))
    bank = re.search(r'u_reorder\.g_bank\[(\d+)\]', name)
    if bank:
        return int(bank.group(1))
    data = re.search(r'u_sender\.g_data\[(\d+)\]', name)
    if data:
        return reorder_macros + int(data.group(1))
    if 'u_sender.u_meta' in name:
        return reorder_macros + 4
    return None


def write_macro_probe(arguments):
    top = Netlist(arguments.top)
    core = Netlist(arguments.core)
    cores = [instance for instance in top.instances if instance.cell == core.name]
    if len(cores) != 1:
        sys.exit(f'{top.path}: expected one instance of {core.name}, found {len(cores)}')
    partition = f'{arguments.dut}.{name_ref(cores[0].name)}'
    macros = [instance for instance in core.instances if instance.cell.startswith('fakeram')]
    reorder_macros = sum(1 for macro in macros if 'u_reorder.' in plain(macro.name))
    flags = {}
    for instance in core.instances:
        match = re.match(r'\\?u_mbist\.mismatch_q\[(\d+)\]', instance.name)
        if match and 'QN' in instance.pins:
            flags[int(match.group(1))] = f'~{partition}.{name_ref(instance.name)}.QN'

    lines = ['// Generated from the routed netlists by netlist_bench.py',
             '`timescale 1ns/1ps',
             '',
             'module mse_macro_probe;',
             '',
             f'  localparam int MACROS = {len(macros)};',
             f'  localparam int FLAGS = {len(flags)};',
             '',
             '  // MBIST status at the partition\'s ports',
             '  wire busy;',
             '  wire done;',
             '',
             f'  assign busy = {partition}.mbist_busy;',
             f'  assign done = {partition}.mbist_done;',
             '']
    for index, macro in enumerate(macros):
        width = int(re.search(r'_\d+x(\d+)', macro.cell).group(1))
        order = macro_order(plain(macro.name), reorder_macros)
        flag = flags.get(order, "1'b0")
        pin = f'{partition}.{name_ref(macro.name)}'
        lines += [f'  mse_macro_watch #(',
                  f'    .WIDTH ({width}),',
                  f'    .NAME  ({sv_string(plain(macro.name))})',
                  f'  ) u_watch_{index} (',
                  f'    .clk      ({pin}.clk),',
                  f'    .ce       ({pin}.ce_in),',
                  f'    .we       ({pin}.we_in),',
                  f'    .addr     ({pin}.addr_in),',
                  f'    .wdata    ({pin}.wd_in),',
                  f'    .rdata    ({pin}.rd_out),',
                  f'    .window   (busy),',
                  f'    .finished (done),',
                  f'    .flag     ({flag})',
                  f'  );',
                  '']
    lines += ['  // Totals over the macros',
              '  function automatic void totals(output int tested, output int failed, output int flagged);',
              '    tested = 0;',
              '    failed = 0;',
              '    flagged = 0;']
    for index in range(len(macros)):
        lines += [f'    tested += u_watch_{index}.passed_runs > 0;',
                  f'    failed += u_watch_{index}.failed;',
                  f'    flagged += u_watch_{index}.flagged_total > 0;']
    lines += ['  endfunction',
              '',
              '  function automatic string failed_names();',
              '    string names;',
              '    names = "";']
    for index, macro in enumerate(macros):
        lines.append(f'    if (u_watch_{index}.failed) names = {{names, names == "" ? "" : " ", {sv_string(plain(macro.name))}}};')
    lines += ['    return names;',
              '  endfunction',
              '',
              'endmodule',
              '']
    Path(arguments.output).write_text('\n'.join(lines))
    print(f'macro probe: {len(macros)} macros, {len(flags)} compare flags of the MBIST found')


# Planted faults

def bypass_clamp(arguments):
    """Tie the enable of the clamp on one partition output bit, so that it passes the partition's value."""
    top = Netlist(arguments.top)
    core = Netlist(arguments.core)
    match = re.match(r'^(\w+)(?:\[(\d+)\])?$', arguments.bit)
    port, bit = match.group(1), int(match.group(2) or 0)
    kind, width = core.ports[port]
    if kind != 'output':
        sys.exit(f'{port} is not an output of {core.name}')
    partition = next(instance for instance in top.instances if instance.cell == core.name)
    net = top.port_bits(partition, port, width)[bit]
    clamps = [instance for instance in top.instances
              if instance is not partition and net in instance.pins.values() and 'clamp' in instance.name]
    if len(clamps) != 1:
        sys.exit(f'{port}[{bit}] (net {net}) reaches {len(clamps)} clamp cells, expected one')
    clamp = clamps[0]
    outputs = CellModels(arguments.models).outputs.get(clamp.cell)
    if outputs is None:
        sys.exit(f'no model of {clamp.cell}')
    enables = [pin for pin, value in clamp.pins.items() if value != net and pin not in outputs]
    if len(enables) != 1:
        sys.exit(f'clamp {plain(clamp.name)} has inputs {sorted(clamp.pins)}, no single enable')
    start, end = clamp.span
    statement = top.text[start:end]
    changed = re.sub(r'\.' + enables[0] + r'\s*\([^)]*\)', f".{enables[0]}(1'b1)", statement, count=1)
    Path(arguments.output).write_text(top.text[:start] + changed + top.text[end:])
    print(f'clamp {plain(clamp.name)} on {core.name}.{port}[{bit}]: pin {enables[0]} tied high')


def tie_pin(arguments):
    """Tie one input pin of a named cell instance to a constant."""
    top = Netlist(arguments.top)
    targets = [instance for instance in top.instances if plain(instance.name) == arguments.instance]
    if len(targets) != 1:
        sys.exit(f'{top.path}: no instance {arguments.instance}')
    instance = targets[0]
    if arguments.pin not in instance.pins:
        sys.exit(f'{arguments.instance} ({instance.cell}) has no pin {arguments.pin}')
    start, end = instance.span
    statement = top.text[start:end]
    changed = re.sub(r'\.' + arguments.pin + r'\s*\([^)]*\)', f".{arguments.pin}(1'b{arguments.value})", statement, count=1)
    Path(arguments.output).write_text(top.text[:start] + changed + top.text[end:])
    print(f'{arguments.instance} ({instance.cell}): pin {arguments.pin} on {instance.pins[arguments.pin]} '
          f'tied to {arguments.value}')


def stuck_bit(arguments):
    """A macro model with one cell stuck at 0, given to one macro instance of a copy of the partition."""
    core = Netlist(arguments.core)
    targets = [instance for instance in core.instances if plain(instance.name) == arguments.macro]
    if len(targets) != 1:
        sys.exit(f'no macro instance {arguments.macro} in {core.path}')
    macro = targets[0]
    source = Path(arguments.models) / f'{macro.cell}.v'
    model = source.read_text()
    faulty = f'{macro.cell}_stuck'
    model, count = re.subn(r'\bmodule\s+' + macro.cell + r'\b', f'module {faulty}', model)
    if count != 1:
        sys.exit(f'{source} does not define {macro.cell}')
    write = re.compile(r'mem\[addr_in\]\s*<=\s*wd_in\s*;')
    if not write.search(model):
        sys.exit(f'{source}: write of the array not found')
    model = write.sub(f"mem[addr_in] <= (addr_in == 8'd{arguments.address}) ? "
                      f"wd_in & ~(128'd1 << {arguments.bit}) : wd_in;", model)
    Path(arguments.model_output).write_text(model)
    start, end = macro.span
    statement = core.text[start:end]
    statement = statement.replace(macro.cell, faulty, 1)
    Path(arguments.core_output).write_text(core.text[:start] + statement + core.text[end:])
    print(f'macro {arguments.macro}: word {arguments.address} bit {arguments.bit} stuck at 0')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)

    cells = commands.add_parser('cells', help='kit cell models renamed for the netlists')
    cells.add_argument('kit')
    cells.add_argument('output')
    cells.add_argument('--flavour', action='append', required=True)
    cells.add_argument('--skip', action='append')
    cells.set_defaults(run=write_cells)

    rail = commands.add_parser('rail-probe', help='forces and state lists for the rail-off bench')
    rail.add_argument('top')
    rail.add_argument('core')
    rail.add_argument('output')
    rail.add_argument('--models', action='append', required=True)
    rail.add_argument('--dut', default='mse_tb.dut')
    rail.set_defaults(run=write_rail_probe)

    macro = commands.add_parser('macro-probe', help='a watch on every macro for the MBIST bench')
    macro.add_argument('top')
    macro.add_argument('core')
    macro.add_argument('output')
    macro.add_argument('--dut', default='mse_tb.dut')
    macro.set_defaults(run=write_macro_probe)

    clamp = commands.add_parser('bypass-clamp', help='a top netlist with one clamp passing its input')
    clamp.add_argument('top')
    clamp.add_argument('core')
    clamp.add_argument('bit')
    clamp.add_argument('output')
    clamp.add_argument('--models', action='append', required=True)
    clamp.set_defaults(run=bypass_clamp)

    tie = commands.add_parser('tie-pin', help='a netlist with one input pin of a cell tied to a constant')
    tie.add_argument('top')
    tie.add_argument('instance')
    tie.add_argument('pin')
    tie.add_argument('value', choices=['0', '1'])
    tie.add_argument('output')
    tie.set_defaults(run=tie_pin)

    stuck = commands.add_parser('stuck-bit', help='a partition netlist with one faulty macro')
    stuck.add_argument('core')
    stuck.add_argument('models', help='folder of the macro models')
    stuck.add_argument('macro')
    stuck.add_argument('address', type=int)
    stuck.add_argument('bit', type=int)
    stuck.add_argument('core_output')
    stuck.add_argument('model_output')
    stuck.set_defaults(run=stuck_bit)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == '__main__':
    main()
