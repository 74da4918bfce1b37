import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {'input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        result = []
        for name, (port_direction, _) in self.ports.items():
            if port_direction == direction:
                result.extend(self.bits(name))
        return result


def tokens(text):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == 'space':
            continue
        value = match.group()
        if kind == 'escaped':
            value = value[1:]
            kind = 'name'
        elif kind == 'other':
            line = text.count('\n', 0, match.start()) + 1
            raise NetlistError(f'line {line}: unexpected character {value!r}')
        result.append((kind, value))
    return result


def constant_bits(value):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", value)
    if not match:
        return [f"1'b{bit}" for bit in format(int(value), '032b')]
    width, base, digits = match.groups()
    digits = digits.replace('_', '').lower()
    if base.lower() == 'b':
        bits = digits
    elif base.lower() == 'h':
        bits = ''.join(digit * 4 if digit in 'xz' else format(int(digit, 16), '04b') for digit in digits)
    elif base.lower() == 'o':
        bits = ''.join(digit * 3 if digit in 'xz' else format(int(digit, 8), '03b') for digit in digits)
    else:
        bits = format(int(digits), 'b')
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, '0')[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, text):
        self.tokens = tokens(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError('unexpected end of netlist')
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            raise NetlistError(f'expected {expected!r}, found {token[1]!r} near token {self.position}')
        self.position += 1
        return token

    def take_name(self):
        kind, value = self.take()
        if kind != 'name':
            raise NetlistError(f'expected a name, found {value!r} near token {self.position}')
        return value

    def integer(self):
        kind, value = self.take()
        if kind != 'number' or not value.isdigit():
            raise NetlistError(f'expected an index, found {value!r}')
        return int(value)

    def range(self):
        if self.peek()[1] != '[':
            return None
        self.take('[')
        msb = self.integer()
        self.take(':')
        lsb = self.integer()
        self.take(']')
        return msb, lsb

    def modules(self):
        result = {}
        while self.position < len(self.tokens):
            kind, value = self.take()
            if value != 'module':
                raise NetlistError(f'expected module, found {value!r}')
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.take_name())
        if self.peek()[1] == '(':
            self.take('(')
            while self.peek()[1] != ')':
                self.take_name()
                if self.peek()[1] == ',':
                    self.take(',')
            self.take(')')
        self.take(';')
        while True:
            kind, value = self.peek()
            if value == 'endmodule':
                self.take()
                return module
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == 'assign':
                self.assign(module)
            elif kind == 'name':
                self.instance(module)
            else:
                raise NetlistError(f'unexpected {value!r} in module {module.name}')

    def declaration(self, module):
        _, direction = self.take()
        if self.peek()[1] == 'wire':
            self.take()
        width = self.range()
        while True:
            name = self.take_name()
            if width is not None:
                module.vectors[name] = width
            if direction in ('input', 'output', 'inout'):
                module.ports[name] = (direction, width)
            if self.peek()[1] == ',':
                self.take(',')
                continue
            self.take(';')
            return

    def expression(self, module):
        kind, value = self.peek()
        if value == '{':
            self.take('{')
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ',':
                    self.take(',')
                    continue
                self.take('}')
                return bits
        if kind == 'number':
            self.take()
            return constant_bits(value)
        name = self.take_name()
        if self.peek()[1] == '[':
            self.take('[')
            msb = self.integer()
            if self.peek()[1] == ':':
                self.take(':')
                lsb = self.integer()
                self.take(']')
                step = -1 if msb >= lsb else 1
                return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
            self.take(']')
            return [f'{name}[{msb}]']
        return module.bits(name)

    def assign(self, module):
        self.take('assign')
        target = self.expression(module)
        self.take('=')
        source = self.expression(module)
        self.take(';')
        if len(target) != len(source):
            raise NetlistError(f'assign of {len(source)} bits to {len(target)}')
        module.assigns.extend(zip(target, source))

    def instance(self, module):
        cell = self.take_name()
        if self.peek()[1] == '#':
            raise NetlistError(f'parameters on {cell} are not read')
        instance = Instance(cell, self.take_name())
        self.take('(')
        while self.peek()[1] != ')':
            self.take('.')
            pin = self.take_name()
            self.take('(')
            instance.pins[pin] = [] if self.peek()[1] == ')' else self.expression(module)
            self.take(')')
            if self.peek()[1] == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        module.instances.append(instance)


def read(path, top=None):
    with open(path) as stream:
        modules = Parser(stream.read()).modules()
    if not modules:
        raise NetlistError(f'{path}: no module')
    if top is None:
        if len(modules) != 1:
            raise NetlistError(f'{path}: {len(modules)} modules and no top named')
        return next(iter(modules.values()))
    if top not in modules:
        raise NetlistError(f'{path}: no module {top}')
    return modules[top]


def leaf_instances(modules, top, prefix=''):
    for instance in modules[top].instances:
        path = prefix + instance.name
        if instance.cell in modules:
            yield from leaf_instances(modules, instance.cell, path + '.')
        else:
            yield path, instance.cell


def read_modules(path):
    with open(path) as stream:
        modules = Parser(stream.read()).modules()
    if not modules:
        raise NetlistError(f'{path}: no module')
    return modules
