# ----------------------------------------------------------------------------
# eco_netlist.py : netlist, Liberty and placement readers for the ECO
# ----------------------------------------------------------------------------
import gzip
import re


# ----------------------------------------------------------------------------
# Boolean expressions
# ----------------------------------------------------------------------------
# Expressions are tuples: ("var", name), ("const", 0|1), ("not", e),
# ("and", a, b), ("or", a, b), ("xor", a, b).
class ExpressionError(Exception):
    pass


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ExpressionError(f"cannot read function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = ("xor", left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = ("and", left, parse_unary())
        return left

    def parse_unary():
        token = peek()
        if token == "!":
            take()
            result = ("not", parse_unary())
        elif token == "(":
            take()
            result = parse_or()
            if take() != ")":
                raise ExpressionError(f"unbalanced '{text}'")
        elif token in ("0", "1"):
            take()
            result = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = ("var", take())
        else:
            raise ExpressionError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            result = ("not", result)
        return result

    expression = parse_or()
    if position != len(tokens):
        raise ExpressionError(f"trailing text in '{text}'")
    return expression


def expression_vars(expression, found=None):
    found = set() if found is None else found
    if expression[0] == "var":
        found.add(expression[1])
    elif expression[0] != "const":
        for operand in expression[1:]:
            expression_vars(operand, found)
    return found


def substitute(expression, values):
    """Replace variables by constants (0/1) or other expressions and fold constants."""
    kind = expression[0]
    if kind == "var":
        value = values.get(expression[1], expression)
        return ("const", value) if isinstance(value, int) else value
    if kind == "const":
        return expression
    operands = [substitute(operand, values) for operand in expression[1:]]
    if kind == "not":
        operand = operands[0]
        return ("const", 1 - operand[1]) if operand[0] == "const" else ("not", operand)
    left, right = operands
    constants = [operand[1] for operand in operands if operand[0] == "const"]
    if kind == "and":
        if 0 in constants:
            return ("const", 0)
        if left == ("const", 1):
            return right
        if right == ("const", 1):
            return left
    elif kind == "or":
        if 1 in constants:
            return ("const", 1)
        if left == ("const", 0):
            return right
        if right == ("const", 0):
            return left
    elif kind == "xor":
        if len(constants) == 2:
            return ("const", constants[0] ^ constants[1])
        if left[0] == "const":
            return right if left[1] == 0 else ("not", right)
        if right[0] == "const":
            return left if right[1] == 0 else ("not", left)
    return (kind, left, right)


def python_code(expression, name_of):
    """Source of a bit-parallel evaluation; M is the all-ones mask."""
    kind = expression[0]
    if kind == "var":
        return name_of(expression[1])
    if kind == "const":
        return "M" if expression[1] else "0"
    if kind == "not":
        return f"(M ^ {python_code(expression[1], name_of)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_code(expression[1], name_of)} {operator} {python_code(expression[2], name_of)})"


def smt_code(expression, name_of):
    kind = expression[0]
    if kind == "var":
        return name_of(expression[1])
    if kind == "const":
        return "true" if expression[1] else "false"
    if kind == "not":
        return f"(not {smt_code(expression[1], name_of)})"
    return f"({kind} {smt_code(expression[1], name_of)} {smt_code(expression[2], name_of)})"


def verilog_code(expression, name_of):
    kind = expression[0]
    if kind == "var":
        return name_of(expression[1])
    if kind == "const":
        return "1'b1" if expression[1] else "1'b0"
    if kind == "not":
        return f"~{verilog_code(expression[1], name_of)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_code(expression[1], name_of)} {operator} {verilog_code(expression[2], name_of)})"


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    """What the ECO needs of a library cell: pins, functions, state."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clear = None
        self.preset = None
        self.gate = False

    @property
    def combinational(self):
        return self.state is None and not self.gate and self.outputs and \
            all(pin in self.functions for pin in self.outputs)

    @property
    def flip_flop(self):
        return self.state is not None and self.next_state is not None


GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(direction|function|state_function|clock|next_state|clear|preset|'
                       r'clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths, cells=None):
    cells = {} if cells is None else cells
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        stack = []
        cell = None
        for line in text.split("\n"):
            group = GROUP.match(line)
            if group:
                kind, argument = group.group(1), group.group(2).strip('"')
                stack.append((kind, argument))
                if kind == "cell" and len([g for g in stack if g[0] == "cell"]) == 1:
                    cell = Cell(argument)
                    cells[argument] = cell
                elif kind == "ff" and cell is not None:
                    cell.state = [name.strip().strip('"') for name in argument.split(",")]
                elif kind == "latch" and cell is not None:
                    cell.gate = True
                elif kind == "statetable" and cell is not None:
                    cell.gate = True
                opened = line.count("{") - 1
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, argument = stack[-1]
                    if cell is not None and kind in ("pin", "bus"):
                        in_bus = any(g[0] == "bus" for g in stack[:-1])
                        if in_bus:
                            pass
                        elif key == "direction":
                            if value == "input":
                                cell.inputs.append(argument)
                            elif value == "output":
                                cell.outputs.append(argument)
                        elif key == "function":
                            cell.functions[argument] = parse_function(value)
                        elif key == "clock" and value == "true":
                            cell.clocks.add(argument)
                    elif cell is not None and kind == "ff":
                        if key == "next_state":
                            cell.next_state = parse_function(value)
                        elif key == "clear":
                            cell.clear = parse_function(value)
                        elif key == "preset":
                            cell.preset = parse_function(value)
                    elif cell is not None and kind == "cell" and key == "clock_gating_integrated_cell":
                        cell.gate = True
                opened = line.count("{")
            stack.extend([("", "")] * opened)
            for _ in range(line.count("}")):
                if stack:
                    finished = stack.pop()
                    if finished[0] == "cell" and not any(g[0] == "cell" for g in stack):
                        cell = None
    return cells


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S")


class Instance:
    def __init__(self, name, master, start, end):
        self.name = name
        self.master = master
        self.pins = {}
        self.span = (start, end)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.wires = []
        self.instances = {}
        self.order = []
        self.assigns = []
        self.spelling = {}
        self.module = None
        self.wire_end = 0
        self._parse()

    # A name keeps the database's spelling: escapes and the trailing space go.
    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def _parse(self):
        text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), self.text, flags=re.S)
        text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)
        tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)]
        index = 0

        def expect(value):
            nonlocal index
            if tokens[index][0] != value:
                raise SyntaxError(f"{self.path}: expected '{value}' near offset {tokens[index][1]}, "
                                  f"found '{tokens[index][0]}'")
            index += 1

        def statement_end():
            nonlocal index
            while tokens[index][0] != ";":
                index += 1
            index += 1

        def read_range():
            nonlocal index
            if tokens[index][0] != "[":
                return None
            msb, lsb = int(tokens[index + 1][0]), int(tokens[index + 3][0])
            index += 5
            return msb, lsb

        def read_reference():
            """One term of a connection: a list of bit names, msb first."""
            nonlocal index
            token = tokens[index][0]
            if token == "{":
                index += 1
                bits = []
                while tokens[index][0] != "}":
                    bits.extend(read_reference())
                    if tokens[index][0] == ",":
                        index += 1
                index += 1
                return bits
            if re.match(r"\d+'", token):
                index += 1
                base = token.split("'")[1][0].lower()
                width = int(token.split("'")[0])
                digits = token.split("'")[1][1:].replace("_", "")
                value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
            name = self.plain(token)
            index += 1
            if tokens[index][0] == "[":
                bit = int(tokens[index + 1][0])
                if tokens[index + 2][0] == ":":
                    msb, lsb = bit, int(tokens[index + 3][0])
                    index += 5
                    step = -1 if msb >= lsb else 1
                    return [f"{name}[{b}]" for b in range(msb, lsb + step, step)]
                index += 3
                bit_name = f"{name}[{bit}]"
                self.spelling.setdefault(bit_name, f"{token}[{bit}]")
                return [bit_name]
            if name in self.widths and self.widths[name] is not None:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{b}]" for b in range(msb, lsb + step, step)]
            self.spelling.setdefault(name, token + (" " if token.startswith("\\") else ""))
            return [name]

        while index < len(tokens):
            token = tokens[index][0]
            if token == "module":
                if self.module is not None:
                    raise SyntaxError(f"{self.path}: more than one module")
                self.module = tokens[index + 1][0]
                index += 2
                statement_end()
            elif token in ("input", "output", "inout", "wire"):
                index += 1
                width = read_range()
                while True:
                    name = self.plain(tokens[index][0])
                    index += 1
                    self.widths[name] = width
                    bits = [name] if width is None else \
                        [f"{name}[{b}]" for b in range(width[0], width[1] + (-1 if width[0] >= width[1] else 1),
                                                      -1 if width[0] >= width[1] else 1)]
                    if token == "input":
                        self.inputs.extend(bits)
                    elif token == "output":
                        self.outputs.extend(bits)
                    elif token == "inout":
                        raise SyntaxError(f"{self.path}: inout {name} is not handled")
                    else:
                        self.wires.append(name)
                    if tokens[index][0] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
                if token == "wire":
                    self.wire_end = tokens[index - 1][1] + 1
            elif token == "assign":
                index += 1
                left = read_reference()
                expect("=")
                right = read_reference()
                expect(";")
                if len(left) != len(right):
                    raise SyntaxError(f"{self.path}: assign of unequal widths")
                self.assigns.extend(zip(left, right))
            elif token == "endmodule":
                index += 1
            else:
                start = tokens[index][1]
                master = token
                name = self.plain(tokens[index + 1][0])
                index += 2
                instance = Instance(name, master, start, 0)
                expect("(")
                while tokens[index][0] != ")":
                    expect(".")
                    pin = tokens[index][0]
                    index += 1
                    expect("(")
                    bits = [] if tokens[index][0] == ")" else read_reference()
                    expect(")")
                    if len(bits) == 1:
                        instance.pins[pin] = bits[0]
                    elif bits:
                        for offset, bit in enumerate(reversed(bits)):
                            instance.pins[f"{pin}[{offset}]"] = bit
                    if tokens[index][0] == ",":
                        index += 1
                expect(")")
                expect(";")
                instance.span = (start, tokens[index - 1][1] + 1)
                if name in self.instances:
                    raise SyntaxError(f"{self.path}: instance {name} twice")
                self.instances[name] = instance
                self.order.append(name)

    def spell(self, net):
        """The net as Verilog writes it."""
        if net in self.spelling:
            return self.spelling[net]
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
            return net
        match = re.fullmatch(r"(.*)\[(\d+)\]", net)
        if match and match.group(1) in self.widths and self.widths[match.group(1)] is not None:
            return net
        return "\\" + net + " "


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
def read_def_places(path):
    """Component and pin locations (um) from a DEF, read up to the pins' end."""
    places = {}
    units = 1000.0
    section = None
    component = re.compile(r"^\s*-\s+(\S+)")
    location = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    pending = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                    if places:
                        break
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                done = section == "pins"
                section = None
                if done:
                    break
                continue
            match = component.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                pending = name
            found = location.search(line)
            if found and pending is not None:
                key = pending if section == "components" else "port:" + pending
                places[key] = (int(found.group(1)) / units, int(found.group(2)) / units)
    return places
