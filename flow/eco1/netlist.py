# Flat gate-level netlists

import re
from collections import defaultdict

# Pin directions from LEF
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return directions


class Netlist:
    """One flat module of a Yosys or OpenROAD netlist."""

    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.aliases = {}

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name


_identifier = r"(\\\S+|[A-Za-z_][\w$]*)(\s*\[\d+\])?"


def _name(text):
    text = text.strip()
    match = re.fullmatch(r"\\(\S+)\s*(\[\d+\])?", text)
    if match:
        return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", text)


def _bits(declaration):
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
    if not match:
        return None, declaration
    high, low = int(match.group(1)), int(match.group(2))
    return (high, low), match.group(3)


def read_verilog(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = text[text.index("module"):text.rindex("endmodule")]
    body = body[body.index(";") + 1:]

    netlist = Netlist()
    buses = {}
    for statement in _statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            width, names = _bits(words[1].strip())
            for name in names.split(","):
                name = _name(name)
                if width:
                    buses[name] = width
                    for bit in _range(width):
                        netlist.ports[f"{name}[{bit}]"] = keyword
                else:
                    netlist.ports[name] = keyword
        elif keyword == "wire":
            width, names = _bits(words[1].strip())
            if width:
                for name in names.split(","):
                    buses[_name(name)] = width
        elif keyword == "assign":
            left, right = words[1].split("=", 1)
            lefts = _expand(left, buses)
            rights = _expand(right, buses)
            if len(lefts) != len(rights):
                raise ValueError(f"{path}: assign widths differ: {statement}")
            for target, source in zip(lefts, rights):
                netlist.aliases[target] = source
        else:
            match = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: cannot read: {statement[:120]}")
            master, name, pins = match.groups()
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
                nets = _expand(net, buses)
                if len(nets) == 1:
                    connections[pin] = nets[0]
                elif nets:
                    for bit, single in enumerate(reversed(nets)):
                        connections[f"{pin}[{bit}]"] = single
            netlist.cells[_name(name)] = (master, connections)
    return netlist


def _range(width):
    high, low = width
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def _statements(body):
    statement = []
    for line in body.split(";"):
        yield line.strip()


def _expand(expression, buses):
    """Bits of an expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in _split_concat(expression[1:-1]):
            bits.extend(_expand(part, buses))
        return bits
    match = re.fullmatch(r"(\d+)'([hbd])([0-9a-fA-FxzXZ_]+)", expression)
    if match:
        width = int(match.group(1))
        base = {"h": 16, "b": 2, "d": 10}[match.group(2)]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xzXZ]", digits):
            return ["1'bx"] * width
        value = int(digits, base)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    match = re.fullmatch(r"(\\\S+|[\w$.]+)\s*\[(\d+):(\d+)\]", expression)
    if match:
        name = _name(match.group(1))
        return [f"{name}[{bit}]" for bit in _range((int(match.group(2)), int(match.group(3))))]
    name = _name(expression)
    if name in buses:
        return [f"{name}[{bit}]" for bit in _range(buses[name])]
    return [name]


def _split_concat(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def connectivity(netlist, directions):
    """Driver (cell, pin) and sinks [(cell, pin)] of every net, aliases resolved."""
    drivers = {}
    sinks = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        if master not in directions:
            raise KeyError(f"no LEF view of {master} (cell {name})")
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = directions[master].get(pin) or directions[master].get(base)
            if direction is None:
                raise KeyError(f"{master} has no pin {pin}")
            net = netlist.net(net)
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))
    for port, direction in netlist.ports.items():
        net = netlist.net(port)
        if direction == "input":
            drivers[net] = ("<port>", port)
        else:
            sinks[net].append(("<port>", port))
    return drivers, sinks
