import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SHIFT_PERIOD_PS = 10000
COMPARED_BITS = 256


class NetlistError(Exception):
    pass


def fail(message):
    print(f"SCAN TRACE error: {message}")
    sys.exit(1)


# LIBERTY FUNCTIONS
class Expression:
    """Recursive descent over a Liberty function string."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"cannot read function {text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.text = text

    def evaluate(self, values):
        self.values = values
        self.position = 0
        result = self.parse_or()
        if self.position != len(self.tokens):
            raise NetlistError(f"cannot read function {self.text!r}")
        return result

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        value = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            value = self.parse_and() | value
        return value

    def parse_and(self):
        value = self.parse_xor()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            value = self.parse_xor() & value
        return value

    def parse_xor(self):
        value = self.parse_unary()
        while self.peek() == "^":
            self.take()
            value ^= self.parse_unary()
        return value

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return 1 - self.parse_unary()
        token = self.take()
        if token == "(":
            value = self.parse_or()
            if self.take() != ")":
                raise NetlistError(f"unbalanced function {self.text!r}")
        elif token in ("0", "1"):
            value = int(token)
        elif token is not None and token in self.values:
            value = self.values[token]
        else:
            raise NetlistError(f"unknown name {token!r} in function {self.text!r}")
        while self.peek() == "'":
            self.take()
            value = 1 - value
        return value


# LIBERTY CELLS
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.state = None          # (state, inverse state, next_state) of a flop
        self.latch = None          # (state, inverse state, data_in) of a latch
        self.clock_gate = False
        self.gate_clock_pin = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def classify(self):
        """Sets kind to buffer, inverter, flop, latch, clock_gate, tie or logic."""
        self.kind = "logic"
        inputs, outputs = self.inputs(), self.outputs()
        if self.clock_gate:
            self.kind = "clock_gate"
            return
        if self.state:
            self.kind = "flop"
            self.scan_inversion = self.shift_inversion()
            return
        if self.latch:
            self.kind = "latch"
            return
        if len(outputs) == 1 and not inputs and outputs[0] in self.functions:
            self.kind = "tie"
            return
        if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in self.functions:
            function = Expression(self.functions[outputs[0]])
            low = function.evaluate({inputs[0]: 0})
            high = function.evaluate({inputs[0]: 1})
            if (low, high) == (0, 1):
                self.kind = "buffer"
            elif (low, high) == (1, 0):
                self.kind = "inverter"

    def shift_inversion(self):
        """None for a flop without SI and SE, else 1 when the output inverts SI in shift."""
        if "SI" not in self.pins or "SE" not in self.pins:
            return None
        state, inverse, next_state = self.state
        outputs = [pin for pin in self.outputs() if pin in self.functions]
        if len(outputs) != 1:
            raise NetlistError(f"{self.name}: flop with {len(outputs)} outputs")
        self.data_output = outputs[0]
        seen = set()
        for data in (0, 1):
            for scan in (0, 1):
                values = {pin: 0 for pin in self.inputs()}
                values.update({"SE": 1, "SI": scan, "D": data})
                captured = Expression(next_state).evaluate(values)
                output = Expression(self.functions[self.data_output]).evaluate(
                    {state: captured, inverse: 1 - captured})
                seen.add((scan, output))
        if seen == {(0, 0), (1, 1)}:
            return 0
        if seen == {(0, 1), (1, 0)}:
            return 1
        raise NetlistError(f"{self.name}: output does not follow SI in shift")


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(cell|pin|ff|latch|bus|bundle|statetable)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, argument = match.group(1), match.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = Cell(argument)
                        cells[argument] = cell
                    elif kind == "pin" and cell is not None and stack.count("cell") == 1 \
                            and stack[-2] == "cell":
                        pin = argument
                        cell.pins.setdefault(pin, None)
                    elif kind == "ff" and cell is not None:
                        names = [n.strip() for n in argument.split(",")]
                        cell.state = [names[0], names[1], None]
                    elif kind == "latch" and cell is not None:
                        names = [n.strip() for n in argument.split(",")]
                        cell.latch = [names[0], names[1], None]
                    opens = line.count("{") - 1
                    closes = line.count("}")
                else:
                    opens, closes = line.count("{"), line.count("}")
                    found = attribute.match(line)
                    if found and cell is not None and stack:
                        name, value = found.group(1), found.group(2).strip()
                        where = stack[-1]
                        if where == "pin" and pin is not None and len(stack) >= 2 \
                                and stack[-2] == "cell":
                            if name == "direction":
                                cell.pins[pin] = value
                            elif name == "function":
                                cell.functions[pin] = value
                            elif name == "clock" and value == "true":
                                cell.clock_pins.add(pin)
                            elif name == "clock_gate_clock_pin" and value == "true":
                                cell.gate_clock_pin = pin
                        elif where == "cell" and name == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                        elif where == "ff" and name == "next_state":
                            cell.state[2] = value
                        elif where == "latch" and name == "data_in":
                            cell.latch[2] = value
                for _ in range(opens):
                    stack.append("other")
                for _ in range(closes):
                    if stack:
                        closed = stack.pop()
                        if closed == "cell":
                            cell = None
                        elif closed == "pin":
                            pin = None
    for cell in cells.values():
        cell.pins = {p: d for p, d in cell.pins.items() if d in ("input", "output")}
        cell.classify()
    return cells


# NETLIST
TOKEN = re.compile(r"""\s*(?:
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=])
  | (?P<other>\S)
)""", re.VERBOSE | re.DOTALL)


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    line = 1
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        line += text.count("\n", position, match.start(match.lastgroup))
        position = match.end()
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "comment":
            line += value.count("\n")
            continue
        if kind == "other":
            raise NetlistError(f"{path}:{line}: unexpected {value!r}")
        yield kind, value, line
    if text[position:].strip():
        raise NetlistError(f"{path}:{line}: cannot read the rest of the file")


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, reference):
        """Bit names of one reference, most significant first."""
        kind, name, select = reference
        if kind == "constant":
            return name
        if select is None:
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            return [name]
        msb, lsb = select
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expand(self, expression):
        result = []
        for reference in expression:
            result.extend(self.bits(reference))
        return result

    def port_bits(self):
        result = []
        for port in self.ports:
            for bit in self.bits(("net", port, None)):
                result.append((port, bit))
        return result


def constant_bits(text, path, line):
    width, _, rest = text.partition("'")
    if not rest:
        value, width, base = int(text), 32, "d"
    else:
        base, digits = rest[0].lower(), rest[1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            raise NetlistError(f"{path}:{line}: unknown constant {text}")
        value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        width = int(width)
    return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = list(tokenize(path))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}:{token[2]}: expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def identifier(self):
        kind, value, line = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: expected a name, found {value!r}")
        return value

    def number(self):
        kind, value, line = self.take()
        if kind != "number" or "'" in value:
            raise NetlistError(f"{self.path}:{line}: expected an index, found {value!r}")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take()
            result = []
            while True:
                result.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return result
        if kind == "number":
            self.take()
            return [("constant", constant_bits(value, self.path, line), None)]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            msb = self.number()
            lsb = msb
            if self.peek()[1] == ":":
                self.take()
                lsb = self.number()
            self.take("]")
            return [("net", name, (msb, lsb))]
        return [("net", name, None)]

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            self.take("module")
            module = Module(self.identifier(), self.path)
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
            self.take(";")
            self.body(module)
            result[module.name] = module
        return result

    def body(self, module):
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout", "wire"):
                self.take()
                span = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.identifier()
                    if value != "wire":
                        module.directions[name] = value
                    if span is not None:
                        module.ranges[name] = span
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    self.take(";")
                    break
            elif value == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right, line))
            elif kind in ("name", "escaped"):
                cell_type = self.identifier()
                name = self.identifier()
                self.take("(")
                connections = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    connections[pin] = self.expression() if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((cell_type, name, connections, line))
            else:
                raise NetlistError(f"{self.path}:{line}: unexpected {value!r}")


# FLATTENED DESIGN
class Design:
    def __init__(self, modules, top, cells, models):
        self.modules = modules
        self.cells = cells
        self.models = models
        self.parent = {}
        self.leaves = []            # (cell type, path, {pin: node})
        self.physical = defaultdict(int)
        self.opaque = defaultdict(int)
        self.top = modules[top]
        self.elaborate(self.top, "")

    def find(self, node):
        parent = self.parent
        root = node
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(node, node) != root:
            parent[node], node = root, parent[node]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Constants stay roots, so that a tied net is recognized.
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def elaborate(self, module, prefix):
        def node(bit):
            return bit if bit.startswith("1'b") else prefix + bit

        for left, right, line in module.assigns:
            left_bits, right_bits = module.expand(left), module.expand(right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.path}:{line}: assign of unequal widths")
            for a, b in zip(left_bits, right_bits):
                self.union(node(a), node(b))

        for cell_type, name, connections, line in module.instances:
            path = prefix + name
            if cell_type in self.modules:
                child = self.modules[cell_type]
                for pin, expression in connections.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{module.path}:{line}: {cell_type} has no port {pin}")
                    outer = module.expand(expression)
                    inner = child.bits(("net", pin, None))
                    if len(outer) != len(inner):
                        raise NetlistError(f"{module.path}:{line}: {path}.{pin} has "
                                           f"{len(outer)} bits, the port {len(inner)}")
                    for a, b in zip(outer, inner):
                        self.union(node(a), f"{path}/{b}")
                self.elaborate(child, path + "/")
            elif cell_type in self.cells:
                cell = self.cells[cell_type]
                pins = {}
                for pin, expression in connections.items():
                    if pin not in cell.pins:
                        raise NetlistError(f"{module.path}:{line}: {cell_type} has no pin {pin}")
                    bits = module.expand(expression)
                    if len(bits) > 1:
                        raise NetlistError(f"{module.path}:{line}: {path}.{pin} has {len(bits)} bits")
                    if bits:
                        pins[pin] = node(bits[0])
                self.leaves.append((cell_type, path, pins))
            elif cell_type in self.models:
                self.opaque[cell_type] += 1
            elif PHYSICAL_ONLY.match(cell_type) and not any(connections.values()):
                self.physical[cell_type] += 1
            else:
                raise NetlistError(f"{module.path}:{line}: no model for {cell_type} ({path})")


# TRACE
class Trace:
    def __init__(self, design):
        self.design = design
        self.errors = []
        self.drivers = defaultdict(list)
        for index, (cell_type, path, pins) in enumerate(design.leaves):
            cell = design.cells[cell_type]
            for pin, node in pins.items():
                if cell.pins[pin] == "output":
                    self.drivers[design.find(node)].append((index, pin))
        for port, bit in design.top.port_bits():
            if design.top.directions[port] == "input":
                self.drivers[design.find(bit)].append(("port", bit))

    def back(self, node, through_gates=False):
        """Follows a net back through buffers and inverters to its source."""
        inversions = 0
        for _ in range(10000):
            root = self.design.find(node)
            if root.startswith("1'b"):
                return ("constant", root, inversions)
            drivers = self.drivers.get(root, [])
            if not drivers:
                return ("undriven", root, inversions)
            if len(drivers) > 1:
                return ("multiple", root, inversions)
            index, pin = drivers[0]
            if index == "port":
                return ("port", pin, inversions)
            cell_type, path, pins = self.design.leaves[index]
            cell = self.design.cells[cell_type]
            if cell.kind in ("buffer", "inverter"):
                inputs = cell.inputs()
                if inputs[0] not in pins:
                    return ("undriven", f"{path}/{inputs[0]}", inversions)
                node = pins[inputs[0]]
                inversions += cell.kind == "inverter"
            elif cell.kind == "clock_gate" and through_gates:
                node = pins.get(cell.gate_clock_pin)
                if node is None:
                    return ("undriven", f"{path}/{cell.gate_clock_pin}", inversions)
            elif cell.kind == "logic" and self.shift_pass(cell, pins) is not None:
                data_pin, inverts = self.shift_pass(cell, pins)
                node = pins[data_pin]
                inversions += inverts
            elif cell.kind == "flop":
                return ("flop", index, inversions)
            elif cell.kind == "tie":
                value = Expression(cell.functions[pin]).evaluate({})
                return ("constant", f"1'b{value}", inversions)
            else:
                return ("cell", f"{path} ({cell_type})", inversions)
        return ("loop", node, inversions)

    def shift_pass(self, cell, pins):
        """(data pin, inverts) for a two-input gate that scan_en opens in shift mode, such as the
        AND gate that holds a scan port constant in the functional mode; else None."""
        inputs = cell.inputs()
        outputs = cell.outputs()
        if len(inputs) != 2 or len(outputs) != 1 or outputs[0] not in cell.functions:
            return None
        if any(pin not in pins for pin in inputs):
            return None
        function = Expression(cell.functions[outputs[0]])
        for enable_pin, data_pin in (inputs, inputs[::-1]):
            kind, what, inverted = self.back(pins[enable_pin])
            if (kind, what) != ("port", "scan_en"):
                continue
            enable = 1 - inverted % 2
            low = function.evaluate({enable_pin: enable, data_pin: 0})
            high = function.evaluate({enable_pin: enable, data_pin: 1})
            if (low, high) == (0, 1):
                return data_pin, 0
            if (low, high) == (1, 0):
                return data_pin, 1
        return None

    def describe(self, source):
        kind, what, _ = source
        if kind == "flop":
            return self.design.leaves[what][1]
        if kind == "port":
            return f"port {what}"
        return f"{kind} {what}"

    def run(self):
        design = self.design
        leaves = design.leaves
        flops = [i for i, (t, _, _) in enumerate(leaves) if design.cells[t].kind == "flop"]
        in_ports = {int(m.group(1)) for _, bit in design.top.port_bits()
                    for m in [re.fullmatch(r"scan_in\[(\d+)\]", bit)] if m}
        out_ports = {int(m.group(1)) for _, bit in design.top.port_bits()
                     for m in [re.fullmatch(r"scan_out\[(\d+)\]", bit)] if m}
        if not in_ports or in_ports != out_ports:
            self.errors.append(f"scan_in and scan_out of {design.top.name} do not pair up")
            return []

        # Scan inputs
        successors = defaultdict(list)
        for index in flops:
            cell_type, path, pins = leaves[index]
            cell = design.cells[cell_type]
            if cell.scan_inversion is None:
                self.errors.append(f"{path} ({cell_type}) has no scan input")
                continue
            enable = self.back(pins["SE"]) if "SE" in pins else ("undriven", "SE", 0)
            if enable[:2] != ("port", "scan_en") or enable[2] % 2:
                self.errors.append(f"{path}: SE comes from {self.describe(enable)}, not scan_en")
            source = self.back(pins["SI"]) if "SI" in pins else ("undriven", "SI", 0)
            if source[0] == "flop":
                successors[("flop", source[1])].append((("flop", index), source[2]))
            elif source[0] == "port" and source[1].startswith("scan_in["):
                chain = int(source[1][8:-1])
                successors[("in", chain)].append((("flop", index), source[2]))
            else:
                self.errors.append(f"{path}: SI comes from {self.describe(source)}")
        for chain in sorted(out_ports):
            source = self.back(f"scan_out[{chain}]")
            if source[0] == "flop":
                successors[("flop", source[1])].append((("out", chain), source[2]))
            elif source[0] == "port" and source[1].startswith("scan_in["):
                successors[("in", int(source[1][8:-1]))].append((("out", chain), source[2]))
            else:
                self.errors.append(f"scan_out[{chain}] comes from {self.describe(source)}")

        # Chains
        owner = {}
        chains = []
        for chain in sorted(in_ports):
            current = ("in", chain)
            members = []
            inversions = 0
            while True:
                following = successors.get(current, [])
                where = f"scan_in[{chain}]" if current[0] == "in" else leaves[current[1]][1]
                if not following:
                    self.errors.append(f"chain {chain} stops at {where} after {len(members)} "
                                       f"flops and does not reach scan_out[{chain}]")
                    break
                if len(following) > 1:
                    names = ", ".join(f"scan_out[{t[1]}]" if t[0] == "out" else leaves[t[1]][1]
                                      for t, _ in following[:3])
                    self.errors.append(f"chain {chain}: {where} feeds {len(following)} scan "
                                       f"inputs ({names})")
                    break
                (kind, target), stages = following[0]
                inversions += stages
                if kind == "out":
                    if target != chain:
                        self.errors.append(f"chain {chain} ends at scan_out[{target}]")
                    else:
                        chains.append((chain, members, inversions))
                    break
                if target in owner:
                    self.errors.append(f"{leaves[target][1]} is on chain {owner[target]} "
                                       f"and chain {chain}")
                    break
                owner[target] = chain
                members.append(target)
                inversions += design.cells[leaves[target][0]].scan_inversion
                current = ("flop", target)

        loose = [leaves[i][1] for i in flops if i not in owner]
        if loose:
            self.errors.append(f"{len(loose)} flops are on no chain, first {loose[0]}")

        # Clocks
        result = []
        for chain, members, inversions in chains:
            clocks = defaultdict(int)
            for index in members:
                cell_type, path, pins = leaves[index]
                clock_pin = sorted(design.cells[cell_type].clock_pins)
                source = self.back(pins[clock_pin[0]], True) if clock_pin and clock_pin[0] in pins \
                    else ("undriven", "CLK", 0)
                if source[0] != "port":
                    self.errors.append(f"{path}: clock comes from {self.describe(source)}")
                    clocks["none"] += 1
                else:
                    clocks[source[1]] += 1
            if len(clocks) != 1:
                mix = ", ".join(f"{n} on {c}" for c, n in sorted(clocks.items()))
                self.errors.append(f"chain {chain} mixes clocks ({mix})")
                continue
            clock = next(iter(clocks))
            first = leaves[members[0]][1] if members else "-"
            last = leaves[members[-1]][1] if members else "-"
            result.append((chain, [leaves[i][1] for i in members], inversions % 2, clock))
            print(f"SCAN TRACE chain {chain}: {len(members)} flops on {clock}, "
                  f"{inversions} inverting stages, from {first} to {last}")
        return result


# TESTBENCH
def write_testbench(path, top, chains):
    chain_count = len(chains)
    width = max(c[0] for c in chains) + 1
    cycles = max(len(c[1]) for c in chains) + COMPARED_BITS
    clocks = sorted({c[3] for c in chains})
    lines = [
        "module scan_shift_tb;",
        "",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int COMPARED = {COMPARED_BITS};",
        "",
        "  // CLOCKS",
    ]
    for number, clock in enumerate(clocks):
        offset = SHIFT_PERIOD_PS * number // (2 * len(clocks))
        lines += [
            f"  logic {clock} = 1'b0;",
            f"  int {clock}_cycle = 0;",
            f"  initial begin",
            f"    #{offset};",
            f"    forever #{SHIFT_PERIOD_PS // 2} {clock} = ~{clock};",
            f"  end",
        ]
    lines += [
        "",
        "  // PORTS",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
    ]
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            value = "1'b1" if port in ("scan_en", "test_mode", "rst_n", "apb_presetn") else "'0"
            connections.append(f".{port}({value})")
        else:
            connections.append(f".{port}()")
    lines += ["", f"  {top.name} dut ("]
    lines += [f"    {c}," for c in connections[:-1]] + [f"    {connections[-1]}", "  );", ""]
    lines += [
        "  // PATTERN",
        "  // Every chain gets its own xorshift sequence, so that a chain fed by another",
        "  // chain's pattern shows up as a mismatch.",
        f"  bit sent [{chain_count}][CYCLES];",
        f"  bit seen [{chain_count}][CYCLES];",
        f"  logic [31:0] state [{chain_count}];",
        "",
        "  function automatic logic [31:0] advance(input logic [31:0] x);",
        "    x ^= x << 13;",
        "    x ^= x >> 17;",
        "    x ^= x << 5;",
        "    return x;",
        "  endfunction",
        "",
        "  initial begin",
        f"    for (int k = 0; k < {chain_count}; k++) begin",
        "      state[k] = 32'h2545F491 + 32'(k) * 32'h9E3779B9;",
        "    end",
        "  end",
        "",
    ]
    for clock in clocks:
        lines += [
            f"  // SHIFT ON {clock.upper()}",
            "  // Inputs change and outputs are sampled at the falling edge, half a period",
            "  // away from the capturing edge.",
            f"  always @(negedge {clock}) begin",
            f"    if ({clock}_cycle < CYCLES) begin",
        ]
        for slot, (chain, members, inverted, clock_name) in enumerate(chains):
            if clock_name != clock:
                continue
            lines += [
                f"      seen[{slot}][{clock}_cycle] = scan_out[{chain}];",
                f"      state[{slot}] = advance(state[{slot}]);",
                f"      sent[{slot}][{clock}_cycle] = state[{slot}][0];",
                f"      scan_in[{chain}] = state[{slot}][0];",
            ]
        lines += [
            "    end",
            f"    {clock}_cycle++;",
            "  end",
            "",
        ]
    done = " && ".join(f"{c}_cycle > CYCLES" for c in clocks)
    lines += [
        "  // CHECK",
        "  // The delay is searched, not assumed: a chain one flop short or long reports",
        "  // its own length instead of a plain mismatch.",
        "  function automatic int delay_of(input int slot, input bit inverted, output bit found);",
        "    found = 1'b0;",
        "    for (int delay = 1; delay <= CYCLES - COMPARED; delay++) begin",
        "      bit match = 1'b1;",
        "      for (int cycle = delay; cycle < CYCLES && match; cycle++) begin",
        "        match = seen[slot][cycle] == (sent[slot][cycle - delay] ^ inverted);",
        "      end",
        "      if (match) begin",
        "        found = 1'b1;",
        "        return delay;",
        "      end",
        "    end",
        "    return 0;",
        "  endfunction",
        "",
        "  initial begin",
        f"    wait ({done});",
    ]
    for slot, (chain, members, inverted, clock) in enumerate(chains):
        length = len(members)
        lines += [
            "    begin",
            "      bit found;",
            "      bit found_inverse;",
            "      int delay;",
            "      int delay_inverse;",
            f"      delay = delay_of({slot}, 1'b{inverted}, found);",
            f"      delay_inverse = delay_of({slot}, 1'b{1 - inverted}, found_inverse);",
            f"      if (found && delay == {length})",
            f"        $display(\"SCAN SHIFT chain {chain}: {length} flops, pattern out after %0d cycles, PASS\", delay);",
            "      else if (found)",
            f"        $display(\"SCAN SHIFT chain {chain}: {length} flops, pattern out after %0d cycles, FAIL\", delay);",
            "      else if (found_inverse)",
            f"        $display(\"SCAN SHIFT chain {chain}: {length} flops, pattern out after %0d cycles with the wrong polarity, FAIL\", delay_inverse);",
            "      else",
            f"        $display(\"SCAN SHIFT chain {chain}: {length} flops, pattern not seen at scan_out[{chain}], FAIL\");",
            "    end",
        ]
    lines += [
        "    $display(\"SCAN SHIFT simulation done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_cell_models(path, design):
    """Clock gates are missing from the Liberty models, and physical cells have no function."""
    lines = []
    for name, cell in sorted(design.cells.items()):
        if cell.kind != "clock_gate":
            continue
        enable = [p for p in cell.inputs() if p not in (cell.gate_clock_pin, "SE")]
        output = cell.outputs()
        if cell.gate_clock_pin != "CLK" or enable != ["ENA"] or output != ["GCLK"]:
            raise NetlistError(f"{name}: unexpected clock gate pins {sorted(cell.pins)}")
        lines += [
            f"module {name} (input logic ENA, input logic SE, input logic CLK, output logic GCLK);",
            "  logic enable_latched;",
            "  always_latch begin",
            "    if (!CLK) enable_latched = ENA | SE;",
            "  end",
            "  assign GCLK = CLK & enable_latched;",
            "endmodule",
            "",
        ]
    for name in sorted(design.physical):
        lines += [f"module {name} ();", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        models = set()
        for path in args.model:
            with open(path) as handle:
                models.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
        modules = {}
        for path in args.netlist:
            for name, module in Parser(path).modules().items():
                if name in modules:
                    raise NetlistError(f"module {name} in {modules[name].path} and {path}")
                modules[name] = module
        if args.level not in modules:
            raise NetlistError(f"no module {args.level} in the netlists")
        design = Design(modules, args.level, cells, models)
    except (NetlistError, OSError) as error:
        fail(error)

    kinds = defaultdict(int)
    for cell_type, _, _ in design.leaves:
        cell = cells[cell_type]
        if cell.kind == "flop":
            kinds["scan flops" if cell.scan_inversion is not None else "other flops"] += 1
        else:
            kinds[cell.kind] += 1
    summary = ", ".join(f"{n} {k}" for k, n in sorted(kinds.items()))
    physical = sum(design.physical.values())
    opaque = ", ".join(f"{n} {t}" for t, n in sorted(design.opaque.items()))
    print(f"SCAN TRACE cells: {summary}; {physical} physical-only; macros {opaque or 'none'}")

    trace = Trace(design)
    chains = trace.run()
    for error in trace.errors[:20]:
        print(f"SCAN TRACE error: {error}")
    if len(trace.errors) > 20:
        print(f"SCAN TRACE error: {len(trace.errors) - 20} more")
    if trace.errors or not chains:
        sys.exit(1)

    os.makedirs(args.out, exist_ok=True)
    write_testbench(os.path.join(args.out, "scan_shift_tb.sv"), design.top, chains)
    write_cell_models(os.path.join(args.out, "extra_cells.sv"), design)
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for chain, members, inverted, clock in chains:
            handle.write(f"chain {chain} {clock} {len(members)} {inverted} {' '.join(members)}\n")


if __name__ == "__main__":
    main()
