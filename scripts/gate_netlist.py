import re

OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Cell:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, module, ports, cells):
        self.module = module
        self.ports = ports
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        for cell in cells.values():
            for pin, nets in cell.pins.items():
                table = self.drivers if pin in OUTPUT_PINS else self.loads
                for net in nets:
                    table.setdefault(net, []).append((cell, pin))

    def net(self, cell, pin):
        nets = cell.pins.get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else (None, None)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_expression(tokens, position):
    """Returns the bit names of one connection and the position after it."""
    token = tokens[position]
    if token == ")":
        return [], position
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = read_expression(tokens, position)
            bits.extend(part)
        return bits, position + 1
    name = bare(token)
    position += 1
    if tokens[position] == "[":
        name += "[" + tokens[position + 1] + "]"
        position += 3
    return [name], position


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not header:
        raise ValueError(f"{path}: no module")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        raise ValueError(f"{path}: no endmodule")
    ports = {}
    cells = {}
    for statement in text[text.find(";", header.end()) + 1:body_end].split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] in ("input", "output", "inout", "wire"):
            width = 1
            low = None
            names = tokens[1:]
            if names and names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                low = min(int(names[1]), int(names[3]))
                names = names[5:]
            for name in (bare(token) for token in names if token != ","):
                if tokens[0] != "wire":
                    ports[name] = (tokens[0], width, low)
            continue
        if tokens[0] == "assign":
            raise ValueError(f"{path}: assign statements are not read ({' '.join(tokens[:6])})")
        if len(tokens) < 3 or tokens[2] != "(":
            raise ValueError(f"{path}: unparsed statement {' '.join(tokens[:6])}")
        cell = Cell(tokens[0], bare(tokens[1]))
        position = 3
        while tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise ValueError(f"{path}: {cell.name}: unparsed pin {pin}")
            bits, position = read_expression(tokens, position + 3)
            if tokens[position] != ")":
                raise ValueError(f"{path}: {cell.name}: unparsed connection of {pin}")
            cell.pins[pin] = bits
            position += 1
            if tokens[position] == ",":
                position += 1
        if tokens[position] != ")" or position != len(tokens) - 1:
            raise ValueError(f"{path}: {cell.name}: positional or unparsed connections")
        if cell.name in cells:
            raise ValueError(f"{path}: two cells named {cell.name}")
        cells[cell.name] = cell
    return Netlist(bare(header.group(1)), ports, cells)


def port_bits(netlist, direction):
    bits = []
    for name, (kind, width, low) in netlist.ports.items():
        if kind != direction:
            continue
        if low is None:
            bits.append(name)
        else:
            bits.extend(f"{name}[{index}]" for index in range(low, low + width))
    return bits
