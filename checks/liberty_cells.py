import glob
import gzip
import os
import re

FLAVOURS = {'L': 'LVT', 'SL': 'SLVT', 'R': 'RVT'}
GROUPS = ('AO', 'INVBUF', 'OA', 'SEQ', 'SIMPLE')

# register outputs settle 10 ps after the clock edge, so that zero-delay clock gates never race them
CLOCK_TO_OUTPUT = '#0.01'


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.state = None
        self.clock_gate = None

    def inputs(self):
        return [pin for pin, attrs in self.pins.items() if attrs.get('direction') == 'input']

    def outputs(self):
        return [pin for pin, attrs in self.pins.items() if attrs.get('direction') == 'output']

    def is_scan_flop(self):
        return self.state is not None and self.state[0] == 'ff' and {'SE', 'SI'} <= set(self.pins)

    def is_sequential(self):
        return self.state is not None or self.clock_gate is not None


def library_files(platform, flavours):
    files = []
    for flavour in sorted(flavours):
        for group in GROUPS:
            pattern = f'{platform}/lib/NLDM/asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_*.lib*'
            files += sorted(glob.glob(pattern))
    return files


def parse_block(name, text):
    cell = Cell(name)
    stack = []
    for line in text.splitlines():
        group = re.match(r'\s*(\w+)\s*\(([^)]*)\)\s*\{', line)
        if group:
            stack.append((group.group(1), group.group(2).strip().strip('"')))
            if group.group(1) == 'pin':
                cell.pins[stack[-1][1]] = {}
            elif group.group(1) in ('ff', 'latch'):
                cell.state = (group.group(1), [n.strip() for n in stack[-1][1].split(',')], {})
        else:
            attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if attribute and stack:
                key, value = attribute.group(1), attribute.group(2).strip()
                kind, argument = stack[-1]
                if kind == 'pin':
                    cell.pins[argument][key] = value
                elif kind in ('ff', 'latch'):
                    cell.state[2][key] = value
                elif kind == 'cell' and key == 'clock_gating_integrated_cell':
                    cell.clock_gate = value
        for _ in range(line.count('}')):
            if stack:
                stack.pop()
    return cell


def read_cells(files, wanted):
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            if name in wanted and name not in cells:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                cells[name] = parse_block(name, text[start:end])
    return cells


def evaluate(expression, values):
    python = re.sub(r'!', ' not ', expression)
    python = python.replace('*', ' and ').replace('+', ' or ')
    if '^' in python:
        raise ValueError(f'cannot evaluate {expression}')
    return bool(eval(python, {}, dict(values)))


def to_verilog(expression):
    text = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([01])\b', r"1'b\1", text)


def write_model(cell):
    ports = cell.inputs() + cell.outputs()
    lines = [f'module {cell.name} ({", ".join(ports)});']
    if cell.inputs():
        lines.append(f'  input {", ".join(cell.inputs())};')
    if cell.outputs():
        lines.append(f'  output {", ".join(cell.outputs())};')

    if cell.clock_gate is not None:
        if cell.clock_gate != 'latch_posedge_precontrol' or not {'CLK', 'ENA', 'SE'} <= set(cell.pins):
            raise ValueError(f'{cell.name}: clock gate {cell.clock_gate} is not modelled')
        lines += ['  reg IQ;',
                  '  always @* if (!CLK) IQ = ENA | SE;']
    elif cell.state is not None:
        kind, names, attrs = cell.state
        if 'clear' in attrs or 'preset' in attrs:
            raise ValueError(f'{cell.name}: asynchronous clear or preset is not modelled')
        lines.append(f'  reg {", ".join(names)};')
        if kind == 'ff':
            clock = attrs['clocked_on']
            edge = 'negedge' if clock.startswith('!') else 'posedge'
            value = to_verilog(attrs['next_state'])
            lines += [f'  always @({edge} {clock.lstrip("!")}) begin',
                      f'    {names[0]} <= {CLOCK_TO_OUTPUT} {value};',
                      f'    {names[1]} <= {CLOCK_TO_OUTPUT} ~({value});',
                      '  end']
        else:
            value = to_verilog(attrs['data_in'])
            lines += [f'  always @* if ({to_verilog(attrs["enable"])}) begin',
                      f'    {names[0]} <= {CLOCK_TO_OUTPUT} {value};',
                      f'    {names[1]} <= {CLOCK_TO_OUTPUT} ~({value});',
                      '  end']

    for pin in cell.outputs():
        function = cell.pins[pin].get('function') or cell.pins[pin].get('state_function')
        if function is None:
            raise ValueError(f'{cell.name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {to_verilog(function)};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def flavour_of(cell_name):
    match = re.search(r'_ASAP7_75t_(SL|L|R)$', cell_name)
    return match.group(1) if match else None


def default_platform():
    return os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7')
