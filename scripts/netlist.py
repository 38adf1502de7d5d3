# ----------------------------------------------------------------------------
# netlist.py : reader for flat gate-level Verilog netlists
# ----------------------------------------------------------------------------
import re
from collections import defaultdict

# Output pins of the kit's cells and the SRAM
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# Only the subset of Verilog that the layout writes is read. Anything else
# raises this, so a check never passes on a netlist that it could not read.
class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:] if word.startswith("\\") else word


class Netlist:
    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.assigns = {}
        with open(path) as source:
            words = list(tokens(source.read()))
        self.parse(words)
        if self.module is None or not self.instances:
            raise NetlistError(f"{path}: no module with instances")

    # ------------------------------------------------------------------------
    # Parser
    # ------------------------------------------------------------------------
    def parse(self, words):
        position = 0

        def statement(start):
            end = start
            while end < len(words) and words[end] != ";":
                end += 1
            if end == len(words):
                raise NetlistError("statement without ';'")
            return words[start:end], end + 1

        while position < len(words):
            word = words[position]
            if word == "module":
                if self.module is not None:
                    raise NetlistError("more than one module")
                body, position = statement(position)
                self.module = body[1]
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "inout"):
                body, position = statement(position)
                self.declare_port(body)
            elif word in ("wire", "supply0", "supply1"):
                _, position = statement(position)
            elif word == "assign":
                body, position = statement(position)
                if len(body) < 4 or "=" not in body:
                    raise NetlistError(f"assign not read: {' '.join(body)}")
                split = body.index("=")
                self.assigns[self.net_name(body[1:split])] = self.net_name(body[split + 1:])
            else:
                body, position = statement(position)
                self.add_instance(body)

    def declare_port(self, body):
        direction = body[0]
        rest = body[1:]
        width = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            width = (msb, lsb)
            rest = rest[close + 1:]
        for name in rest:
            if name == ",":
                continue
            if width is None:
                self.ports[name] = direction
            else:
                low, high = min(width), max(width)
                for bit in range(low, high + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    @staticmethod
    def net_name(words):
        text = "".join(words)
        if not text:
            raise NetlistError("empty net")
        return text

    def concatenation(self, words, name):
        if words[-1] != "}":
            raise NetlistError(f"{name}: concatenation not read")
        parts = []
        current = []
        for word in words[1:-1]:
            if word == ",":
                parts.append(self.net_name(current))
                current = []
            else:
                current.append(word)
        parts.append(self.net_name(current))
        return parts

    def add_instance(self, body):
        if len(body) < 4 or body[2] != "(" or body[-1] != ")":
            raise NetlistError(f"statement not read: {' '.join(body[:8])}")
        cell, name = body[0], body[1]
        pins = {}
        position = 3
        while position < len(body) - 1:
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise NetlistError(f"{name}: pin list not read")
            pin = body[position + 1]
            depth = 1
            end = position + 3
            while depth:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                end += 1
            net_words = body[position + 3:end - 1]
            if net_words and net_words[0] == "{":
                parts = self.concatenation(net_words, name)
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = part
            elif net_words:
                pins[pin] = self.net_name(net_words)
            position = end
        if name in self.instances:
            raise NetlistError(f"instance {name} twice")
        self.instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                self.drivers[net].append((name, pin))
            else:
                self.loads[net].append((name, pin))

    # ------------------------------------------------------------------------
    # Queries
    # ------------------------------------------------------------------------
    def cell(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def resolve(self, net):
        """The net that an assign makes this one equal to."""
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net

    def aliases(self, net):
        names = {net}
        for left, right in self.assigns.items():
            if right == net:
                names.add(left)
        return names


def flavour(cell):
    """Threshold flavour of an ASAP7 cell name (R, L, SL, SRAM) or None."""
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    return match.group(1) if match else None


def is_physical(cell):
    return re.match(r"^(TAPCELL|FILLER|FILLERxp|DECAP)", cell) is not None
