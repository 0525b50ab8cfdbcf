# ============================================================================
# netlist_sim.py : flat netlist reader and bit-parallel simulator
# ============================================================================
import gzip
import random
import re

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
CELL_RE  = re.compile(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)')
PIN_RE   = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([\w.\[\]]+)"?\s*\)')
DIR_RE   = re.compile(r'^\s*direction\s*:\s*(\w+)')
FUNC_RE  = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
FF_RE    = re.compile(r'^\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)')
NEXT_RE  = re.compile(r'^\s*(next_state|data_in)\s*:\s*"([^"]*)"')
ICG_RE   = re.compile(r'^\s*clock_gating_integrated_cell\s*:')


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock_gate = False

    @property
    def sequential(self):
        return self.state is not None or self.clock_gate


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as text:
            for line in text:
                match = CELL_RE.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN_RE.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = DIR_RE.match(line)
                if match and pin is not None:
                    if match.group(1) == 'input' and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif match.group(1) == 'output':
                        cell.outputs.setdefault(pin, None)
                    continue
                match = FUNC_RE.match(line)
                if match and pin in cell.outputs:
                    cell.outputs[pin] = match.group(1)
                    continue
                match = FF_RE.match(line)
                if match:
                    cell.state = (match.group(2), match.group(3))
                    continue
                match = NEXT_RE.match(line)
                if match and cell.state is not None:
                    cell.next_state = match.group(2)
                    continue
                if ICG_RE.match(line):
                    cell.clock_gate = True
    return cells


TOKEN_RE = re.compile(r'\s*([A-Za-z_][\w\[\]]*|[01]|[!*+^()\'&|])')


def to_python(expression, names):
    """Liberty Boolean expression as a Python expression over names."""
    out = []
    position = 0
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN_RE.match(expression, position)
        if not match:
            raise ValueError(f'cannot read function "{expression}"')
        token = match.group(1)
        position = match.end()
        if token in ('!',):
            out.append('~')
        elif token in ('*', '&'):
            out.append('&')
        elif token in ('+', '|'):
            out.append('|')
        elif token in ('^', '(', ')'):
            out.append(token)
        elif token == "'":
            raise ValueError(f'postfix negation in "{expression}" is not read')
        elif token == '0':
            out.append('0')
        elif token == '1':
            out.append('MASK')
        else:
            if token not in names:
                raise ValueError(f'unknown name {token} in "{expression}"')
            out.append(names[token])
    return ' '.join(out)


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------
def strip_comments(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    return re.sub(r'//[^\n]*', ' ', text)


IDENT = r'(?:\\\S+|[A-Za-z_][\w$]*)'
RANGE_RE = re.compile(r'\[\s*(\d+)\s*:\s*(\d+)\s*\]')


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.read(path)

    def expand(self, declaration):
        declaration = declaration.strip()
        match = RANGE_RE.match(declaration)
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            names = declaration[match.end():]
        else:
            high = low = None
            names = declaration
        bits = []
        for name in re.findall(IDENT, names):
            name = plain(name)
            if high is None:
                bits.append(name)
            else:
                step = 1 if high >= low else -1
                bits.extend(f'{name}[{i}]' for i in range(low, high + step, step))
        return bits

    def net_name(self, expression):
        expression = expression.strip()
        if not expression:
            return None
        match = re.fullmatch(r"\d*'[bB]([01])", expression)
        if match:
            return f"<const{match.group(1)}>"
        if expression.startswith('\\'):
            return plain(expression)
        match = re.fullmatch(r'([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*\]', expression)
        if match:
            return f'{match.group(1)}[{match.group(2)}]'
        if re.fullmatch(r'[A-Za-z_][\w$]*', expression):
            return expression
        raise ValueError(f'{self.path}: cannot read connection "{expression}"')

    def read(self, path):
        with open(path) as handle:
            text = strip_comments(handle.read())
        for statement in self.statements(text):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            rest = words[1] if len(words) > 1 else ''
            if keyword in ('module', 'endmodule', 'wire', 'reg', 'supply0', 'supply1', 'tri'):
                continue
            if keyword == 'input':
                self.inputs.extend(self.expand(rest))
            elif keyword == 'output':
                self.outputs.extend(self.expand(rest))
            elif keyword == 'inout':
                continue
            elif keyword == 'assign':
                left, right = rest.split('=', 1)
                self.assigns.append((self.net_name(left), self.net_name(right)))
            else:
                self.instance(statement)

    @staticmethod
    def statements(text):
        # Split on semicolons outside escaped names
        current = []
        index = 0
        length = len(text)
        while index < length:
            char = text[index]
            if char == '\\':
                end = index
                while end < length and not text[end].isspace():
                    end += 1
                current.append(text[index:end])
                index = end
                continue
            if char == ';':
                yield ''.join(current).strip()
                current = []
            else:
                current.append(char)
            index += 1
        if ''.join(current).strip():
            yield ''.join(current).strip()

    def instance(self, statement):
        match = re.match(r'(' + IDENT + r')\s+(' + IDENT + r')\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise ValueError(f'{self.path}: cannot read "{statement[:80]}"')
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in re.findall(r'\.\s*(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*)\)', body):
            expression = expression.strip()
            if expression.startswith('{'):
                parts = re.findall(r'\\\S+|[^,\s{}][^,{}]*', expression)
                for index, part in enumerate(reversed(parts)):
                    net = self.net_name(part)
                    if net is not None:
                        pins[f'{pin}[{index}]'] = net
                continue
            net = self.net_name(expression)
            if net is not None:
                pins[pin] = net
        self.instances[name] = (plain(cell), pins)


def rewired(netlist, moves):
    """Copy of netlist with each (instance, pin) of moves on a new net."""
    copy = Netlist.__new__(Netlist)
    copy.path = netlist.path
    copy.inputs = netlist.inputs
    copy.outputs = netlist.outputs
    copy.assigns = netlist.assigns
    copy.instances = dict(netlist.instances)
    for (instance, pin), net in moves.items():
        cell, pins = copy.instances[instance]
        pins = dict(pins)
        pins[pin] = net
        copy.instances[instance] = (cell, pins)
    return copy


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def register_key(name):
    return re.sub(r'\$_[A-Z_]+_$', '', name)


class Simulator:
    """Evaluates a netlist on WIDTH random patterns at once.

    Register contents, macro outputs and clock gate outputs are free
    variables. A register's variable is the value its D pin had at the last
    edge, so that netlists of either flop polarity compare at D."""

    def __init__(self, netlist, cells, width=256):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.order = []
        self.sources = {}
        self.registers = {}
        self.compare = {}
        self.drivers = {}
        self.loads = {}
        self.compile()

    def compile(self):
        functions = {}
        combinational = []
        for name, (cell_name, pins) in self.netlist.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                if any(not net.startswith('<const') for net in pins.values()):
                    raise ValueError(f'no Liberty for {cell_name} ({name})')
                continue
            for pin, net in pins.items():
                base = pin.split('[')[0]
                if pin in cell.outputs or (base in cell.outputs and pin not in cell.inputs):
                    if net in self.drivers:
                        raise ValueError(f'net {net} has two drivers')
                    self.drivers[net] = (name, pin)
                elif pin in cell.inputs or base in cell.inputs:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell.state is not None:
                self.registers[name] = (cell, pins)
                for pin in cell.inputs:
                    if pin in pins and pin != 'CLK' and not (cell_name.startswith('SDF') and pin in ('SE', 'SI')):
                        self.compare[f'{name}/{pin}'] = pins[pin]
            elif cell.clock_gate or all(function is None for function in cell.outputs.values()):
                for pin, net in pins.items():
                    base = pin.split('[')[0]
                    if pin in cell.outputs or base in cell.outputs:
                        self.sources[net] = f'{name}/{pin}'
                    elif (pin in cell.inputs or base in cell.inputs) and base not in ('CLK', 'clk'):
                        self.compare[f'{name}/{pin}'] = net
            else:
                combinational.append(name)
                if cell_name not in functions:
                    functions[cell_name] = self.cell_function(cell)
        for port in self.netlist.outputs:
            if not port.startswith('scan_out'):
                self.compare[f'port/{port}'] = port

        # Topological order of the combinational cells
        pending = {}
        waiting = {}
        ready = []
        known = set(self.netlist.inputs) | set(self.sources)
        assigned_nets = {left for left, _ in self.netlist.assigns}
        for net in self.loads:
            if net not in self.drivers and net not in assigned_nets:
                known.add(net)
        for name, (cell, pins) in self.registers.items():
            for pin in cell.outputs:
                if pin in pins:
                    known.add(pins[pin])
        for name in combinational:
            cell_name, pins = self.netlist.instances[name]
            cell = self.cells[cell_name]
            needed = {pins[pin] for pin in cell.inputs if pin in pins and not pins[pin].startswith('<const')}
            count = 0
            for net in needed:
                if net not in known:
                    waiting.setdefault(net, []).append(name)
                    count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        assigned = {}
        for left, right in self.netlist.assigns:
            assigned.setdefault(right, []).append(left)
        while ready:
            name = ready.pop()
            self.order.append(name)
            cell_name, pins = self.netlist.instances[name]
            for pin in self.cells[cell_name].outputs:
                nets = [pins[pin]] if pin in pins else []
                while nets:
                    net = nets.pop()
                    nets.extend(assigned.get(net, []))
                    for other in waiting.pop(net, []):
                        pending[other] -= 1
                        if pending[other] == 0:
                            ready.append(other)
        if len(self.order) != len(combinational):
            stuck = [name for name in combinational if pending[name] > 0][:5]
            raise ValueError(f'combinational loop or undriven input at {stuck}')
        self.functions = functions

    def cell_function(self, cell):
        names = {pin: f'v[{index}]' for index, pin in enumerate(cell.inputs)}
        outputs = []
        for pin, function in cell.outputs.items():
            if function is None:
                raise ValueError(f'{cell.name}/{pin} has no function')
            outputs.append((pin, eval(f'lambda v, MASK: ({to_python(function, names)}) & MASK')))
        return outputs

    def register_outputs(self, cell, value):
        """Output pin values of a flop whose captured D value is value."""
        names = {pin: 'ZERO' for pin in cell.inputs}
        names['D'] = 'value'
        first = eval(to_python(cell.next_state, names), {'ZERO': 0, 'value': value, 'MASK': self.mask}) & self.mask
        variables = {cell.state[0]: first, cell.state[1]: first ^ self.mask}
        result = {}
        for pin, function in cell.outputs.items():
            expression = to_python(function, {name: f'variables["{name}"]' for name in variables})
            result[pin] = eval(expression, {'variables': variables, 'MASK': self.mask}) & self.mask
        return result

    def run(self, draw, overrides=None):
        """draw(kind, name) gives a source value; overrides maps a net to a function of the values."""
        values = {'<const0>': 0, '<const1>': self.mask}
        for port in self.netlist.inputs:
            values[port] = draw('port', port)
        for net, source in self.sources.items():
            values[net] = draw('source', source)
        for name, (cell, pins) in self.registers.items():
            outputs = self.register_outputs(cell, draw('register', name))
            for pin, value in outputs.items():
                if pin in pins:
                    values[pins[pin]] = value
        assigns = {}
        for left, right in self.netlist.assigns:
            assigns.setdefault(right, []).append(left)

        def settle(net):
            if overrides and net in overrides:
                values[net] = overrides[net](values)
            for left in assigns.get(net, []):
                values[left] = values[net]
                settle(left)

        for net in overrides or {}:
            if net not in values and net not in self.drivers:
                values[net] = 0
        for net in list(values):
            if net in assigns or (overrides and net in overrides):
                settle(net)
        mask = self.mask
        for name in self.order:
            cell_name, pins = self.netlist.instances[name]
            cell = self.cells[cell_name]
            inputs = [values.get(pins.get(pin), 0) for pin in cell.inputs]
            for pin, function in self.functions[cell_name]:
                if pin in pins:
                    values[pins[pin]] = function(inputs, mask)
                    settle(pins[pin])
        return values


class Draw:
    """Random values by kind and name, the same for every netlist."""

    def __init__(self, width, seed, fixed=None, alias=None):
        self.width = width
        self.seed = seed
        self.fixed = fixed or {}
        self.alias = alias or {}
        self.cache = {}

    def __call__(self, kind, name):
        if kind == 'port' and name in self.fixed:
            return self.fixed[name]
        if kind == 'register':
            name = register_key(self.alias.get(name, name))
        key = (kind, name)
        if key not in self.cache:
            self.cache[key] = random.Random(f'{self.seed}/{kind}/{name}').getrandbits(self.width)
        return self.cache[key]
