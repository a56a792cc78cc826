import argparse
import bisect
import math
import os
import re
import sys
import tomllib

CLOCK = "clk"
AXI = "s_axi_"
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
ORDER = ["fast", "typ", "slow"]
PAIRS = [("fast", "typ"), ("typ", "slow"), ("fast", "slow")]
REFERENCE_LOAD_PF = 0.010
REFERENCE_FIGURE = "s_axi_rvalid"
SHIFT_CORNERS = ["fast", "slow"]
FABRIC_CHAIN = 8  # chain 8 shifts on hclk, the others on clk
HELD = {"func": {"test_mode": "0", "scan_en": "0"}, "shift": {"test_mode": "1", "scan_en": "1"}}
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_disable_timing", "set_clock_groups")
SLACK_CORNERS = ["slow", "fast"]
SLACK_TOLERANCE_NS = 0.001
# A port delay counts from its reference pin's clock arrival, the late one for -max and the early one for -min. A
# later reference launches an input later and captures an output later, so an input loses setup and gains hold slack
# by the difference of the arrivals, and an output the other way round.
ARRIVAL = {"max": 2, "min": 1}
SIGN = {("input", "max"): -1, ("input", "min"): 1, ("output", "max"): 1, ("output", "min"): -1}


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# NETLIST
def netlist_ports(path):
    with open(path) as text:
        source = text.read()
    module = re.search(r"^module\s+slc\s*\((.*?)\);(.*?)^endmodule", source, re.S | re.M)
    if module is None:
        raise ValueError(f"{path}: no module slc")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module.group(2), re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    listed = {name.strip() for name in module.group(1).split(",")}
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if listed != declared:
        raise ValueError(f"{path}: the port list and the declarations of slc differ")
    return ports


# ROUTED DEF
def die_outline(path):
    units = None
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.startswith("COMPONENTS"):
                raise ValueError(f"{path}: no DIEAREA")
    if units is None:
        raise ValueError(f"{path}: no UNITS")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return [(x / units, y / units) for x, y in points]


# LEF
def read_lef(path):
    with open(path) as text:
        tokens = re.findall(r'"[^"]*"|;|[^\s;]+', re.sub(r"#.*", "", text.read()))
    macros = {}
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    while position < len(tokens):
        if tokens[position] != "MACRO":
            position += 1
            continue
        name = tokens[position + 1]
        position += 2
        macro = {"pins": {}, "obstructions": {}, "class": None, "size": None}
        macros[name] = macro
        while tokens[position:position + 2] != ["END", name]:
            word = tokens[position]
            if word == "PIN":
                pin_name = tokens[position + 1]
                position += 2
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                layer = None
                while tokens[position:position + 2] != ["END", pin_name]:
                    if tokens[position] in ("PORT", "END"):
                        position += 1
                        continue
                    words = statement()
                    if words[0] == "DIRECTION":
                        pin["direction"] = words[1].lower()
                    elif words[0] == "USE":
                        pin["use"] = words[1]
                    elif words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] in ("RECT", "POLYGON"):
                        pin["shapes"].append((layer, [float(value) for value in words[1:]]))
                position += 2
                macro["pins"][pin_name] = pin
            elif word == "OBS":
                position += 1
                layer = None
                while tokens[position] != "END":
                    words = statement()
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] in ("RECT", "POLYGON"):
                        macro["obstructions"].setdefault(layer, []).append((words[0], [float(v) for v in words[1:]]))
                position += 1
            else:
                words = statement()
                if words[0] == "CLASS":
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
        position += 2
    return macros


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', text)


def parse_liberty(tokens, position=0):
    items = []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            end = tokens.index(";", position)
            items.append(("attribute", name, " ".join(tokens[position + 1:end]).strip('"'), None))
            position = end + 1
        elif tokens[position] == "(":
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                children, position = parse_liberty(tokens, position + 1)
                items.append(("group", name, arguments, children))
                position += 1
            else:
                items.append(("complex", name, arguments, None))
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise ValueError(f"Liberty token {name!r} not understood")
    return items, position


def groups(items, kind):
    return [item for item in items if item[0] == "group" and item[1] == kind]


def attribute(items, name, default=None):
    for item in items:
        if item[0] == "attribute" and item[1] == name:
            return item[2]
    return default


def complex_values(items, name):
    for item in items:
        if item[0] == "complex" and item[1] == name:
            return [float(value) for argument in item[2] for value in argument.split(",")]
    return None


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, point):
    children = table[3]
    template = templates.get(table[2][0], {}) if table[2] else {}
    variables = [template.get("variable_1"), template.get("variable_2")]
    axes = [complex_values(children, "index_1") or template.get("index_1"),
            complex_values(children, "index_2") or template.get("index_2")]
    values = complex_values(children, "values")
    rows = [values] if axes[1] is None or axes[0] is None else \
        [values[i * len(axes[1]):(i + 1) * len(axes[1])] for i in range(len(axes[0]))]
    if axes[0] is None:
        return values[0]
    coordinates = [point[variable] for variable in variables[:2 if axes[1] else 1]]
    if axes[1] is None:
        return interpolate(axes[0], rows[0], coordinates[0])
    column = [interpolate(axes[1], row, coordinates[1]) for row in rows]
    return interpolate(axes[0], column, coordinates[0])


def read_liberty(path):
    with open(path) as text:
        items, _ = parse_liberty(liberty_tokens(text.read()))
    libraries = groups(items, "library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    library = libraries[0][3]
    templates = {}
    for template in groups(library, "lu_table_template"):
        templates[template[2][0]] = {
            "variable_1": attribute(template[3], "variable_1"),
            "variable_2": attribute(template[3], "variable_2"),
            "index_1": complex_values(template[3], "index_1"),
            "index_2": complex_values(template[3], "index_2"),
        }
    buses = {}
    for kind in groups(library, "type"):
        buses[kind[2][0]] = (int(attribute(kind[3], "bit_from")), int(attribute(kind[3], "bit_to")))
    cells = groups(library, "cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    pins = {}
    cell = cells[0][3]
    for pin in groups(cell, "pin"):
        pins[pin[2][0]] = pin[3]
    for bus in groups(cell, "bus"):
        members = groups(bus[3], "pin")
        if members:
            for pin in members:
                pins[pin[2][0]] = [item for item in bus[3] if item[0] == "attribute"] + pin[3]
        else:
            low, high = sorted(buses[attribute(bus[3], "bus_type")])
            for bit in range(low, high + 1):
                pins[f"{bus[2][0]}[{bit}]"] = bus[3]
    return {
        "cell": cells[0][2][0],
        "voltage": float(attribute(library, "nom_voltage", "nan")),
        "temperature": float(attribute(library, "nom_temperature", "nan")),
        "templates": templates,
        "pins": pins,
    }


def arcs(pin, related, kind):
    return [group for group in groups(pin, "timing")
            if attribute(group[3], "related_pin") == related and attribute(group[3], "timing_type") == kind]


def arc_value(arc, templates, tables, point):
    found = [table_value(table, templates, point) for name in tables for table in groups(arc[3], name)]
    return max(found) if found else None


# Late delays stand in the groups without an sdf_cond, early ones in those with it.
def clock_to_output(library, name, side, clock=CLOCK):
    point = {"input_net_transition": 0.0, "total_output_net_capacitance": REFERENCE_LOAD_PF}
    groups_found = arcs(library["pins"][name], clock, "rising_edge")
    chosen = [arc for arc in groups_found if (attribute(arc[3], "sdf_cond") is None) == (side == "late")] or groups_found
    values = [arc_value(arc, library["templates"], ["cell_rise", "cell_fall"], point) for arc in chosen]
    values = [value for value in values if value is not None]
    if not values:
        return None
    return max(values) if side == "late" else min(values)


def constraint(library, name, kind, clock=CLOCK):
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    values = [arc_value(arc, library["templates"], ["rise_constraint", "fall_constraint"], point)
              for arc in arcs(library["pins"][name], clock, kind)]
    values = [value for value in values if value is not None]
    return max(values) if values else None


# PORTS AGAINST A VIEW
def compare_ports(check, label, ports, pins):
    for name in sorted(ports, key=natural):
        if not check.expect(name in pins, f"{label}: no pin {name}"):
            continue
        check.expect(pins[name] == ports[name],
                     f"{label}: {name} is {pins[name]}, the netlist's port is {ports[name]}")
    for name in sorted(set(pins) - set(ports), key=natural):
        check.expect(False, f"{label}: pin {name} is no port of the netlist")


def check_lef(check, path, ports, outline):
    label = os.path.basename(path)
    macros = read_lef(path)
    if not check.expect(list(macros) == ["slc"], f"{label}: macros {list(macros)}, not slc alone"):
        return
    macro = macros["slc"]
    check.expect(macro["class"] == "BLOCK", f"{label}: class {macro['class']}, not BLOCK")
    width = max(x for x, _ in outline) - min(x for x, _ in outline)
    height = max(y for _, y in outline) - min(y for _, y in outline)
    size = macro["size"] or (0.0, 0.0)
    check.expect(abs(size[0] - width) < 5e-4 and abs(size[1] - height) < 5e-4,
                 f"{label}: size {size[0]:.3f} x {size[1]:.3f} um, the die is {width:.3f} x {height:.3f} um")
    overlap = macro["obstructions"].get("OVERLAP", [])
    polygons = [values for kind, values in overlap if kind == "POLYGON"]
    vertices = {(round(x, 3), round(y, 3)) for x, y in outline}
    drawn = [{(round(values[i], 3), round(values[i + 1], 3)) for i in range(0, len(values), 2)} for values in polygons]
    check.expect(drawn == [vertices], f"{label}: the OVERLAP outline is not the die's polygon")
    for layer in OBSTRUCTED:
        check.expect(layer in macro["obstructions"], f"{label}: no obstruction on {layer}")
    check.expect(CHIP_LAYER not in macro["obstructions"], f"{label}: obstruction on {CHIP_LAYER}, the chip's layer")
    signal = {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    compare_ports(check, label, ports, signal)
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if not check.expect(pin is not None and pin["use"] == use, f"{label}: no {use} pin {name}"):
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        check.expect(layers == {SUPPLY_LAYER}, f"{label}: {name} has shapes on {sorted(layers)}, not {SUPPLY_LAYER} alone")
    supplies = sum(len(macro["pins"][name]["shapes"]) for name in ("VDD", "VSS") if name in macro["pins"])
    print(f"{label}: {size[0]:.3f} x {size[1]:.3f} um against a die of {width:.3f} x {height:.3f} um, "
          f"{len(signal)} signal pins, VDD and VSS with {supplies} shapes, "
          f"obstructions on {', '.join(layer for layer in macro['obstructions'])}")


def read_model(check, label, corner, path, ports):
    library = read_liberty(path)
    voltage, temperature = CORNERS[corner]
    check.expect(library["cell"] == "slc", f"{label}: cell {library['cell']}, not slc")
    check.expect(abs(library["voltage"] - voltage) < 1e-6 and abs(library["temperature"] - temperature) < 1e-6,
                 f"{label}: {library['voltage']} V, {library['temperature']} C, not the {corner} corner's "
                 f"{voltage} V, {temperature} C")
    directions = {name: attribute(pin, "direction") for name, pin in library["pins"].items()}
    compare_ports(check, label, ports, directions)
    return library


def check_liberty(check, corner, path, ports, unread, constant):
    label = os.path.basename(path)
    library = read_model(check, label, corner, path, ports)
    check.expect(constraint(library, "rst_n", "setup_rising") is not None,
                 f"{label}: rst_n has no setup arc against {CLOCK}, as a functional model has")
    inputs = [name for name, kind in ports.items() if kind == "input" and name.startswith(AXI) and name not in unread]
    outputs = [name for name, kind in ports.items() if kind == "output" and name.startswith(AXI) and name not in constant]
    skipped = [name for name in ports if name.startswith(AXI) and (name in unread or name in constant)]
    setups = {}
    holds = {}
    for name in sorted(inputs, key=natural):
        if name not in library["pins"]:
            continue
        setup = constraint(library, name, "setup_rising")
        hold = constraint(library, name, "hold_rising")
        check.expect(setup is not None, f"{label}: {name} has no setup arc against {CLOCK}")
        check.expect(hold is not None, f"{label}: {name} has no hold arc against {CLOCK}")
        if setup is not None:
            setups[name] = setup
        if hold is not None:
            holds[name] = hold
    for name in sorted(outputs, key=natural):
        if name in library["pins"]:
            check.expect(clock_to_output(library, name, "late") is not None,
                         f"{label}: {name} has no arc from {CLOCK}")
    worst_setup = max(setups, key=setups.get) if setups else None
    worst_hold = max(holds, key=holds.get) if holds else None
    figure = clock_to_output(library, REFERENCE_FIGURE, "late") if REFERENCE_FIGURE in library["pins"] else None
    print(f"{label}: {library['voltage']:.2f} V, {library['temperature']:.0f} C, {len(library['pins'])} pins, "
          f"setup and hold against {CLOCK} on {len(setups)} of {len(inputs)} read {AXI} inputs "
          f"({len(skipped)} unread or constant {AXI} ports left out)")
    if worst_setup and worst_hold:
        print(f"  worst setup {setups[worst_setup]:.3f} ns ({worst_setup}), "
              f"worst hold {holds[worst_hold]:.3f} ns ({worst_hold})")
    if figure is not None:
        print(f"  {CLOCK} to {REFERENCE_FIGURE} {figure:.3f} ns late, "
              f"{clock_to_output(library, REFERENCE_FIGURE, 'early'):.3f} ns early")
    return library


# The fast view must not carry the slow corner's clock-to-output, as it does when several corners share a session.
def check_corner_order(check, libraries, ports):
    outputs = [name for name, kind in ports.items() if kind == "output"]
    compared = 0
    closest = None
    for name in sorted(outputs, key=natural):
        if not all(name in library["pins"] for library in libraries.values()):
            continue
        found = [corner for corner, library in libraries.items() if clock_to_output(library, name, "late") is not None]
        check.expect(len(found) in (0, len(libraries)), f"{CLOCK} to {name} is in {', '.join(found)} alone")
        for side in ("late", "early"):
            times = {corner: clock_to_output(library, name, side) for corner, library in libraries.items()}
            if None in times.values():
                break
            for faster, slower in PAIRS:
                check.expect(times[faster] < times[slower],
                             f"slc_{faster}.lib: {CLOCK} to {name} {times[faster]:.3f} ns {side}, "
                             f"not shorter than slc_{slower}.lib's {times[slower]:.3f} ns")
            ratio = times["fast"] / times["slow"]
            if closest is None or ratio > closest[0]:
                closest = (ratio, name, side, times["fast"], times["slow"])
        else:
            compared += 1
    check.expect(compared > 0, f"no output has a clock-to-output arc from {CLOCK} in every view")
    figures = ", ".join(f"{corner} {clock_to_output(libraries[corner], REFERENCE_FIGURE, 'late'):.3f}"
                        for corner in ORDER if REFERENCE_FIGURE in libraries[corner]["pins"])
    print(f"{CLOCK} to output, fast before typ before slow, late and early: {compared} outputs compared")
    print(f"  {REFERENCE_FIGURE}: {figures} ns")
    if closest:
        print(f"  nearest fast to slow: {closest[1]} {closest[2]}, {closest[3]:.3f} against {closest[4]:.3f} ns "
              f"({closest[0]:.0%})")


# ABSTRACT AGAINST THE FROZEN ONE
# The chip was planned with the frozen design's abstract, so outline, pins and obstructions must stay as they were.
def rounded(values):
    return tuple(round(value, 3) for value in values)


def compare_abstracts(check, path, frozen_path):
    label = os.path.basename(path)
    new = read_lef(path).get("slc")
    old = read_lef(frozen_path).get("slc")
    if not check.expect(new is not None and old is not None, f"{label}: no macro slc in it or in the frozen abstract"):
        return
    check.expect(new["size"] == old["size"], f"{label}: size {new['size']}, the frozen abstract's is {old['size']}")
    for name in sorted(set(new["pins"]) | set(old["pins"]), key=natural):
        if not check.expect(name in new["pins"], f"{label}: no pin {name}, which the frozen abstract has"):
            continue
        if not check.expect(name in old["pins"], f"{label}: pin {name} is not in the frozen abstract"):
            continue
        pin, frozen = new["pins"][name], old["pins"][name]
        check.expect((pin["direction"], pin["use"]) == (frozen["direction"], frozen["use"]),
                     f"{label}: pin {name} is {pin['direction']} {pin['use']}, in the frozen abstract "
                     f"{frozen['direction']} {frozen['use']}")
        shapes = sorted((layer, rounded(values)) for layer, values in pin["shapes"])
        frozen_shapes = sorted((layer, rounded(values)) for layer, values in frozen["shapes"])
        check.expect(shapes == frozen_shapes, f"{label}: pin {name} shapes differ from the frozen abstract's")
    for layer in sorted(set(new["obstructions"]) | set(old["obstructions"])):
        shapes = sorted((kind, rounded(values)) for kind, values in new["obstructions"].get(layer, []))
        frozen_shapes = sorted((kind, rounded(values)) for kind, values in old["obstructions"].get(layer, []))
        check.expect(shapes == frozen_shapes, f"{label}: obstructions on {layer} differ from the frozen abstract's "
                                              f"({len(shapes)} shapes against {len(frozen_shapes)})")
    pin_shapes = sum(len(pin["shapes"]) for pin in old["pins"].values())
    obstructions = sum(len(shapes) for shapes in old["obstructions"].values())
    print(f"{label} against the frozen abstract {frozen_path}: size, {len(old['pins'])} pins with {pin_shapes} shapes "
          f"and {obstructions} obstruction shapes on {len(old['obstructions'])} layers compared")


# ABSTRACT AGAINST THE ROUTED DEF
# A level in an outline of its own has no frozen abstract to match, so its abstract is held against its routed DEF.
# The pins must be the DEF's shape for shape. Each routing layer from Metal1 up to the supply pins' layer must cover
# exactly the outline less a cut round every pin on it and round the way from that pin to the nearest edge that faces
# it, widened by the layer's minimum spacing. Geometry is compared in database units.
PLACEMENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
             "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y)}


def routed_pins(path):
    units = outline = None
    lines = []
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif line.startswith("PINS ") or lines:
                lines.append(line)
                if line.startswith("END PINS"):
                    break
    if units is None or outline is None or not lines or not lines[-1].startswith("END PINS"):
        raise ValueError(f"{path}: no UNITS, DIEAREA or whole PINS section")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    tokens = re.findall(r"[();]|[^\s();]+", "".join(lines[1:-1]))
    pins = {}
    position = 0
    while position < len(tokens):
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        if words[:1] != ["-"] or len(words) < 2:
            raise ValueError(f"{path}: pin statement not understood: {' '.join(words[:6])}")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        loose = []
        index = 2

        def point(at):
            if words[at] != "(" or words[at + 3] != ")":
                raise ValueError(f"{path}: pin {name}: no point at {' '.join(words[at:at + 4])}")
            return int(words[at + 1]), int(words[at + 2])

        while index < len(words):
            if words[index] != "+":
                raise ValueError(f"{path}: pin {name}: {words[index]} not understood")
            keyword = words[index + 1]
            index += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                if keyword != "NET":
                    pin[keyword.lower()] = words[index].lower() if keyword == "DIRECTION" else words[index]
                index += 1
            elif keyword in ("SPECIAL", "PORT"):
                continue
            elif keyword == "LAYER":
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                loose.append((layer, point(index), point(index + 4)))
                index += 8
            elif keyword in ("FIXED", "PLACED", "COVER"):
                (x, y), orientation = point(index), words[index + 4]
                index += 5
                if orientation not in PLACEMENT:
                    raise ValueError(f"{path}: pin {name} is placed {orientation}, which the check does not turn")
                for layer, *corners in loose:
                    turned = [PLACEMENT[orientation](*corner) for corner in corners]
                    xs, ys = [x + value for value, _ in turned], [y + value for _, value in turned]
                    pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                loose = []
            else:
                raise ValueError(f"{path}: pin {name}: + {keyword} not understood")
        if loose:
            raise ValueError(f"{path}: pin {name} has shapes without a placement")
        pins[name] = pin
    return units, outline, pins


def routing_spacings(path):
    with open(path) as text:
        source = re.sub(r"#.*", "", text.read())
    spacings = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)[ \t]*\n(.*?)^\s*END\s+\1\b", source, re.M | re.S):
        if not re.search(r"\bTYPE\s+ROUTING\s*;", body):
            continue
        plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH\b(.*?);", body, re.S)
        if plain:
            spacings[name] = float(plain.group(1))
        elif table:
            rows = re.findall(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)", table.group(1))
            spacings[name] = min(float(value) for row in rows for value in row.split())
        else:
            raise ValueError(f"{path}: routing layer {name} has no minimum spacing")
    if not spacings:
        raise ValueError(f"{path}: no routing layer")
    return spacings


def edges(points):
    return list(zip(points, points[1:] + points[:1]))


def outline_boxes(points):
    ys = sorted({y for _, y in points})
    boxes = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(ax for (ax, ay), (bx, by) in edges(points)
                           if ax == bx and min(ay, by) < middle < max(ay, by))
        boxes += [(left, low, right, high) for left, right in zip(crossings[::2], crossings[1::2])]
    return boxes


# The box stretched to each nearest outline edge that faces one of its sides. Where two edges are equally near, as
# for a supply strap that ends one margin short of both the north and the south edge, the writer takes one of them by
# its own order of the edges, so either way is accepted.
def ways_to_edge(box, points):
    x0, y0, x1, y1 = box
    found = []
    for (ax, ay), (bx, by) in edges(points):
        if ay == by and min(ax, bx) < x1 and max(ax, bx) > x0:
            if ay >= y1:
                found.append((ay - y1, (x0, y0, x1, ay)))
            if ay <= y0:
                found.append((y0 - ay, (x0, ay, x1, y1)))
        elif ax == bx and min(ay, by) < y1 and max(ay, by) > y0:
            if ax >= x1:
                found.append((ax - x1, (x0, y0, ax, y1)))
            if ax <= x0:
                found.append((x0 - ax, (ax, y0, x1, y1)))
    if not found:
        raise ValueError(f"no outline edge faces the pin box {box}")
    return sorted({way for distance, way in found if distance == min(distance for distance, _ in found)})


def merged(spans):
    result = []
    for low, high in sorted(spans):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def less(spans, taken):
    result = []
    for low, high in spans:
        for cut_low, cut_high in taken:
            if cut_high <= low or cut_low >= high:
                continue
            if cut_low > low:
                result.append((low, cut_low))
            low = max(low, cut_high)
        if low < high:
            result.append((low, high))
    return result


# The area of the union of one set of boxes less the union of another, and the lower left corner of its first part.
def area_left(boxes, taken):
    ys = sorted({y for box in boxes + taken for y in (box[1], box[3])})
    area, first = 0, None
    for low, high in zip(ys, ys[1:]):
        spans = merged([(x0, x1) for x0, y0, x1, y1 in boxes if y0 <= low and y1 >= high])
        if not spans:
            continue
        left = less(spans, merged([(x0, x1) for x0, y0, x1, y1 in taken if y0 <= low and y1 >= high]))
        area += sum(right - start for start, right in left) * (high - low)
        if left and first is None:
            first = (left[0][0], low)
    return area, first


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def compare_layout(check, path, def_path, tech_path):
    label = os.path.basename(path)
    macro = read_lef(path).get("slc")
    if not check.expect(macro is not None, f"{label}: no macro slc"):
        return
    units, outline, pins = routed_pins(def_path)
    spacings = routing_spacings(tech_path)
    shell = outline_boxes(outline)

    def dbu(values):
        return tuple(round(value * units) for value in values)

    def microns(values):
        return " ".join(f"{value / units:.3f}" for value in values)

    for name in sorted(set(macro["pins"]) | set(pins), key=natural):
        if not check.expect(name in macro["pins"], f"{label}: no pin {name}, which the routed DEF has"):
            continue
        if not check.expect(name in pins, f"{label}: pin {name} is not in the routed DEF"):
            continue
        pin, routed = macro["pins"][name], pins[name]
        check.expect((pin["direction"], pin["use"]) == (routed["direction"], routed["use"]),
                     f"{label}: pin {name} is {pin['direction']} {pin['use']}, in the routed DEF "
                     f"{routed['direction']} {routed['use']}")
        shapes = sorted((layer, dbu(values)) for layer, values in pin["shapes"])
        routed_shapes = sorted(routed["shapes"])
        layers, routed_layers = sorted({layer for layer, _ in shapes}), sorted({layer for layer, _ in routed_shapes})
        if not check.expect(layers == routed_layers, f"{label}: pin {name} is on {', '.join(layers)}, in the routed "
                                                     f"DEF on {', '.join(routed_layers)}"):
            continue
        check.expect(shapes == routed_shapes, f"{label}: pin {name} shapes differ from the routed DEF's")

    supply_layers = {layer for name in ("VDD", "VSS") if name in pins for layer, _ in pins[name]["shapes"]}
    order = list(spacings)
    if not check.expect(len(supply_layers) == 1 and supply_layers <= set(order),
                        f"{label}: the routed DEF's supply pins are on {sorted(supply_layers)}, not on one routing "
                        f"layer"):
        return
    expected = order[:order.index(supply_layers.pop()) + 1]
    found = [layer for layer in macro["obstructions"] if layer != "OVERLAP"]
    check.expect(sorted(found) == sorted(expected), f"{label}: obstructions on {', '.join(found)}, the routed DEF "
                                                    f"implies {', '.join(expected)}")
    cuts = 0
    for layer in expected:
        space = round(spacings[layer] * units)
        holes = []
        cut_ways = []
        for name, routed in pins.items():
            for pin_layer, box in routed["shapes"]:
                if pin_layer == layer:
                    grown = [(part[0] - space, part[1] - space, part[2] + space, part[3] + space)
                             for part in [box] + ways_to_edge(box, outline)]
                    holes += [(name, hole) for hole in grown]
                    cut_ways.append((name, grown[0], grown[1:]))
        cuts += len(cut_ways) * 2
        boxes = []
        for kind, values in macro["obstructions"].get(layer, []):
            if not check.expect(kind == "RECT" and len(values) == 4, f"{label}: a {kind} on {layer}, not a RECT"):
                continue
            boxes.append(dbu(values))
        outside, first = area_left(boxes, shell)
        check.expect(outside == 0, f"{label}: obstructions on {layer} reach {outside / units ** 2:.3f} um2 outside "
                                   f"the outline, first at ({microns(first or ())}) um")
        covered = sorted({name for name, pin_hole, way_holes in cut_ways
                          if any(overlaps(box, pin_hole) for box in boxes)
                          or all(any(overlaps(box, way) for box in boxes) for way in way_holes)}, key=natural)
        more = f" and {len(covered) - 3} more" if len(covered) > 3 else ""
        check.expect(not covered, f"{label}: obstructions on {layer} cover the access of pin "
                                  f"{', '.join(covered[:3])}{more}")
        left, first = area_left(shell, boxes + [hole for _, hole in holes])
        check.expect(left == 0, f"{label}: obstructions on {layer} leave {left / units ** 2:.3f} um2 open that no pin "
                                f"of the routed DEF explains, first at ({microns(first or ())}) um")
    shapes = sum(len(routed["shapes"]) for routed in pins.values())
    print(f"{label} against the routed DEF {def_path}: {len(pins)} pins with {shapes} shapes compared, obstructions "
          f"on {', '.join(expected)} against the outline less {cuts} pin and edge cuts at each layer's spacing "
          f"({', '.join(f'{layer} {spacings[layer]:.2f}' for layer in expected)} um)")


# ABSTRACT AGAINST THE OUTLINE CLEARANCE
# Every pin port and obstruction shape must lie inside the SIZE and outside the notch that the OVERLAP polygon
# leaves, or pass the outline by no more than the clearance that the outline clearance table gives the block on that
# edge and layer (LAYER.pin for a signal pin).
CLEARANCE_TOLERANCE_UM = 0.0005


def check_clearance(check, path, table_path, level):
    # Imported here, since outline_clearance imports this module for the DEF's pins.
    import klayout.db as db
    import outline_clearance

    label = os.path.basename(path)
    macro = read_lef(path).get("slc")
    if not check.expect(macro is not None, f"{label}: no macro slc"):
        return
    allowed = {(row["layer"], row["edge"]): float(row["clearance_um"])
               for row in outline_clearance.read_rows(table_path) if row["level"] == level}
    if not check.expect(allowed, f"{label}: {table_path} has no rows of {level}"):
        return
    polygons = [values for kind, values in macro["obstructions"].get("OVERLAP", []) if kind == "POLYGON"]
    if not check.expect(len(polygons) == 1, f"{label}: {len(polygons)} OVERLAP polygons, not one"):
        return
    points = [(round(polygons[0][i] * 1000), round(polygons[0][i + 1] * 1000)) for i in range(0, len(polygons[0]), 2)]
    width, height = (round(value * 1000) for value in macro["size"] or (0.0, 0.0))
    check.expect(min(points) == (0, 0) and max(x for x, _ in points) == width and max(y for _, y in points) == height,
                 f"{label}: the OVERLAP polygon does not fill the SIZE")
    edges = outline_clearance.outline_edges(points)
    die = db.Region(db.Polygon([db.Point(x, y) for x, y in points]))
    zones = {name: outline_clearance.reach_zone(edge, die) for name, edge in edges.items()}

    shapes = [(f"pin {name}", f"{layer}.pin" if pin["use"] == "SIGNAL" else layer, layer, values)
              for name, pin in macro["pins"].items() for layer, values in pin["shapes"]]
    shapes += [("an obstruction", layer, layer, values) for layer, found in macro["obstructions"].items()
               if layer != "OVERLAP" for _, values in found]
    passing, furthest = 0, 0.0
    for owner, key, layer, values in shapes:
        corners = [db.Point(round(x * 1000), round(y * 1000)) for x, y in zip(values[0::2], values[1::2])]
        drawn = db.Box(*corners) if len(corners) == 2 else db.Polygon(corners)
        outside = db.Region(drawn) - die
        if outside.is_empty():
            continue
        passing += 1
        placed = False
        for name, zone in zones.items():
            part = outside & zone
            if part.is_empty():
                continue
            placed = True
            reach = outline_clearance.beyond(edges[name], part.bbox()) / 1000
            furthest = max(furthest, reach)
            limit = allowed.get((key, name))
            if not check.expect(limit is not None, f"{label}: {owner} on {layer} passes {name}, for which "
                                                   f"{table_path} gives {level} no clearance of {key}"):
                continue
            check.expect(reach <= limit + CLEARANCE_TOLERANCE_UM,
                         f"{label}: {owner} on {layer} passes {name} by {reach:.3f} um, more than the {limit:.3f} um "
                         f"clearance of {key} that {table_path} gives {level}")
        check.expect(placed, f"{label}: {owner} on {layer} lies past the outline away from every edge")
    print(f"{label} against the outline clearance of {level} in {table_path}: {len(shapes)} pin and obstruction "
          f"shapes, {passing} of them past the outline by up to {furthest:.3f} um")


# SHIFT MODELS
def scan_clock(name):
    return "hclk" if int(re.search(r"\[(\d+)\]", name).group(1)) == FABRIC_CHAIN else CLOCK


def check_shift_liberty(check, corner, path, ports):
    label = os.path.basename(path)
    library = read_model(check, label, corner, path, ports)
    for name in ("rst_n", "hresetn"):
        if name in library["pins"]:
            check.expect(not groups(library["pins"][name], "timing"),
                         f"{label}: {name} has arcs, but shift mode holds it by case analysis")
    inputs = sorted((name for name in ports if name.startswith("scan_in[")), key=natural)
    outputs = sorted((name for name in ports if name.startswith("scan_out[")), key=natural)
    check.expect(inputs and outputs, f"{label}: the netlist has no scan ports")
    setups = {}
    for name in inputs:
        if name not in library["pins"]:
            continue
        clock = scan_clock(name)
        setup = constraint(library, name, "setup_rising", clock)
        hold = constraint(library, name, "hold_rising", clock)
        check.expect(setup is not None, f"{label}: {name} has no setup arc against {clock}")
        check.expect(hold is not None, f"{label}: {name} has no hold arc against {clock}")
        if setup is not None and hold is not None:
            setups[name] = (setup, hold)
    delays = {}
    for name in outputs:
        if name not in library["pins"]:
            continue
        clock = scan_clock(name)
        late = clock_to_output(library, name, "late", clock)
        if check.expect(late is not None, f"{label}: {name} has no arc from {clock}"):
            delays[name] = (late, clock_to_output(library, name, "early", clock))
    print(f"{label}: {library['voltage']:.2f} V, {library['temperature']:.0f} C, shift mode, setup and hold on "
          f"{len(setups)} of {len(inputs)} scan inputs, clock-to-output on {len(delays)} of {len(outputs)} scan outputs")
    if setups and delays:
        worst_setup = max(setups, key=lambda name: setups[name][0])
        worst_hold = max(setups, key=lambda name: setups[name][1])
        slowest = max(delays, key=lambda name: delays[name][0])
        print(f"  worst setup {setups[worst_setup][0]:.3f} ns ({worst_setup}), worst hold {setups[worst_hold][1]:.3f} ns "
              f"({worst_hold}), longest clock to scan output {delays[slowest][0]:.3f} ns ({slowest})")
    return delays


def check_shift_order(check, delays):
    compared = 0
    for name in sorted(set(delays["fast"]) & set(delays["slow"]), key=natural):
        for side, index in (("late", 0), ("early", 1)):
            fast, slow = delays["fast"][name][index], delays["slow"][name][index]
            check.expect(fast is not None and slow is not None and fast < slow,
                         f"slc_shift_fast.lib: {name} {fast} ns {side}, not shorter than slc_shift_slow.lib's {slow} ns")
        compared += 1
    check.expect(compared > 0, "no scan output has an arc in both shift models")
    print(f"scan outputs, fast before slow, late and early: {compared} compared")


# HAND-OFF SDC
# Commands with the line that each starts on and the comment line right above it. The lines of an if, which only
# the signed-off SDC holds, are skipped, so that the commands inside it count.
def sdc_commands(text):
    commands = []
    command = []
    start = 0
    previous = ""
    above = ""
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not command:
            if not stripped or stripped.startswith("#") or stripped.startswith("}") or stripped.startswith("if "):
                previous = stripped
                continue
            start = number
            above = previous if previous.startswith("#") else ""
        command.append(stripped)
        joined = " ".join(command)
        if joined.count("[") == joined.count("]") and joined.count("{") == joined.count("}"):
            commands.append((start, above, joined))
            command = []
            previous = stripped
    if command:
        raise ValueError(f"a command from line {start} does not end")
    return commands


def check_sdc(check, mode, signed_path, path):
    label = os.path.basename(path)
    with open(path) as text:
        source = text.read()
    with open(signed_path) as text:
        signed = sdc_commands(text.read())
    for number, line in enumerate(source.splitlines(), 1):
        found = re.search(r"(?:^|;)\s*source\s+(\S+)", line)
        check.expect(found is None, f"{label}: sources {found.group(1) if found else ''} at line {number}")
        check.expect("::env" not in line, f"{label}: reads the environment at line {number}")
    commands = sdc_commands(source)
    points = dict(re.findall(r"^set (\w+) \[get_pins \{([^}]*)\}\]$", source, re.M))
    delays = [command for command in commands if re.match(r"set_(input|output)_delay\s", command[2])]
    for number, _, command in delays:
        check.expect(re.search(r"-clock \w+ -reference_pin \$(\w+)", command) is not None
                     and re.search(r"-reference_pin \$(\w+)", command).group(1) in points,
                     f"{label}: line {number} sets a port delay without a clock and a named reference pin")
    held = {}
    for _, _, command in commands:
        found = re.match(r"set_case_analysis (\S+) \[get_ports \{?([^}\]]*)\}?\]", command)
        if found:
            for port in found.group(2).split():
                held[port] = found.group(1)
    for port, value in HELD[mode].items():
        check.expect(held.get(port) == value,
                     f"{label}: {port} is {held.get(port, 'not held')} by case analysis, not {value} as in {mode} mode")
    signed_exceptions = {command for _, _, command in signed if command.split()[0] in EXCEPTIONS}
    exceptions = [(number, above, command) for number, above, command in commands if command.split()[0] in EXCEPTIONS]
    for number, above, command in exceptions:
        check.expect(above != "", f"{label}: the exception at line {number} has no comment above it")
        check.expect(command in signed_exceptions,
                     f"{label}: the exception at line {number} is not in {os.path.basename(signed_path)}")
    left_out = len(signed_exceptions - {command for _, _, command in exceptions})
    print(f"{label}: no source line, {len(delays)} port delays against "
          f"{', '.join(f'{name} {pin}' for name, pin in points.items()) or 'no named pin'}, "
          f"{', '.join(f'{port} {held.get(port)}' for port in HELD[mode])} by case analysis, {len(exceptions)} exceptions "
          f"with their comments ({left_out} of {os.path.basename(signed_path)} left out)")


def read_slack(path):
    table = {}
    references = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if words and words[0] == "reference":
                try:
                    _, clock, pin, early, late = words
                    early, late = float(early), float(late)
                except ValueError:
                    early = late = math.nan
                if not (math.isfinite(early) and math.isfinite(late)):
                    raise ValueError(f"{path}: reference line not understood: {line.strip()}")
                if clock in references:
                    raise ValueError(f"{path}: {clock} has two reference pins, {references[clock][0]} and {pin}")
                references[clock] = (pin, early, late)
                continue
            found = re.match(r"^\{?([^{}\s]+)\}?\s+(\S+)\s+(\S+)$", line.strip())
            if found is None:
                raise ValueError(f"{path}: line not understood: {line.strip()}")
            table[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    if "design" not in table:
        raise ValueError(f"{path}: no design slack")
    if not references:
        raise ValueError(f"{path}: no reference line")
    return table, references


def matching_ports(words, names, label):
    ports = []
    for word in words.split():
        pattern = "".join(".*" if letter == "*" else "." if letter == "?" else re.escape(letter) for letter in word)
        found = [name for name in names if re.fullmatch(pattern, name)]
        if not found:
            raise ValueError(f"{label}: get_ports {word} matches no port")
        ports += found
    return ports


# Each port's delays as (direction, clock, side) from the hand-off SDC, and the ports that clocks are created on.
def port_delays(path, names):
    label = os.path.basename(path)
    with open(path) as text:
        commands = sdc_commands(text.read())
    port_list = r"\[get_ports (\{[^{}]*\}|[^\s{}\[\]]+)\]"
    groups_found = {}
    delays = {}
    sources = set()
    for number, _, command in commands:
        found = re.fullmatch(r"set (\w+) " + port_list, command)
        if found:
            groups_found[found.group(1)] = matching_ports(found.group(2).strip("{}"), names, label)
            continue
        if command.startswith("create_clock "):
            found = re.search(port_list + "$", command)
            if found:
                sources.update(matching_ports(found.group(1).strip("{}"), names, label))
            continue
        if not re.match(r"set_(input|output)_delay\s", command):
            continue
        found = re.fullmatch(r"set_(input|output)_delay -clock (\w+) -reference_pin \$\w+ -(max|min) [-\d.]+ "
                             r"(?:-add_delay )?(?:\$(\w+)|" + port_list + ")", command)
        if found is None:
            raise ValueError(f"{label}: the port delay at line {number} is not understood")
        direction, clock, side, group, words = found.groups()
        if group is not None and group not in groups_found:
            raise ValueError(f"{label}: line {number} times ${group}, which is no port group")
        for port in groups_found[group] if group is not None else matching_ports(words.strip("{}"), names, label):
            delays.setdefault(port, set()).add((direction, clock, side))
    return delays, sources


def compare_slack(check, mode, corner, sdc_path, signed_path, path):
    signed, signed_references = read_slack(signed_path)
    handoff, references = read_slack(path)
    check.expect(set(signed) == set(handoff), f"{mode} at {corner}: the slack tables name different ports")
    delays, sources = port_delays(sdc_path, [name for name in signed if name != "design"])
    clocks = {clock for kinds in delays.values() for _, clock, _ in kinds}
    check.expect(sorted(signed_references) == sorted(references),
                 f"{mode} at {corner}: reference pins of {', '.join(sorted(signed_references))} with the signed-off "
                 f"SDC, of {', '.join(sorted(references))} with the hand-off SDC")
    known = sorted(set(signed_references) & set(references))
    for clock in sorted(clocks - set(known)):
        check.expect(False, f"{mode} at {corner}: the port delays of {clock} have no reference pin in both tables")
    for clock in known:
        helper, named = signed_references[clock], references[clock]
        # At slow the hand-off SDC names the helper's own choice, so only a fast session may count from another pin.
        if corner == "slow":
            check.expect(helper[0] == named[0], f"{mode} at slow: the hand-off SDC counts {clock} from {named[0]}, "
                                                f"the helper chose {helper[0]}")
        print(f"{mode} at {corner}: {clock} counts from {helper[0]} at {helper[1]:.4f}/{helper[2]:.4f} ns "
              f"(early/late) with the helper, from {named[0]} at {named[1]:.4f}/{named[2]:.4f} ns with the hand-off "
              f"SDC, {(named[1] - helper[1]) * 1000:+.2f}/{(named[2] - helper[2]) * 1000:+.2f} ps")

    def shift(direction, clock, side):
        if clock not in known:
            return 0.0
        index, sign = ARRIVAL[side], SIGN[(direction, side)]
        return sign * references[clock][index] - sign * signed_references[clock][index]

    # The design's worst slack and a clock port's slack come from a port path or from one inside the block, so each
    # may move by any shift of its kind or by none.
    every = {side: [shift(*kind) for kinds in delays.values() for kind in kinds if kind[2] == side] + [0.0]
             for side in ARRIVAL}
    largest = (0.0, "")
    for name in sorted(set(signed) & set(handoff), key=natural):
        for index, kind, side in ((0, "setup", "max"), (1, "hold", "min")):
            if name == "design" or name in sources:
                shifts = every[side]
            else:
                shifts = [shift(*delay) for delay in delays.get(name, ()) if delay[2] == side] or [0.0]
            one, other = handoff[name][index], signed[name][index]
            low, high = other + min(shifts), other + max(shifts)
            left = 0.0 if one == other else max(low - one, one - high, 0.0)
            expected = f"{min(shifts) * 1000:+.2f} ps" if len(set(shifts)) == 1 else \
                f"{min(shifts) * 1000:+.2f} to {max(shifts) * 1000:+.2f} ps"
            check.expect(left <= SLACK_TOLERANCE_NS,
                         f"{mode} at {corner}: {name} {kind} slack {one:+.4f} ns with the hand-off SDC, "
                         f"{other:+.4f} ns with the signed-off one, where the reference pins explain {expected}")
            if left > largest[0]:
                largest = (left, f" ({name} {kind})")
    setup, hold = signed["design"]
    print(f"{mode} at {corner}: worst setup {setup:+.4f} ns and hold {hold:+.4f} ns with the signed-off SDC, "
          f"{handoff['design'][0]:+.4f} and {handoff['design'][1]:+.4f} ns with the hand-off SDC, "
          f"{len(signed) - 1} ports compared, largest difference after the shift {largest[0] * 1000:.3f} ps"
          f"{largest[1]} against {SLACK_TOLERANCE_NS * 1000:.0f} ps allowed")


def pairs(entries):
    found = {}
    for entry in entries:
        name, paths = entry.split("=", 1)
        found[name] = paths.split(",")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--frozen-lef")
    reference.add_argument("--tech-lef", help="hold the abstract against the routed DEF of --def instead")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--shift-lib", action="append", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE=SIGNED_SDC,HANDOFF_SDC")
    parser.add_argument("--slack", action="append", required=True, help="MODE_CORNER=SIGNED_TABLE,HANDOFF_TABLE")
    parser.add_argument("--clearance", required=True, help="the outline clearance table")
    parser.add_argument("--level", required=True, help="the block's level in that table")
    arguments = parser.parse_args()

    check = Check()

    # Each group runs on its own, so that a file that can't be read fails it and leaves the others to run.
    def run(step, *values):
        try:
            return step(check, *values)
        except Exception as error:
            check.expect(False, f"{step.__name__}: {type(error).__name__}: {error}")
            return None

    def config_allows(path, seen=()):
        # The configuration's own [[allow]] entries and those of the files that it includes, paths from the root.
        with open(path, "rb") as config:
            settings = tomllib.load(config)
        includes = settings.get("include", [])
        if isinstance(includes, str):
            includes = [includes]
        allowed = list(settings.get("allow", []))
        for included in includes:
            if included in seen:
                raise ValueError(f"{path} includes {included} twice")
            allowed += config_allows(included, seen + (included,))
        return allowed

    def read_inputs(check):
        ports = netlist_ports(arguments.netlist)
        outline = die_outline(arguments.def_path)
        allowed = config_allows(arguments.config)
        unread = {name for entry in allowed if entry.get("what") == "unread_input" for name in entry["names"]}
        constant = {name for entry in allowed if entry.get("what") == "constant_output" for name in entry["names"]}
        print(f"{os.path.basename(arguments.netlist)}: {len(ports)} ports, "
              f"{sum(kind == 'input' for kind in ports.values())} inputs, "
              f"{sum(kind == 'output' for kind in ports.values())} outputs")
        return ports, outline, unread, constant

    inputs = run(read_inputs)
    if inputs is not None:
        ports, outline, unread, constant = inputs
        run(check_lef, arguments.lef, ports, outline)
        views = dict(entry.split("=", 1) for entry in arguments.lib)
        check.expect(sorted(views) == sorted(CORNERS), f"views {sorted(views)}, not {sorted(CORNERS)}")
        libraries = {}
        for corner in ORDER:
            if corner in views:
                library = run(check_liberty, corner, views[corner], ports, unread, constant)
                if library is not None:
                    libraries[corner] = library
        if sorted(libraries) == sorted(CORNERS):
            run(check_corner_order, libraries, ports)
        shift_views = dict(entry.split("=", 1) for entry in arguments.shift_lib)
        check.expect(sorted(shift_views) == sorted(SHIFT_CORNERS),
                     f"shift models {sorted(shift_views)}, not {sorted(SHIFT_CORNERS)}")
        delays = {}
        for corner in SHIFT_CORNERS:
            if corner in shift_views:
                found = run(check_shift_liberty, corner, shift_views[corner], ports)
                if found is not None:
                    delays[corner] = found
        if sorted(delays) == sorted(SHIFT_CORNERS):
            run(check_shift_order, delays)
    if arguments.frozen_lef:
        run(compare_abstracts, arguments.lef, arguments.frozen_lef)
    else:
        run(compare_layout, arguments.lef, arguments.def_path, arguments.tech_lef)
    run(check_clearance, arguments.lef, arguments.clearance, arguments.level)
    sdcs = pairs(arguments.sdc)
    tables = pairs(arguments.slack)
    sessions = [f"{mode}_{corner}" for mode in HELD for corner in SLACK_CORNERS]
    check.expect(sorted(sdcs) == sorted(HELD), f"SDCs of {sorted(sdcs)}, not of {sorted(HELD)}")
    check.expect(sorted(tables) == sorted(sessions), f"slack tables of {sorted(tables)}, not of {sorted(sessions)}")
    for mode in sorted(HELD):
        if mode in sdcs:
            run(check_sdc, mode, *sdcs[mode])
        for corner in SLACK_CORNERS:
            if f"{mode}_{corner}" in tables and mode in sdcs:
                run(compare_slack, mode, corner, sdcs[mode][1], *tables[f"{mode}_{corner}"])

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"HANDOFF CHECK {'FAIL' if check.failures else 'PASS'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
