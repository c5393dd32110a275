import re
import sys

sys.setrecursionlimit(100000)

OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}


def split_items(text):
    items = []
    current = ''
    i = 0
    while i < len(text):
        ch = text[i]
        if ch == '\\':
            j = i
            while j < len(text) and not text[j].isspace():
                j += 1
            current += text[i:j] + ' '
            i = j
            continue
        if ch == ',':
            items.append(current.strip())
            current = ''
        else:
            current += ch
        i += 1
    if current.strip():
        items.append(current.strip())
    return items


def clean(net):
    net = net.strip()
    if net.startswith('\\'):
        net = net[1:].strip()
    return net


def parse_pins(body):
    pins = {}
    i = 0
    n = len(body)
    while True:
        i = body.find('.', i)
        if i < 0:
            break
        m = re.match(r'\.(\w+)\s*\(', body[i:])
        if not m:
            i += 1
            continue
        name = m.group(1)
        j = i + m.end()
        depth = 1
        start = j
        while j < n and depth:
            ch = body[j]
            if ch == '\\':
                while j < n and not body[j].isspace():
                    j += 1
                continue
            if ch == '(':
                depth += 1
            elif ch == ')':
                depth -= 1
            j += 1
        expr = body[start:j - 1].strip()
        i = j
        if expr.startswith('{'):
            bits = split_items(expr.strip()[1:-1])
            width = len(bits)
            for k, bit in enumerate(bits):
                pins['%s[%d]' % (name, width - 1 - k)] = clean(bit)
        elif expr == '':
            pins[name] = None
        else:
            pins[name] = clean(expr)
    return pins


def parse(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    insts = {}
    ports = {}
    assigns = {}
    for stmt in text.split(';'):
        s = stmt.strip()
        if not s:
            continue
        head = s.split(None, 1)[0]
        if head in ('module', 'wire', 'endmodule'):
            continue
        if head == 'assign':
            left, right = s[len('assign'):].split('=')
            assigns[clean(left)] = clean(right)
            continue
        if head in ('input', 'output', 'inout'):
            m = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)', s, re.S)
            for name in m.group(5).split(','):
                name = clean(name)
                if m.group(2):
                    hi, lo = int(m.group(3)), int(m.group(4))
                    for k in range(min(hi, lo), max(hi, lo) + 1):
                        ports['%s[%d]' % (name, k)] = m.group(1)
                else:
                    ports[name] = m.group(1)
            continue
        if s.startswith('endmodule'):
            s = s[len('endmodule'):].strip()
            if not s:
                continue
        m = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', s, re.S)
        if not m:
            raise SystemExit('eco: unparsed statement: ' + s[:120])
        cell, name, body = m.groups()
        insts[clean(name)] = (cell, parse_pins(body))
    return insts, ports, assigns

SYMMETRIC = {'AND2', 'AND3', 'AND4', 'AND5', 'OR2', 'OR3', 'OR4', 'OR5', 'NAND2', 'NAND3', 'NAND4',
             'NOR2', 'NOR3', 'XOR2', 'XNOR2', 'MAJ'}
TRANSPARENT = {'BUF', 'HB1', 'HB2', 'HB3', 'HB4'}


def family(cell):
    m = re.match(r'^(.*?)(x\d+f?|xp\d+)(_ASAP7_75t_\w+)$', cell)
    return m.group(1) if m else cell


def is_seq(cell):
    f = family(cell)
    return f.startswith('DFF') or f.startswith('SDF') or f.startswith('ICG') or f.startswith('fakeram') \
        or f.startswith('DHL') or f.startswith('DLL') or f.startswith('ASYNC') or cell.startswith('fakeram') \
        or f.startswith('TAPCELL') or f.startswith('FILL') or f.startswith('DECAP')


class Netlist:
    def __init__(self, path):
        self.insts, self.ports, self.assigns = parse(path)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in OUTPUT_PINS or pin.startswith('rd_out'):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.table = {}
        self.memo = {}

    def intern(self, key):
        value = self.table.get(key)
        if value is None:
            value = len(self.table)
            self.table[key] = value
        return value

    def sig(self, net, shared):
        if net in self.memo:
            return self.memo[net]
        if net is None:
            result = shared.intern(('OPEN',))
        elif re.match(r"^\d+'b[01]$", net):
            result = shared.intern(('CONST', net[-1]))
        elif net not in self.driver:
            result = shared.intern(('PORT', net)) if net in self.ports else shared.intern(('UNDRIVEN', net))
        else:
            inst, pin = self.driver[net]
            cell, pins = self.insts[inst]
            f = family(cell)
            if is_seq(cell):
                result = shared.intern(('SEQ', inst, pin))
            elif f in TRANSPARENT:
                result = self.sig(pins['A'], shared)
            elif f == 'INV':
                inner = self.sig(pins['A'], shared)
                key = shared.inverse.get(inner)
                result = key if key is not None else shared.intern(('NOT', inner))
                shared.inverse[result] = inner
                shared.inverse[inner] = result
            elif f.startswith('TIEHI'):
                result = shared.intern(('CONST', '1'))
            elif f.startswith('TIELO'):
                result = shared.intern(('CONST', '0'))
            else:
                inputs = [(p, self.sig(n, shared)) for p, n in sorted(pins.items())
                          if not (p in OUTPUT_PINS)]
                if f in SYMMETRIC:
                    inputs = sorted(s for p, s in inputs)
                result = shared.intern((f, pin, tuple(inputs)))
        self.memo[net] = result
        return result


class Shared:
    def __init__(self):
        self.table = {}
        self.keys = []
        self.inverse = {}

    def table_key(self, value):
        return self.keys[value]

    def intern(self, key):
        value = self.table.get(key)
        if value is None:
            value = len(self.table)
            self.table[key] = value
            self.keys.append(key)
        return value


def endpoints(nl):
    """Inputs of sequential cells and output ports: (kind, name, pin) -> net"""
    result = {}
    for name, (cell, pins) in nl.insts.items():
        if not is_seq(cell):
            continue
        f = family(cell)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith('rd_out'):
                continue
            if pin in ('CLK', 'clk', 'SE', 'SI'):
                continue
            result[(name, pin)] = net
    for port, direction in nl.ports.items():
        if direction == 'output':
            net = nl.assigns.get(port, port)
            result[('PORT', port)] = net
    return result


# Cell functions from Liberty, for simulation
def liberty_functions(paths):
    functions = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        for line in open(path):
            stripped = line.strip()
            m = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
            if m:
                cell = m.group(1)
                functions.setdefault(cell, {})
            m = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', stripped)
            if m:
                pin = m.group(1)
            m = re.match(r'function\s*:\s*"([^"]*)"', stripped)
            if m and cell is not None and pin is not None:
                text = m.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                functions[cell][pin] = compile(text, cell + '/' + pin, 'eval')
    return functions


class Simulator:
    """Bit-parallel values of every net, from random values of the registers,
    ports and macro outputs. Each round sets a leaf to 1 with its own
    probability, so that wide compares and enables see both values."""

    def __init__(self, functions, rounds=(0.5, 0.9, 0.1, 0.97), width=1024, seed=1):
        import random
        self.functions = functions
        self.width = width * len(rounds)
        self.mask = (1 << self.width) - 1
        self.rounds = rounds
        self.round_width = width
        self.random = random.Random(seed)
        self.leaves = {}

    def leaf(self, key):
        value = self.leaves.get(key)
        if value is None:
            value = 0
            for index, probability in enumerate(self.rounds):
                bits = 0
                for bit in range(self.round_width):
                    if self.random.random() < probability:
                        bits |= 1 << bit
                value |= bits << (index * self.round_width)
            self.leaves[key] = value
        return value

    def values(self, netlist):
        memo = {}
        functions = self.functions
        mask = self.mask

        def value(net):
            if net in memo:
                return memo[net]
            if net is None:
                result = 0
            elif re.match(r"^\d+'b[01]$", net):
                result = mask if net[-1] == '1' else 0
            elif net not in netlist.driver:
                result = self.leaf(('PORT', net))
            else:
                inst, pin = netlist.driver[net]
                cell, pins = netlist.insts[inst]
                if is_seq(cell):
                    result = self.leaf(('SEQ', inst, pin))
                else:
                    code = functions.get(cell, {}).get(pin)
                    if code is None:
                        raise SystemExit('eco: no function for %s/%s' % (cell, pin))
                    env = {p: value(n) for p, n in pins.items() if p not in OUTPUT_PINS}
                    result = eval(code, {}, env) & mask
            memo[net] = result
            return result
        return value
