# ----------------------------------------------------------------------------
# eco_design.py : cut points, simulation and proofs of one netlist
# ----------------------------------------------------------------------------
import collections
import random
import re

import eco_netlist as nl


class DesignError(Exception):
    pass


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
class Stimulus:
    """Random values for the cut variables, the same for every design.

    A bias draws a bus of inputs mostly from a range of values, so that
    decodes of a few addresses see every word they compare against.
    """

    def __init__(self, width, seed, biases):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.biases = []
        self.cache = {}
        for text in biases:
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]=(\d+):(\d+)@([0-9.]+)", text)
            if not match:
                raise DesignError(f"bias '{text}' is not NAME[MSB:LSB]=LOW:HIGH@SHARE")
            name, msb, lsb, low, high, share = match.groups()
            self.biases.append((name, int(msb), int(lsb), int(low), int(high), float(share)))
        self._draw_biases()

    def _draw_biases(self):
        generator = random.Random(f"{self.seed}:biases")
        for name, msb, lsb, low, high, share in self.biases:
            bits = [0] * (msb - lsb + 1)
            for pattern in range(self.width):
                if generator.random() < share:
                    value = generator.randint(low, high)
                else:
                    value = generator.getrandbits(len(bits))
                for offset in range(len(bits)):
                    if (value >> offset) & 1:
                        bits[offset] |= 1 << pattern
            for offset, value in enumerate(bits):
                self.cache[f"in:{name}[{lsb + offset}]"] = value

    def value(self, variable):
        if variable not in self.cache:
            self.cache[variable] = random.Random(f"{self.seed}:{variable}").getrandbits(self.width)
        return self.cache[variable]


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
class Design:
    """A flat netlist cut at flip-flops, clock gates, latches and blocks.

    Each cut output is a variable: in:PORT for an input, reg:NAME for the
    state of a flip-flop (in the polarity of its D input), out:INST/PIN for a
    block or clock gate output. Names pair the variables of two designs.
    """

    def __init__(self, netlist, cells, held, rename=None):
        self.netlist = netlist
        self.cells = cells
        self.held = held
        self.rename = rename or {}
        self.definition = {}
        self.loads = collections.defaultdict(list)
        self.flops = {}
        self.boxes = {}
        self.combinational = {}
        self.undriven = []
        self.unknown_masters = set()
        self._classify()

    def register_name(self, instance_name):
        return self.rename.get(instance_name, instance_name)

    def _classify(self):
        for port in self.netlist.inputs:
            base = re.sub(r"\[\d+\]$", "", port)
            if port in self.held or base in self.held:
                value = self.held.get(port, self.held.get(base))
                self.definition[port] = ("const", value)
            else:
                self.definition[port] = ("var", f"in:{port}")
        self.definition["1'b0"] = ("const", 0)
        self.definition["1'b1"] = ("const", 1)

        for left, right in self.netlist.assigns:
            self.definition[left] = ("alias", right)

        for name in self.netlist.order:
            instance = self.netlist.instances[name]
            cell = self.cells.get(instance.master)
            if cell is None:
                self.unknown_masters.add(instance.master)
                continue
            for pin, net in instance.pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if base in cell.outputs:
                    if net in self.definition:
                        raise DesignError(f"net {net} has several drivers ({name}/{pin})")
                    if cell.combinational:
                        self.definition[net] = ("cell", name, pin)
                    elif cell.flip_flop:
                        self.definition[net] = ("state", name, pin)
                    else:
                        self.definition[net] = ("var", f"out:{name}/{pin}")
                else:
                    self.loads[net].append((name, pin))
            if cell.combinational:
                self.combinational[name] = cell
            elif cell.flip_flop:
                self.flops[name] = cell
            else:
                self.boxes[name] = cell
        if self.unknown_masters:
            raise DesignError(f"{self.netlist.path}: no library cell for {sorted(self.unknown_masters)}")

        for net in list(self.loads):
            if net not in self.definition:
                self.undriven.append(net)
                self.definition[net] = ("const", 0)

    # ------------------------------------------------------------------------
    # Flip-flops
    # ------------------------------------------------------------------------
    @staticmethod
    def stores_inverted(cell):
        """Whether the first state variable holds the complement of D."""
        values = {pin: 0 for pin in cell.inputs}
        values["D"] = 1
        high = nl.substitute(cell.next_state, values)
        values["D"] = 0
        low = nl.substitute(cell.next_state, values)
        if high == ("const", 1) and low == ("const", 0):
            return False
        if high == ("const", 0) and low == ("const", 1):
            return True
        raise DesignError(f"{cell.name}: next state {cell.next_state} is not a D flip-flop")

    def state_expression(self, instance_name, pin):
        cell = self.flops[instance_name]
        variable = ("var", f"reg:{self.register_name(instance_name)}")
        stored = ("not", variable) if self.stores_inverted(cell) else variable
        values = {cell.state[0]: stored, cell.state[1]: ("not", stored)}
        return nl.substitute(cell.functions[pin], values)

    def pin_expression(self, instance_name, expression):
        """An expression over a cell's pins, rewritten over net names."""
        instance = self.netlist.instances[instance_name]
        values = {}
        for name in nl.expression_vars(expression):
            net = instance.pins.get(name)
            values[name] = ("const", 0) if net is None else ("var", net)
        return nl.substitute(expression, values)

    # ------------------------------------------------------------------------
    # Compared points
    # ------------------------------------------------------------------------
    def points(self):
        """Compared points: key -> expression over nets."""
        found = {}
        for name, cell in self.flops.items():
            register = self.register_name(name)
            next_state = self.pin_expression(name, cell.next_state)
            if self.stores_inverted(cell):
                next_state = ("not", next_state)
            found[("register_d", register)] = next_state
            if cell.clear is not None:
                found[("clear", register)] = self.pin_expression(name, cell.clear)
            if cell.preset is not None:
                found[("preset", register)] = self.pin_expression(name, cell.preset)
        for name, cell in self.boxes.items():
            instance = self.netlist.instances[name]
            for pin, net in instance.pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if base in cell.inputs and base not in cell.clocks:
                    found[("block_input", f"{name}/{pin}")] = ("var", net)
        for port in self.netlist.outputs:
            found[("output", port)] = ("var", port)
        return found

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------
    def simulate(self, stimulus):
        mask = stimulus.mask
        values = {}
        compiled = {}

        def source_value(net):
            definition = self.definition.get(net)
            if definition is None:
                return None
            kind = definition[0]
            if kind == "var":
                return stimulus.value(definition[1])
            if kind == "const":
                return mask if definition[1] else 0
            if kind == "state":
                expression = self.state_expression(definition[1], definition[2])
                return evaluate(expression, lambda name: stimulus.value(name), mask)
            return None

        pending = {}
        waiting = collections.defaultdict(list)
        queue = collections.deque()
        nodes = dict(self.combinational)
        aliases = {left: right for left, right in self.netlist.assigns}

        for net, definition in self.definition.items():
            value = source_value(net)
            if value is not None:
                values[net] = value

        def inputs_of(node):
            if node in aliases:
                return [aliases[node]]
            instance = self.netlist.instances[node]
            return [instance.pins.get(pin) for pin in nodes[node].inputs]

        for node in list(nodes) + list(aliases):
            missing = [net for net in inputs_of(node) if net is not None and net not in values]
            pending[node] = len(missing)
            for net in missing:
                waiting[net].append(node)
            if not missing:
                queue.append(node)

        done = 0
        while queue:
            node = queue.popleft()
            done += 1
            if node in aliases:
                outputs = [(node, values[aliases[node]])]
            else:
                instance = self.netlist.instances[node]
                cell = nodes[node]
                arguments = [values.get(instance.pins.get(pin), 0) if instance.pins.get(pin) else 0
                             for pin in cell.inputs]
                outputs = []
                for pin in cell.outputs:
                    net = instance.pins.get(pin)
                    if net is None:
                        continue
                    key = (cell.name, pin)
                    if key not in compiled:
                        code = nl.python_code(cell.functions[pin], lambda name: f"a[{cell.inputs.index(name)}]")
                        compiled[key] = eval(f"lambda M, a: {code}")
                    outputs.append((net, compiled[key](mask, arguments)))
            for net, value in outputs:
                values[net] = value
                for waiter in waiting.pop(net, []):
                    pending[waiter] -= 1
                    if pending[waiter] == 0:
                        queue.append(waiter)
        if done != len(pending):
            stuck = [node for node, count in pending.items() if count > 0][:10]
            raise DesignError(f"{self.netlist.path}: combinational loop or undriven input near {stuck}")
        return values

    # ------------------------------------------------------------------------
    # Cones
    # ------------------------------------------------------------------------
    def fanin_nets(self, net):
        """Nets that the net's own driver reads, or none at a cut."""
        definition = self.definition.get(net)
        if definition is None:
            return []
        if definition[0] == "alias":
            return [definition[1]]
        if definition[0] == "cell":
            instance = self.netlist.instances[definition[1]]
            cell = self.combinational[definition[1]]
            return [instance.pins[pin] for pin in cell.inputs if instance.pins.get(pin)]
        return []

    def cone(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            stack.extend(self.fanin_nets(net))
        return seen

    def net_function(self, net):
        """The net's own function over the nets its driver reads."""
        definition = self.definition.get(net, ("const", 0))
        kind = definition[0]
        if kind == "var":
            return ("var", "@" + definition[1])
        if kind == "const":
            return definition
        if kind == "alias":
            return ("var", definition[1])
        if kind == "state":
            expression = self.state_expression(definition[1], definition[2])
            return nl.substitute(expression, {name: ("var", "@" + name) for name in nl.expression_vars(expression)})
        instance = self.netlist.instances[definition[1]]
        cell = self.combinational[definition[1]]
        return self.pin_expression(instance.name, cell.functions[definition[2]])


def evaluate_single(design, nets, assignment):
    """Values (0/1) of nets for one assignment of the cut variables (missing ones are 0)."""
    values = {}
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            function = design.net_function(net)
            needed = [name for name in nl.expression_vars(function) if not name.startswith("@") and name not in values]
            if needed:
                stack.extend(needed)
                continue
            stack.pop()
            values[net] = evaluate(function, lambda name: assignment.get(name[1:], 0) if name.startswith("@")
                                   else values[name], 1)
    return values


def evaluate(expression, value_of, mask):
    code = nl.python_code(expression, lambda name: f"value_of({name!r})")
    return eval(code, {"M": mask, "value_of": value_of})


# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
class SmtWriter:
    """SMT-LIB text for the nets of several designs over shared variables."""

    def __init__(self):
        self.lines = ["(set-logic QF_UF)"]
        self.symbols = {}
        self.variables = {}

    def variable(self, name):
        if name not in self.variables:
            symbol = f"v{len(self.variables)}"
            self.variables[name] = symbol
            self.lines.append(f"(declare-const {symbol} Bool)")
        return self.variables[name]

    def net(self, design, tag, net):
        key = (tag, net)
        if key in self.symbols:
            return self.symbols[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.symbols:
                stack.pop()
                continue
            function = design.net_function(current)
            needed = [name for name in nl.expression_vars(function)
                      if not name.startswith("@") and (tag, name) not in self.symbols]
            if needed:
                stack.extend(needed)
                continue
            stack.pop()

            def name_of(name):
                if name.startswith("@"):
                    return self.variable(name[1:])
                return self.symbols[(tag, name)]

            symbol = f"{tag}{len(self.symbols)}"
            self.lines.append(f"(define-fun {symbol} () Bool {nl.smt_code(function, name_of)})")
            self.symbols[(tag, current)] = symbol
        return self.symbols[key]

    def expression(self, design, tag, expression):
        return nl.smt_code(expression, lambda name: self.net(design, tag, name))
