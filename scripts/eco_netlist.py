# Gate netlist and cell functions for the metal-only change

import random
import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


def canonical(name):
    """A net or instance name as DEF and Verilog both give it, without escapes."""
    return name[1:] if name.startswith("\\") else name


class Cell:
    """What the netlist needs to know of one Liberty cell."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"
        self.next_state = None
        self.state_names = ()
        self.buses = {}


def read_liberty(paths):
    """Cells of the Liberty files, with the functions of their outputs and flops."""
    cells = {}
    for path in paths:
        cell = None
        stack = []
        pin_name = None
        pin_attrs = {}
        for line in Path(path).read_text(errors="replace").splitlines():
            text = line.strip()
            opened = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{', text)
            if opened:
                group, argument = opened.group(1), opened.group(2).strip()
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = Cell(argument.strip('"'))
                    cells[cell.name] = cell
                elif group in ("pin", "bus") and cell is not None and stack[-2] == "cell":
                    pin_name = argument.strip('"')
                    pin_attrs = {"group": group}
                elif group in ("ff", "latch") and cell is not None:
                    cell.kind = group
                    cell.state_names = tuple(part.strip().strip('"') for part in argument.split(","))
                elif group == "statetable" and cell is not None:
                    cell.kind = "latch"
                if text.endswith("}"):
                    stack.pop()
                continue
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if stack and stack[-1] in ("pin", "bus") and pin_name is not None:
                    pin_attrs[key] = value
                elif stack and stack[-1] == "ff" and key == "next_state":
                    cell.next_state = value
                elif stack and stack[-1] == "cell" and key == "clock_gating_integrated_cell":
                    cell.kind = "gate"
            if text.startswith("}") and stack:
                group = stack.pop()
                if group in ("pin", "bus") and cell is not None and pin_name is not None and stack and stack[-1] == "cell":
                    direction = pin_attrs.get("direction")
                    if pin_attrs.get("group") == "bus":
                        cell.buses[pin_name] = direction
                    if direction == "output":
                        cell.outputs[pin_name] = pin_attrs.get("function")
                    elif direction == "input":
                        cell.inputs.append(pin_name)
                    pin_name = None
                if group == "cell":
                    cell = None
    for cell in cells.values():
        if cell.kind == "logic" and (cell.buses or any(function is None for function in cell.outputs.values())):
            cell.kind = "block"
    return cells


def liberty_expression(text):
    """A Liberty boolean function as a Python expression over names, with ~ & | ^."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()&|*+^']|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("|", "+"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"(~{parse_unary()})"
        elif peek() == "(":
            take()
            value = parse_or()
            take()
        else:
            word = take()
            value = {"1": "ONE", "0": "0"}.get(word, f"v['{word}']")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    return parse_or()


class Netlist:
    """A flat gate netlist: ports, instances and the nets on their pins."""

    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.port_net = {}
        self.read(Path(path).read_text())
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                base = pin.split("[")[0]
                if cell is not None and (pin in cell.outputs or (base in cell.buses and cell.buses[base] == "output")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))

    def bits(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word in ("module", "endmodule"):
                if word == "module":
                    while tokens[position] != ";":
                        position += 1
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                position += 1
                vector = None
                if tokens[position] == "[":
                    vector = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = canonical(tokens[position])
                        if vector:
                            self.vectors[name] = vector
                        if word != "wire":
                            for bit in self.bits(name):
                                self.ports[bit] = word
                    position += 1
                position += 1
            elif word == "assign":
                raise ValueError("assign statements are not expected in a gate netlist")
            else:
                master = word
                instance = canonical(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    nets, position = self.expression(tokens, position)
                    position += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                position += 2
                self.instances[instance] = (master, pins)

    def expression(self, tokens, position):
        """The nets of one connection, most significant first, and the position after it."""
        word = tokens[position]
        if word == ")":
            return [None], position
        if word == "{":
            nets = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self.expression(tokens, position)
                nets.extend(part)
            return nets, position + 1
        if "'" in word:
            size, value = word.split("'")
            base = {"b": 2, "d": 10, "h": 16}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            width = int(size)
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)], position + 1
        name = canonical(word)
        position += 1
        if position < len(tokens) and tokens[position] == "[" and not word.startswith("\\"):
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
            return [f"{name}[{high}]"], position + 3
        return self.bits(name), position


def register_name(instance):
    """The RTL name of a register instance, without synthesis's type suffix."""
    return instance.split("$")[0]


class Simulator:
    """Bit-parallel values of a netlist's nets for values given to its sources."""

    def __init__(self, netlist, width, source_value, constants):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.source_value = source_value
        self.constants = constants
        self.values = {}
        self.compiled = {}

    def function(self, text):
        if text not in self.compiled:
            self.compiled[text] = eval(f"lambda v, ONE: {liberty_expression(text)}")
        return self.compiled[text]

    def source(self, net):
        """The source that drives a net, or None where a logic cell drives it."""
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        if net not in self.netlist.driver:
            return ("undriven", net)
        instance, pin = self.netlist.driver[net]
        if instance == "port":
            return ("port", net)
        master, pins = self.netlist.instances[instance]
        cell = self.netlist.cells[master]
        if cell.kind == "logic":
            return None
        if cell.kind == "ff":
            function = cell.outputs[pin]
            polarity = function.strip("()") == cell.state_names[1]
            return ("register", register_name(instance), polarity)
        return ("block", instance, pin)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            origin = self.source(current)
            if origin is not None:
                self.values[current] = self.source_value(origin) & self.mask
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[instance]
            cell = self.netlist.cells[master]
            missing = [pins[name] for name in cell.inputs if pins.get(name) is not None and pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {name: (self.values[pins[name]] if pins.get(name) is not None else 0) for name in cell.inputs}
            self.values[current] = self.function(cell.outputs[pin])(inputs, self.mask) & self.mask
            stack.pop()
        return self.values[net]

    def next_state(self, instance):
        """The value that a flop takes at the clock edge, with its scan enable held low."""
        master, pins = self.netlist.instances[instance]
        cell = self.netlist.cells[master]
        inputs = {name: (self.value(pins[name]) if pins.get(name) is not None else 0) for name in cell.inputs}
        state = self.source_value(("register", register_name(instance), False)) & self.mask
        inputs[cell.state_names[0]] = state
        inputs[cell.state_names[1]] = ~state & self.mask
        return self.function(cell.next_state)(inputs, self.mask) & self.mask


def random_sources(width, seed, constants):
    """Random values for every source, the same for a name in either netlist."""
    table = {}
    generator = random.Random(seed)

    def value(origin):
        kind = origin[0]
        if kind == "constant":
            return (1 << width) - 1 if origin[1] == "1'b1" else 0
        if kind == "undriven":
            return 0
        if kind == "port" and origin[1] in constants:
            return (1 << width) - 1 if constants[origin[1]] else 0
        key = origin[:2]
        if key not in table:
            table[key] = generator.getrandbits(width)
        if kind == "register" and origin[2]:
            return ~table[key]
        return table[key]

    return value


class Miter:
    """A SAT comparison of one net of each netlist, on shared sources."""

    def __init__(self, first, second):
        self.simulators = (first, second)
        self.variables = {}
        self.clauses = []
        self.count = 0
        self.tables = {}

    def variable(self, key):
        if key not in self.variables:
            self.count += 1
            self.variables[key] = self.count
        return self.variables[key]

    def table(self, simulator, function, inputs):
        """Rows of a cell function as (input values, output value)."""
        key = (function, tuple(inputs))
        if key not in self.tables:
            compiled = simulator.function(function)
            rows = []
            for row in range(1 << len(inputs)):
                values = {name: (row >> bit) & 1 for bit, name in enumerate(inputs)}
                rows.append((row, compiled(values, 1) & 1))
            self.tables[key] = rows
        return self.tables[key]

    def encode(self, side, net):
        """The variable of a net, with the clauses of its cone."""
        simulator = self.simulators[side]
        netlist = simulator.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.variables:
                stack.pop()
                continue
            origin = simulator.source(current)
            if origin is not None:
                if origin[0] == "constant" or origin[0] == "undriven" or (origin[0] == "port" and origin[1] in simulator.constants):
                    level = origin[1] == "1'b1" or (origin[0] == "port" and simulator.constants.get(origin[1], 0))
                    shared = self.variable(("constant", bool(level)))
                    self.clauses.append([shared] if level else [-shared])
                    self.variables[(side, current)] = shared
                else:
                    shared = self.variable(origin[:2])
                    self.variables[(side, current)] = -shared if origin[0] == "register" and origin[2] else shared
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, pins = netlist.instances[instance]
            cell = netlist.cells[master]
            inputs = [name for name in cell.inputs if pins.get(name) is not None]
            missing = [pins[name] for name in inputs if (side, pins[name]) not in self.variables]
            if missing:
                stack.extend(missing)
                continue
            output = self.variable((side, current))
            literals = [self.variables[(side, pins[name])] for name in inputs]
            for row, level in self.table(simulator, cell.outputs[pin], inputs):
                clause = [-literal if (row >> bit) & 1 else literal for bit, literal in enumerate(literals)]
                clause.append(output if level else -output)
                self.clauses.append(clause)
            stack.pop()
        return self.variables[(side, net)]

    def equal(self, first_net, second_net, invert, budget=200000):
        """True if the nets are equal (or complements, with invert) for every source value, False if not, None if undecided."""
        from pysat.solvers import Cadical153

        first = self.encode(0, first_net)
        second = self.encode(1, second_net)
        if invert:
            second = -second
        differ = self.variable(("differ", first_net, second_net, invert))
        clauses = self.clauses + [[-differ, first, second], [-differ, -first, -second], [differ]]
        with Cadical153(bootstrap_with=clauses) as solver:
            solver.conf_budget(budget)
            verdict = solver.solve_limited()
        if verdict is None:
            return None
        return not verdict

    def equal_combined(self, root, old, term, form, invert, budget=200000):
        """True if root (first netlist) equals old (second) joined with term (first) by or / and, False if not, None if undecided."""
        from pysat.solvers import Cadical153

        first = self.encode(0, root)
        previous = self.encode(1, old)
        joined = self.encode(0, term)
        if invert:
            joined = -joined
        combined = self.variable(("combined", root, old, term, form, invert))
        if form == "or":
            extra = [[-combined, previous, joined], [combined, -previous], [combined, -joined]]
        else:
            extra = [[combined, -previous, -joined], [-combined, previous], [-combined, joined]]
        differ = self.variable(("differ combined", root, old, term, form, invert))
        extra += [[-differ, first, combined], [-differ, -first, -combined], [differ]]
        with Cadical153(bootstrap_with=self.clauses + extra) as solver:
            solver.conf_budget(budget)
            verdict = solver.solve_limited()
        if verdict is None:
            return None
        return not verdict
