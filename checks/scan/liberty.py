import fnmatch
import gzip
import re

GROUP = re.compile(r'^\s*(cell|pin|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;\s*$')
KEPT = {
    'direction', 'function', 'state_function', 'internal_node', 'next_state', 'clocked_on',
    'clear', 'preset', 'clear_preset_var1', 'clear_preset_var2', 'data_in', 'enable',
    'clock_gating_integrated_cell', 'clock_gate_enable_pin', 'clock_gate_test_pin',
    'clock_gate_clock_pin', 'clock_gate_out_pin', 'table',
}


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.pins = {}
        self.storage = []

    def inputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get('direction') == 'input']

    def outputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get('direction') == 'output']

    def is_sequential(self):
        return bool(self.storage) or 'clock_gating_integrated_cell' in self.attributes

    def is_flop(self):
        return any(kind == 'ff' for kind, _, _ in self.storage)

    def inversion(self):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        if not hasattr(self, '_inversion'):
            self._inversion = self._find_inversion()
        return self._inversion

    def _find_inversion(self):
        inputs = self.inputs()
        outputs = self.outputs()
        if self.storage or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.pins[outputs[0]].get('function')
        if not function:
            return None
        tree = parse_expression(function)
        results = tuple(evaluate(tree, {inputs[0]: value}) for value in (0, 1))
        return {(0, 1): 0, (1, 0): 1}.get(results)

    def scan_outputs(self):
        """For a scan flop, each output pin and whether it inverts the value shifted in at SI."""
        if not hasattr(self, '_scan_outputs'):
            self._scan_outputs = self._find_scan_outputs()
        return self._scan_outputs

    def _find_scan_outputs(self):
        if 'SI' not in self.pins or 'SE' not in self.pins:
            return None
        flops = [entry for entry in self.storage if entry[0] == 'ff']
        if len(flops) != 1:
            return None
        _, names, attributes = flops[0]
        next_state = parse_expression(attributes['next_state'])
        others = [pin for pin in self.inputs() if pin not in ('SI', 'SE')]
        result = {}
        for pin in self.outputs():
            output = parse_expression(self.pins[pin]['function'])
            seen = set()
            for shifted in (0, 1):
                for other in range(1 << len(others)):
                    values = {name: (other >> index) & 1 for index, name in enumerate(others)}
                    values.update(SI=shifted, SE=1)
                    state = evaluate(next_state, values)
                    stored = {names[0]: state}
                    if len(names) > 1:
                        stored[names[1]] = 1 - state
                    seen.add((shifted, evaluate(output, stored)))
            if seen == {(0, 0), (1, 1)}:
                result[pin] = 0
            elif seen == {(0, 1), (1, 0)}:
                result[pin] = 1
            else:
                raise LibertyError(f'{self.name}: output {pin} does not follow SI in shift')
        return result

    def async_pins(self):
        pins = set()
        for kind, _, attributes in self.storage:
            if kind != 'ff':
                continue
            for key in ('clear', 'preset'):
                if key in attributes:
                    pins.update(expression_names(attributes[key]))
        return sorted(pins)


def unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        return value[1:-1]
    return value


def read_lines(path):
    opener = gzip.open if str(path).endswith('.gz') else open
    with opener(path, 'rt') as stream:
        pending = ''
        for line in stream:
            if line.rstrip().endswith('\\'):
                pending += line.rstrip()[:-1] + ' '
                continue
            yield pending + line
            pending = ''


def read_cells(paths):
    cells = {}
    for path in paths:
        cell = None
        stack = []
        for line in read_lines(path):
            opened = line.count('{')
            closed = line.count('}')
            match = GROUP.match(line)
            if match:
                kind, argument = match.groups()
                if kind == 'cell':
                    cell = Cell(argument.strip())
                    cells[cell.name] = cell
                    stack.append(('cell', cell.attributes))
                elif cell is not None and stack and stack[-1][0] == 'cell':
                    attributes = {}
                    if kind == 'pin':
                        cell.pins[argument.strip()] = attributes
                    else:
                        cell.storage.append((kind, [name.strip() for name in argument.split(',')], attributes))
                    stack.append((kind, attributes))
                else:
                    stack.append((kind, None))
                opened -= 1
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack and stack[-1][1] is not None and attribute.group(1) in KEPT:
                    stack[-1][1][attribute.group(1)] = unquote(attribute.group(2))
            for _ in range(opened):
                stack.append(('other', None))
            for _ in range(closed):
                if stack:
                    kind, _ = stack.pop()
                    if kind == 'cell':
                        cell = None
        if stack:
            raise LibertyError(f'{path}: unbalanced braces')
    return cells


# EXPRESSIONS
TOKEN = re.compile(r'\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))')


def expression_tokens(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            break
        name, constant, symbol = match.groups()
        position = match.end()
        if name:
            tokens.append(('name', name))
        elif constant:
            tokens.append(('name', "1'b" + constant))
        elif symbol is not None and symbol.strip():
            tokens.append(('symbol', symbol))
    return tokens


def expression_names(text):
    return [value for kind, value in expression_tokens(text) if kind == 'name' and not value.startswith("1'b")]


def parse_expression(text):
    tokens = expression_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        if position >= len(tokens):
            raise LibertyError(f'cannot read expression: {text}')
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == 'name':
            result = ('name', value)
        elif value == '(':
            result = disjunction()
            if take()[1] != ')':
                raise LibertyError(f'unbalanced expression: {text}')
        elif value == '!':
            result = ('not', primary())
        else:
            raise LibertyError(f'cannot read expression: {text}')
        while peek() == ('symbol', "'"):
            take()
            result = ('not', result)
        return result

    def conjunction():
        terms = [primary()]
        while True:
            kind, value = peek()
            if value in ('*', '&'):
                take()
                terms.append(primary())
            elif kind == 'name' or value in ('(', '!'):
                terms.append(primary())
            else:
                break
        return ('and', terms) if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [conjunction()]
        while peek() == ('symbol', '^'):
            take()
            terms.append(conjunction())
        return ('xor', terms) if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [exclusive()]
        while peek()[1] in ('+', '|'):
            take()
            terms.append(exclusive())
        return ('or', terms) if len(terms) > 1 else terms[0]

    result = disjunction()
    if position != len(tokens):
        raise LibertyError(f'cannot read expression: {text}')
    return result


OPERATORS = {'and': ' & ', 'or': ' | ', 'xor': ' ^ '}


def render(tree):
    kind, value = tree
    if kind == 'name':
        return value
    if kind == 'not':
        return '~' + render(value)
    return '(' + OPERATORS[kind].join(render(term) for term in value) + ')'


def evaluate(tree, values):
    kind, value = tree
    if kind == 'name':
        if value.startswith("1'b"):
            return int(value[3:])
        return values[value]
    if kind == 'not':
        return 1 - evaluate(value, values)
    results = [evaluate(term, values) for term in value]
    if kind == 'and':
        return int(all(results))
    if kind == 'or':
        return int(any(results))
    return sum(results) % 2


def to_verilog(text):
    return render(parse_expression(text))


# MODELS
def clock_edge(expression):
    expression = expression.replace(' ', '')
    if re.fullmatch(r'\w+', expression):
        return 'posedge', expression
    match = re.fullmatch(r'!(\w+)|\(!(\w+)\)|(\w+)\'', expression)
    if match:
        return 'negedge', next(name for name in match.groups() if name)
    raise LibertyError(f'clock expression {expression}')


def preset_value(letter):
    return {'L': "1'b0", 'H': "1'b1", 'N': None, 'T': None, 'X': "1'bx"}.get(letter, "1'bx")


def verilog_model(cell):
    ports = cell.outputs() + cell.inputs()
    lines = [f'module {cell.name} (' + ', '.join(ports) + ');']
    for pin in cell.outputs():
        lines.append(f'  output {pin};')
    for pin in cell.inputs():
        lines.append(f'  input {pin};')

    gating = cell.attributes.get('clock_gating_integrated_cell')
    if gating:
        # Only the positive-edge latch gates are modelled, the type that the kit has.
        if not gating.startswith('latch_posedge'):
            raise LibertyError(f'{cell.name}: clock gate type {gating}')
        clock = next(pin for pin, attributes in cell.pins.items() if attributes.get('clock_gate_clock_pin') == 'true')
        enables = [pin for pin, attributes in cell.pins.items()
                   if attributes.get('clock_gate_enable_pin') == 'true' or attributes.get('clock_gate_test_pin') == 'true']
        state = next((pin for pin, attributes in cell.pins.items() if attributes.get('direction') == 'internal'), 'IQ')
        lines.append(f'  reg {state};')
        lines.append(f'  always @* if (!{clock}) {state} = ' + ' | '.join(enables) + ';')
        for pin in cell.outputs():
            function = cell.pins[pin].get('state_function') or cell.pins[pin].get('function')
            if not function:
                raise LibertyError(f'{cell.name}: output {pin} has no function')
            lines.append(f'  assign {pin} = {to_verilog(function)};')
        lines.append('endmodule')
        return '\n'.join(lines)

    for kind, names, attributes in cell.storage:
        state = names[0]
        complement = names[1] if len(names) > 1 else None
        lines.append(f'  reg {state};')
        if kind == 'ff':
            edge, clock = clock_edge(attributes['clocked_on'])
            next_state = to_verilog(attributes['next_state'])
            clear = to_verilog(attributes['clear']) if 'clear' in attributes else None
            preset = to_verilog(attributes['preset']) if 'preset' in attributes else None
            sensitivity = [f'{edge} {clock}']
            if clear:
                lines.append(f'  wire {state}_clear = {clear};')
                sensitivity.append(f'posedge {state}_clear')
            if preset:
                lines.append(f'  wire {state}_preset = {preset};')
                sensitivity.append(f'posedge {state}_preset')
            lines.append(f'  always @(' + ' or '.join(sensitivity) + ')')
            branches = []
            if clear and preset:
                both = preset_value(attributes.get('clear_preset_var1', 'X')) or "1'bx"
                branches.append(f'if ({state}_clear && {state}_preset) {state} <= {both};')
            if clear:
                branches.append(f'if ({state}_clear) {state} <= 1\'b0;')
            if preset:
                branches.append(f'if ({state}_preset) {state} <= 1\'b1;')
            branches.append(f'{state} <= {next_state};')
            lines.append('    ' + '\n    else '.join(branches))
        elif kind == 'latch':
            enable = to_verilog(attributes['enable'])
            data = to_verilog(attributes['data_in'])
            lines.append(f'  always @* if ({enable}) {state} = {data};')
        else:
            raise LibertyError(f'{cell.name}: {kind} without a clock gate type')
        if complement:
            lines.append(f'  wire {complement} = ~{state};')

    for pin in cell.outputs():
        function = cell.pins[pin].get('function')
        if function is None:
            raise LibertyError(f'{cell.name}: output {pin} has no function')
        lines.append(f'  assign {pin} = {to_verilog(function)};')
    lines.append('endmodule')
    return '\n'.join(lines)


def write_models(cells, path, names=None):
    chosen = sorted(cells) if names is None else sorted(names)
    with open(path, 'w') as stream:
        for name in chosen:
            stream.write(verilog_model(cells[name]) + '\n\n')
    return len(chosen)


# CELL CLASSES
class Library:
    def __init__(self, paths, macros=(), physical=()):
        self.cells = read_cells(paths)
        self.macros = list(macros)
        self.physical = list(physical)

    def kind(self, name):
        if name in self.cells:
            return 'standard'
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in self.macros):
            return 'macro'
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in self.physical):
            return 'physical'
        raise LibertyError(f'cell {name} is in no Liberty file and is neither a macro nor a physical cell')
