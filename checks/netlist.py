# Reader for the flat structural netlists written by Yosys and OpenROAD

import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>\S)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        elif kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"line {line}: unexpected character {value!r}")
        yield value


def bit_name(parts):
    """One connection expression as a flat net name: 'a[3]', '1'b0' or '{a,b}'."""
    return "".join(parts)


class Netlist:
    def __init__(self, path, top=None):
        self.path = path
        self.module = None
        self.ports = {}       # name: (direction, msb, lsb) or (direction, None, None)
        self.instances = {}   # name: (master, {pin: net})
        self.assigns = []     # (left, right)
        self.wires = set()
        with open(path) as handle:
            text = handle.read()
        self._parse(list(tokens(text)), top)

    def _parse(self, stream, top):
        position = 0
        found = False
        while position < len(stream):
            if stream[position] != "module":
                position += 1
                continue
            name = stream[position + 1]
            end = stream.index("endmodule", position)
            if top is None or name == top:
                if found:
                    raise NetlistError(f"{self.path}: more than one module; name the top")
                self.module = name
                self._parse_module(stream[position + 2:end])
                found = True
            position = end + 1
        if not found:
            raise NetlistError(f"{self.path}: no module {top or ''}".strip())

    def _parse_module(self, body):
        statements = []
        current = []
        depth = 0
        for token in body:
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            if token == ";" and depth == 0:
                statements.append(current)
                current = []
            else:
                current.append(token)
        if any(current):
            raise NetlistError(f"{self.path}: statement without ';' at the end of {self.module}")

        for statement in statements[1:]:
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout"):
                self._declare(statement)
            elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
                self.wires.update(token for token in statement[1:] if token not in ",[]:" and not token.isdigit())
            elif keyword == "assign":
                if "=" not in statement:
                    raise NetlistError(f"{self.path}: unparsed assign {' '.join(statement)}")
                split = statement.index("=")
                self.assigns.append((bit_name(statement[1:split]), bit_name(statement[split + 1:])))
            elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", keyword):
                self._instance(statement)
            else:
                raise NetlistError(f"{self.path}: unparsed statement {' '.join(statement[:8])}")

    def _declare(self, statement):
        direction = statement[0]
        rest = statement[1:]
        if rest and rest[0] in ("wire", "logic", "reg"):
            rest = rest[1:]
        msb = lsb = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            rest = rest[close + 1:]
        for name in rest:
            if name != ",":
                self.ports[name] = (direction, msb, lsb)

    def _instance(self, statement):
        master = statement[0]
        position = 1
        if statement[position] == "#":
            raise NetlistError(f"{self.path}: parameterised instance of {master}")
        name = statement[position]
        position += 1
        while position < len(statement) and statement[position] == "[":
            close = statement.index("]", position)
            name += "".join(statement[position:close + 1])
            position = close + 1
        if statement[position] != "(" or statement[-1] != ")":
            raise NetlistError(f"{self.path}: unparsed instance {master} {name}")
        pins = {}
        inner = statement[position + 1:-1]
        index = 0
        while index < len(inner):
            if inner[index] == ",":
                index += 1
                continue
            if inner[index] != "." or inner[index + 2] != "(":
                raise NetlistError(f"{self.path}: positional or unparsed connection on {name}")
            pin = inner[index + 1]
            depth = 0
            close = index + 2
            while True:
                if inner[close] == "(":
                    depth += 1
                elif inner[close] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            expression = inner[index + 3:close]
            pins[pin] = bit_name(expression) if expression else None
            index = close + 1
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (master, pins)

    def port_bits(self, direction=None):
        bits = []
        for name, (port_direction, msb, lsb) in self.ports.items():
            if direction and port_direction != direction:
                continue
            if msb is None:
                bits.append(name)
            else:
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
        return bits


def load(path, top=None):
    try:
        return Netlist(path, top)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        sys.exit(f"FAIL: cannot read netlist {path}: {error}")
