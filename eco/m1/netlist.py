import gzip
import random
import re


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as source:
            text = source.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            cell = Cell(name)
            cell.sequential = re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body) is not None
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                function = re.search(r"(?<![A-Za-z_])function\s*:\s*\"([^\"]*)\"", tail.split("\n    pin")[0])
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "(-1)", expression)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    return names, compile(expression, "<liberty>", "eval")


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.order = []
        self.text = ""
        self.spans = {}
        self.tokens = {}

    def drivers_and_loads(self, cells):
        drivers = {}
        loads = {}
        for name in self.order:
            master, pins = self.instances[name]
            cell = cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell is not None and pin in cell.outputs:
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        return drivers, loads

    def token(self, name):
        token = self.tokens.get(name)
        if token is None:
            token = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) else "\\" + name
        return token + " " if token.startswith("\\") else token

    def edited(self, changes):
        copy = Netlist()
        copy.module, copy.inputs, copy.outputs = self.module, self.inputs, self.outputs
        copy.order, copy.tokens = self.order, self.tokens
        copy.instances = dict(self.instances)
        for name, pins in changes.items():
            master, old = self.instances[name]
            copy.instances[name] = (master, {**old, **pins})
        return copy

    def write(self, path, changes):
        pieces = []
        position = 0
        for name in sorted(changes, key=lambda name: self.spans[name][0]):
            start, end = self.spans[name]
            master, pins = self.instances[name]
            pins = {**pins, **changes[name]}
            connections = ",\n    ".join(f".{pin}({self.token(net) if net else ''})" for pin, net in pins.items())
            pieces.append(self.text[position:start])
            pieces.append(f" {master} {self.token(name)} ({connections});")
            position = end
        pieces.append(self.text[position:])
        with open(path, "w") as output:
            output.write("".join(pieces))


NAME = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_verilog(path):
    netlist = Netlist()
    with open(path) as source:
        text = source.read()
    body_start = text.find(";")
    header = re.match(r"\s*module\s+(\S+)", text)
    netlist.module = header.group(1)
    for match in re.finditer(r"\n\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(" + NAME + r")\s*;", text):
        kind, high, low, name = match.groups()
        name = clean(name)
        bits = [name] if high is None else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
        (netlist.inputs if kind == "input" else netlist.outputs).extend(bits)
    instance = re.compile(r"\n\s*([A-Za-z_][A-Za-z0-9_]*)\s+(" + NAME + r")\s*\((.*?)\);", re.S)
    pin = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(" + NAME + r")?\s*\)")
    for match in instance.finditer(text, body_start):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for connection in pin.finditer(connections):
            token = connection.group(2)
            if token:
                pins[connection.group(1)] = clean(token)
                netlist.tokens.setdefault(clean(token), token.strip())
            else:
                pins[connection.group(1)] = None
        netlist.tokens.setdefault(clean(name), name.strip())
        name = clean(name)
        netlist.instances[name] = (master, pins)
        netlist.order.append(name)
        netlist.spans[name] = (match.start() + 1, match.end())
    netlist.text = text
    if re.search(r"\n\s*assign\s", text):
        raise ValueError(f"{path}: assign statements are not read")
    return netlist


class Simulator:
    """Bit-parallel evaluation of the combinational logic, with every register and
    primary input free."""

    def __init__(self, netlist, cells, width=256, seed=1):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.drivers, self.loads = netlist.drivers_and_loads(cells)
        self.compiled = {}
        self.gates = []
        self.sources = set(netlist.inputs)
        for name in netlist.order:
            master, pins = netlist.instances[name]
            cell = cells.get(master)
            if cell is None:
                continue
            for output, function in cell.outputs.items():
                net = pins.get(output)
                if net is None:
                    continue
                if cell.sequential or function is None:
                    self.sources.add(net)
                else:
                    self.gates.append((name, output, net))
        # macro outputs: nets of unknown cells that nobody else drives
        for name in netlist.order:
            master, pins = netlist.instances[name]
            if master not in cells:
                for net in pins.values():
                    if net is not None and net not in self.drivers:
                        self.sources.add(net)
        self.gates = self.topological(self.gates)

    def function(self, master, output):
        key = (master, output)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.cells[master].outputs[output])
        return self.compiled[key]

    def topological(self, gates):
        by_net = {net: (name, output, net) for name, output, net in gates}
        done = set()
        ordered = []
        for gate in gates:
            stack = [(gate, False)]
            while stack:
                (name, output, net), expanded = stack.pop()
                if net in done:
                    continue
                if expanded:
                    done.add(net)
                    ordered.append((name, output, net))
                    continue
                stack.append(((name, output, net), True))
                master, pins = self.netlist.instances[name]
                names, _ = self.function(master, output)
                for input_pin in names:
                    source = pins.get(input_pin)
                    if source in by_net and source not in done:
                        stack.append((by_net[source], False))
        return ordered

    def run(self, fixed=None):
        """Half of the lanes draw each free bit at even odds, a quarter mostly low and a
        quarter mostly high, so that wide conjunctions are met too."""
        half = (1 << (self.width // 2)) - 1
        low = ((1 << (3 * self.width // 4)) - 1) & ~half
        high = self.mask & ~half & ~low
        values = {}
        for net in self.sources:
            first = self.random.getrandbits(self.width)
            second = self.random.getrandbits(self.width)
            values[net] = (first & half) | (first & second & low) | ((first | second) & high)
        if fixed:
            values.update(fixed)
        for name, output, net in self.gates:
            if fixed and net in fixed:
                continue
            master, pins = self.netlist.instances[name]
            names, code = self.function(master, output)
            scope = {pin: values.get(pins.get(pin), 0) for pin in names}
            values[net] = eval(code, {}, scope) & self.mask
        return values
