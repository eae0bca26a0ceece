#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_description.py : scan chains traced from a final netlist
# ----------------------------------------------------------------------------
import argparse
import hashlib
import os
import re
import sys
import time

FLAVOUR = r"_ASAP7_75t_(?:R|L|SL)$"

# Cells that a chain or a clock may pass, and the pins read of each
ROLE_CELLS = {
    "flop":       r"SDFHx\d+",
    "buffer":     r"BUFx\w+|HB\dxp67",
    "inverter":   r"INVx\w+|CKINVDCx\w+",
    "clock gate": r"ICGx\w+",
}
ROLE_PINS = {
    "flop":       {"D": "input", "SE": "input", "SI": "input", "CLK": "input", "QN": "output"},
    "buffer":     {"A": "input", "Y": "output"},
    "inverter":   {"A": "input", "Y": "output"},
    "clock gate": {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"},
}
ROLES = [(role, re.compile(rf"^(?:{cells}){FLAVOUR}"), ROLE_PINS[role]) for role, cells in ROLE_CELLS.items()]
OTHER_SCAN = re.compile(r"^SDF\w*" + FLAVOUR)

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S)",
                   re.S)


class TraceError(Exception):
    pass


def fail(message):
    raise TraceError(message)


def display(name):
    return name[1:] if name.startswith("\\") else name


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# ----------------------------------------------------------------------------
# Cell and macro pins
# ----------------------------------------------------------------------------
def read_library(paths):
    """Pin directions and ranges of every module in the model files."""
    pins = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for path in paths:
        text = open(path).read()
        for found in re.finditer(r"^\s*module\s+([A-Za-z_]\w*)(.*?)^\s*endmodule", text, re.M | re.S):
            module = {}
            for direction, msb, lsb, names in declaration.findall(found.group(2)):
                for name in names.split(","):
                    name = name.strip()
                    if not re.fullmatch(r"[A-Za-z_]\w*", name):
                        fail(f"{path}: unparsed declaration in module {found.group(1)}: {names.strip()}")
                    module[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            pins.setdefault(found.group(1), module)
    return pins


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Reader:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.tokens = []
        self.places = []
        for found in TOKEN.finditer(self.text):
            if found.group(1) is not None:
                self.tokens.append(found.group(1))
                self.places.append(found.start(1))
        self.index = 0

    def where(self, index=None):
        index = self.index if index is None else index
        place = self.places[min(index, len(self.places) - 1)] if self.places else 0
        return f"{self.path}:{self.text.count(chr(10), 0, place) + 1}"

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            fail(f"{self.where()}: unparsed netlist text, expected {expected or 'more'}, "
                 f"found {'the end of the file' if token is None else token}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            fail(f"{self.where(self.index - 1)}: unparsed netlist text, expected a name, found {token}")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            fail(f"{self.where(self.index - 1)}: unparsed netlist text, expected a number, found {token}")
        return int(token)

    def modules(self):
        result = {}
        while self.peek() is not None:
            start = self.index
            token = self.take()
            if token != "module":
                fail(f"{self.where(start)}: unparsed netlist text outside a module: {token}")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.name(), self.path)
        header = []
        self.take("(")
        if self.peek() != ")":
            while True:
                if self.peek() in ("input", "output", "inout"):
                    fail(f"{self.where()}: unparsed netlist text, ANSI header of module {module.name}")
                header.append(self.name())
                if self.take() == ")":
                    break
                if self.tokens[self.index - 1] != ",":
                    fail(f"{self.where(self.index - 1)}: unparsed header of module {module.name}")
        else:
            self.take(")")
        self.take(";")

        while True:
            start = self.index
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                span = self.span()
                for name in self.names():
                    module.ranges[name] = span
                    if token != "wire":
                        module.ports[name] = (token, span)
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source) or None in target:
                    fail(f"{self.where(start)}: unparsed assign of unequal or constant width")
                module.assigns.extend(zip(source, target))
            elif token.startswith("\\") or re.match(r"[A-Za-z_]", token):
                if self.peek() == "#":
                    fail(f"{self.where(start)}: unparsed netlist text, parameters on an instance of {token}")
                name = self.name()
                self.take("(")
                connections = {}
                while self.peek() != ")":
                    if self.peek() != ".":
                        fail(f"{self.where()}: unparsed netlist text, connection by position on {display(name)}")
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    connections[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((token, name, connections))
            else:
                fail(f"{self.where(start)}: unparsed netlist text in module {module.name}: {token}")

        missing = [name for name in header if name not in module.ports]
        if missing:
            fail(f"{module.path}: module {module.name} declares no direction for {', '.join(missing[:5])}")
        return module

    def span(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def names(self):
        names = [self.name()]
        while self.take() == ",":
            names.append(self.name())
        if self.tokens[self.index - 1] != ";":
            fail(f"{self.where(self.index - 1)}: unparsed declaration")
        return names

    def expression(self, module):
        """Net bits of an expression, most significant first; None for a constant bit."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if token is not None and token[0].isdigit():
            self.take()
            found = re.fullmatch(r"(\d+)'[sS]?[bBoOdDhH].*", token)
            if not found:
                fail(f"{self.where(self.index - 1)}: unparsed constant {token}")
            return [None] * int(found.group(1))
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            return span_bits(name, (high, low))
        return span_bits(name, module.ranges.get(name))


def span_bits(name, span):
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
class Level:
    """One module with its connectivity and its traced chains."""

    def __init__(self, module, library, blocks, scan_in, scan_out):
        self.module = module
        self.blocks = blocks
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.loads = {}
        self.drivers = {}
        self.cells = []
        self.pins = []
        self.role = []
        self.flops = []
        self.clock_memo = {}

        for name, (direction, span) in module.ports.items():
            for bit in span_bits(name, span):
                if direction == "input":
                    self.drivers.setdefault(bit, []).append(("port", bit))
                elif direction == "output":
                    self.loads.setdefault(bit, []).append(("port", bit))
                else:
                    fail(f"{module.path}: inout port {bit} of {module.name} is not traced")

        for source, target in module.assigns:
            index = len(self.cells)
            self.cells.append(("assign", f"assign {display(target)}"))
            self.role.append("buffer")
            self.pins.append({"A": source, "Y": target})
            if source is not None:
                self.loads.setdefault(source, []).append((index, "A"))
            self.drivers.setdefault(target, []).append((index, "Y"))

        for cell, name, connections in module.instances:
            index = len(self.cells)
            self.cells.append((cell, display(name)))
            role = None
            expected = None
            for kind, pattern, kind_pins in ROLES:
                if pattern.match(cell):
                    role, expected = kind, kind_pins
                    break
            if role is None and OTHER_SCAN.match(cell):
                fail(f"{module.path}: scan cell {cell} ({display(name)}) is of no kind the checks shift")
            if role == "flop" and is_spare(display(name)):
                role = "spare"
            if cell in blocks:
                role = "block"
                model = {pin: (direction, *(span or (None, None)))
                         for pin, (direction, span) in blocks[cell].module.ports.items()}
            elif cell in library:
                model = library[cell]
            else:
                fail(f"{module.path}: no model for cell {cell} of instance {display(name)}")
            if expected:
                for pin, direction in expected.items():
                    if model.get(pin, (None,))[0] != direction:
                        fail(f"{cell}: the model has no {direction} pin {pin}")
            self.role.append(role or "other")
            bits = {}
            for pin, nets in connections.items():
                if pin not in model:
                    fail(f"{module.path}: {display(name)} connects pin {pin}, which {cell} lacks")
                direction, msb, lsb = model[pin]
                names = span_bits(pin, (msb, lsb) if msb is not None else None) if nets else []
                if len(names) != len(nets):
                    fail(f"{module.path}: {display(name)} connects {len(nets)} bits to pin {pin} of {cell}")
                for bit, net in zip(names, nets):
                    bits[bit] = net
                    if net is None:
                        continue
                    if direction == "input":
                        self.loads.setdefault(net, []).append((index, bit))
                    elif direction == "output":
                        self.drivers.setdefault(net, []).append((index, bit))
                    else:
                        self.loads.setdefault(net, []).append((index, bit))
                        self.drivers.setdefault(net, []).append((index, bit))
            self.pins.append(bits)
            if role == "flop":
                self.flops.append(index)

        self.trace()

    def cell_name(self, index):
        return self.cells[index][1]

    def describe(self, load):
        index, pin = load
        if index == "port":
            return f"port {display(pin)}"
        return f"{self.cells[index][0]} {self.cells[index][1]} pin {pin}"

    def sinks(self, net, polarity):
        """Chain elements reached from net through buffers and inverters."""
        found = []
        ignored = []
        stack = [(net, polarity)]
        seen = set()
        while stack:
            net, polarity = stack.pop()
            if net in seen:
                fail(f"{self.module.name}: the buffers at net {display(net)} form a loop")
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) > 1:
                fail(f"{self.module.name}: net {display(net)} on a chain has {len(drivers)} drivers")
            for load in self.loads.get(net, []):
                index, pin = load
                if index == "port":
                    if re.fullmatch(rf"{re.escape(self.scan_out)}(\[\d+\])?", pin):
                        found.append((load, polarity))
                    else:
                        ignored.append(load)
                    continue
                role = self.role[index]
                if role == "flop" and pin == "SI":
                    found.append((load, polarity))
                elif role == "block" and pin in self.blocks[self.cells[index][0]].segments:
                    found.append((load, polarity))
                elif role in ("buffer", "inverter") and pin == "A":
                    output = self.pins[index].get("Y")
                    if output is not None:
                        stack.append((output, polarity ^ (role == "inverter")))
                else:
                    ignored.append(load)
        return found, ignored

    def clock(self, net, flop):
        """The input port that clocks net, through the clock tree."""
        path = []
        inverted = 0
        while True:
            if net in self.clock_memo:
                port, tail = self.clock_memo[net]
                break
            if any(net == step for step, _ in path):
                fail(f"{self.module.name}: the clock of {flop} runs in a loop through net {display(net)}")
            path.append((net, inverted))
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                fail(f"{self.module.name}: clock net {display(net)} of {flop} has {len(drivers)} drivers")
            index, pin = drivers[0]
            if index == "port":
                port, tail = pin, 0
                break
            role = self.role[index]
            if role in ("buffer", "inverter") and pin == "Y":
                net = self.pins[index].get("A")
                inverted ^= role == "inverter"
            elif role == "clock gate" and pin == "GCLK":
                net = self.pins[index].get("CLK")
            else:
                fail(f"{self.module.name}: the clock of {flop} passes {self.describe(drivers[0])}, "
                     f"which is no buffer, inverter or clock gate")
            if net is None:
                fail(f"{self.module.name}: the clock of {flop} ends at an open pin of {self.cell_name(index)}")
        for step, step_inverted in path:
            self.clock_memo[step] = (port, tail ^ inverted ^ step_inverted)
        return port, tail ^ inverted

    def trace(self):
        """Segments from every scan input bit, as self.segments[bit]."""
        self.segments = {}
        owner = {}
        direction, span = self.module.ports.get(self.scan_in, (None, None))
        if direction != "input":
            fail(f"{self.module.name}: no scan input port {self.scan_in}")
        entries = sorted(span_bits(self.scan_in, span), key=bit_order)
        for entry in entries:
            members = []
            clocks = set()
            net, polarity = entry, 0
            while True:
                found, ignored = self.sinks(net, polarity)
                if len(found) > 1:
                    fail(f"{self.module.name}: chain from {entry} forks after {len(members)} flip-flops to "
                         + ", ".join(self.describe(load) for load, _ in found[:4]))
                if not found:
                    ignored.sort(key=lambda load: load[0] != "port" and self.role[load[0]] == "flop")
                    where = ", ".join(self.describe(load) for load in ignored[:4]) or "nothing"
                    fail(f"{self.module.name}: chain from {entry} ends after {len(members)} flip-flops at net "
                         f"{display(net)}, which reaches no scan input or scan output ({where})")
                (index, pin), polarity = found[0]
                if index == "port":
                    if pin != entry.replace(self.scan_in, self.scan_out, 1):
                        fail(f"{self.module.name}: chain from {entry} ends at {pin}, not at its own scan output")
                    exit_bit = pin
                    break
                if (index, pin) in owner:
                    fail(f"{self.module.name}: {self.describe((index, pin))} is reached from {owner[(index, pin)]} "
                         f"and again from {entry}")
                owner[(index, pin)] = entry
                if self.role[index] == "flop":
                    flop = self.cell_name(index)
                    if "/" in flop:
                        fail(f"{self.module.name}: {flop} holds a '/', which the description puts between levels")
                    clock_net = self.pins[index].get("CLK")
                    if clock_net is None:
                        fail(f"{self.module.name}: {flop} has no clock")
                    port, inverted = self.clock(clock_net, flop)
                    if inverted:
                        fail(f"{self.module.name}: {flop} is clocked by the inverse of {port}, "
                             f"which the checks do not shift")
                    clocks.add(port)
                    members.append((flop, polarity))
                    net = self.pins[index].get("QN")
                    polarity ^= 1
                    if net is None:
                        fail(f"{self.module.name}: chain from {entry} stops at {flop}, whose QN is open")
                else:
                    block = self.blocks[self.cells[index][0]]
                    instance = self.cell_name(index)
                    inner = block.segments[pin]
                    members += [(f"{instance}/{name}", polarity ^ inner_polarity)
                                for name, inner_polarity in inner["members"]]
                    for port in inner["clocks"]:
                        outer = self.pins[index].get(port)
                        if outer is None:
                            fail(f"{self.module.name}: clock pin {port} of {instance} is open")
                        outer_port, inverted = self.clock(outer, f"{instance}/{port}")
                        if inverted:
                            fail(f"{self.module.name}: {instance}/{port} is clocked by the inverse of "
                                 f"{outer_port}, which the checks do not shift")
                        clocks.add(outer_port)
                    net = self.pins[index].get(inner["exit"])
                    polarity ^= inner["inverted"]
                    if net is None:
                        fail(f"{self.module.name}: chain from {entry} stops at open pin {instance}/{inner['exit']}")
            self.segments[entry] = {"members": members, "clocks": clocks, "exit": exit_bit, "inverted": polarity}

        # Coverage
        unreached = [self.cell_name(index) for index in self.flops if (index, "SI") not in owner]
        for index, role in enumerate(self.role):
            if role == "block":
                block = self.blocks[self.cells[index][0]]
                unreached += [f"{self.cell_name(index)}/{pin}" for pin in block.segments if (index, pin) not in owner]
        if unreached:
            fail(f"{self.module.name}: {len(unreached)} of its scan flip-flops and block scan inputs lie on no "
                 f"chain, first {', '.join(sorted(unreached)[:5])}")



def bit_order(bit):
    found = re.search(r"\[(\d+)\]$", bit)
    return int(found.group(1)) if found else 0


def build(netlists, top, library_paths, scan_in, scan_out):
    library = read_library(library_paths)
    modules = {}
    for path in netlists:
        for name, module in Reader(path).modules().items():
            if name in modules:
                fail(f"module {name} is in both {modules[name].path} and {path}")
            modules[name] = module
    if top not in modules:
        fail(f"no module {top} in {', '.join(netlists)}")

    levels = {}

    def level(name, stack):
        if name in levels:
            return levels[name]
        if name in stack:
            fail(f"module {name} instantiates itself")
        module = modules[name]
        children = {cell for cell, _, _ in module.instances if cell in modules}
        blocks = {child: level(child, stack + [name]) for child in children}
        levels[name] = Level(module, library, blocks, scan_in, scan_out)
        return levels[name]

    return level(top, [])


# ----------------------------------------------------------------------------
# Description file
# ----------------------------------------------------------------------------
def write_description(path, top_level, netlists):
    lines = ["# scan chain description written by flow/checks/scan_description.py", f"# top {top_level.module.name}"]
    lines += [f"# netlist {digest(netlist)} {netlist}" for netlist in netlists]
    for entry in sorted(top_level.segments, key=bit_order):
        segment = top_level.segments[entry]
        number = bit_order(entry)
        if len(segment["clocks"]) != 1:
            fail(f"{top_level.module.name}: chain from {entry} holds flip-flops of "
                 f"{len(segment['clocks'])} clocks ({', '.join(sorted(segment['clocks'])) or 'none'})")
        lines.append(f"chain {number} in {entry} out {segment['exit']} clock {next(iter(segment['clocks']))} "
                     f"length {len(segment['members'])} inverted {segment['inverted']}")
        lines += [f"{position} {polarity} {name}" for position, (name, polarity) in enumerate(segment["members"])]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def read_description(path):
    """Chains of a description as {number: chain}, and the netlist digests of its header."""
    chains = {}
    digests = []
    top = None
    current = None
    header = re.compile(r"chain (\d+) in (\S+) out (\S+) clock (\S+) length (\d+) inverted ([01])$")
    if not os.path.isfile(path):
        sys.exit(f"FAIL, the description {path} is missing")
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        found = header.match(line)
        if line.startswith("# netlist "):
            words = line.split()
            if len(words) != 4 or not re.fullmatch(r"[0-9a-f]{64}", words[2]):
                sys.exit(f"FAIL, {path}:{number}: unparsed netlist line: {line}")
            digests.append((words[2], words[3]))
        elif line.startswith("# top "):
            top = line.split()[2]
        elif line.startswith("#"):
            continue
        elif found:
            chain, port_in, port_out, clock, length, inverted = found.groups()
            current = {"number": int(chain), "in": port_in, "out": port_out, "clock": clock,
                       "length": int(length), "inverted": int(inverted), "members": [], "complement": []}
            if current["number"] in chains:
                sys.exit(f"FAIL, {path}:{number}: chain {chain} listed twice")
            chains[current["number"]] = current
        elif current is not None and re.fullmatch(r"\d+ [01] \S+", line):
            position, polarity, name = line.split()
            if int(position) != len(current["members"]):
                sys.exit(f"FAIL, {path}:{number}: position {position} of chain {current['number']} out of order")
            current["members"].append(name)
            current["complement"].append(int(polarity))
        else:
            sys.exit(f"FAIL, {path}:{number}: unparsed line: {line}")
    if not chains or not digests or top is None:
        sys.exit(f"FAIL, {path} names no chain, netlist digest or top module")
    for chain in chains.values():
        if len(chain["members"]) != chain["length"]:
            sys.exit(f"FAIL, {path}: chain {chain['number']} lists {len(chain['members'])} flip-flops "
                     f"for length {chain['length']}")
    names = [name for chain in chains.values() for name in chain["members"]]
    if len(names) != len(set(names)):
        sys.exit(f"FAIL, {path}: {len(names) - len(set(names))} flip-flops listed twice")
    return {"top": top, "digests": digests, "chains": chains}


def instances_under(netlist, top, blocks, wanted):
    """Cell and path, in description naming, of every instance under top whose cell is wanted."""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    modules = {}
    for path in [netlist] + list(blocks):
        text = open(path).read()
        for found in re.finditer(r"^\s*module\s+([A-Za-z_]\w*)(.*?)^\s*endmodule", text, re.M | re.S):
            modules[found.group(1)] = [(cell, display(name)) for cell, name in instance.findall(found.group(2))
                                       if cell != "module"]
    if top not in modules:
        sys.exit(f"FAIL, no module {top} in {netlist}")

    def collect(module, prefix):
        found = []
        for cell, name in modules[module]:
            if wanted(cell):
                found.append((cell, prefix + name))
            elif cell in modules:
                found += collect(cell, f"{prefix}{name}/")
        return found

    return collect(top, "")


def is_spare(name):
    """Spare cells (spare_GROUP_KIND_N) stay off the chains, used by an ECO or not."""
    return name.split("/")[-1].startswith("spare_")


def netlist_flops(netlist, top, blocks):
    """Every scan flip-flop under top but the spares, from the instance lines alone."""
    return [name for _, name in instances_under(netlist, top, blocks, OTHER_SCAN.match) if not is_spare(name)]


def match_netlists(description, netlists, tool):
    """Stop unless the description was written from exactly these netlists."""
    listed = sorted(value for value, _ in description["digests"])
    given = sorted(digest(path) for path in netlists)
    if listed != given:
        sys.exit(f"{tool}: FAIL, the description was written from other netlists "
                 f"({', '.join(path for _, path in description['digests'])})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True, help="the top's netlist and those of its blocks")
    parser.add_argument("--library", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start = time.time()
    if os.path.exists(args.output):
        os.remove(args.output)
    for path in args.netlists + args.library:
        if not os.path.isfile(path):
            sys.exit(f"scan_description.py: FAIL, {path} is missing")
    try:
        top = build(args.netlists, args.top, args.library, args.scan_in, args.scan_out)
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        write_description(args.output + ".part", top, args.netlists)
    except TraceError as error:
        sys.exit(f"scan_description.py: FAIL, {error}")
    os.replace(args.output + ".part", args.output)

    lengths = [len(segment["members"]) for segment in top.segments.values()]
    print(f"scan_description.py: {len(lengths)} chains of {args.top}, {sum(lengths)} flip-flops, "
          f"lengths {min(lengths)} to {max(lengths)}, in {time.time() - start:.1f} s, {args.output}")


if __name__ == "__main__":
    main()
