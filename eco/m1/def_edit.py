import re

ROUTING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


class Net:
    def __init__(self, token, start, end, connections, attributes, routed_layers):
        self.token = token
        self.name = unescape(token)
        self.start = start
        self.end = end
        self.connections = connections
        self.attributes = attributes
        self.routed_layers = routed_layers


class Layout:
    """A DEF kept as text, with its components and nets indexed, so that an edit can
    rewrite single nets and leave every other byte as it was."""

    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.path = path
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        core = re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", self.text)
        self.rows = [tuple(int(value) for value in row) for row in core]
        self.components = {}
        self.tokens = {}
        self.read_components()
        self.nets = {}
        self.read_nets()

    def section(self, name):
        start = re.search(rf"\n{name} \d+ ;\n", self.text)
        end = self.text.index(f"\nEND {name}\n", start.end() - 1)
        return start.end(), end + 1

    def read_components(self):
        start, end = self.section("COMPONENTS")
        pattern = re.compile(r"^\s*- (\S+) (\S+)(.*?);\s*$", re.M)
        place = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
        for match in pattern.finditer(self.text, start, end):
            token, master, rest = match.groups()
            located = place.search(rest)
            status, x, y, orient = located.groups() if located else (None, 0, 0, None)
            name = unescape(token)
            self.components[name] = (master, status, int(x), int(y), orient)
            self.tokens[name] = token

    def read_nets(self):
        start, end = self.section("NETS")
        self.nets_span = (start, end)
        heads = [match.start() + 1 for match in re.compile(r"\n    - ").finditer(self.text, start - 1, end)]
        heads.append(end)
        for index in range(len(heads) - 1):
            block_start, block_end = heads[index], heads[index + 1]
            block = self.text[block_start:block_end]
            routing = ROUTING.search(block)
            head = block[:routing.start()] if routing else block
            plus = head.find("+")
            connections_text = head if plus < 0 else head[:plus]
            attributes = "" if plus < 0 else " ".join(head[plus:].replace(";", " ").split())
            token = connections_text.split()[1]
            connections = [(unescape(instance), pin) for instance, pin in CONNECTION.findall(connections_text)]
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", block[routing.start():])) if routing else set()
            layers |= set(re.findall(r"\b(VIA\w+|\w+_via\w*)\b", block[routing.start():])) if routing else set()
            net = Net(token, block_start, block_end, connections, attributes, layers)
            self.nets[net.name] = net

    def write(self, path, changed):
        """Writes the DEF with the connections of the changed nets (name: list of
        (instance, pin)) and without their wiring."""
        start, end = self.nets_span
        pieces = [self.text[:start]]
        position = start
        for net in sorted((self.nets[name] for name in changed), key=lambda net: net.start):
            pieces.append(self.text[position:net.start])
            pieces.append(self.block(net, changed[net.name]))
            position = net.end
        pieces.append(self.text[position:])
        with open(path, "w") as output:
            output.write("".join(pieces))

    def block(self, net, connections):
        words = []
        for instance, pin in connections:
            words.append(f"( PIN {pin} )" if instance == "PIN" else f"( {self.tokens[instance]} {pin} )")
        if net.attributes:
            words.append(net.attributes)
        lines = [f"    - {net.token}"]
        for word in words:
            if len(lines[-1]) + len(word) > 180:
                lines.append("     ")
            lines[-1] += " " + word
        return "\n".join(lines) + " ;\n"
