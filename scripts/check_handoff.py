import argparse
import bisect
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
def clock_to_output(library, name, side):
    point = {"input_net_transition": 0.0, "total_output_net_capacitance": REFERENCE_LOAD_PF}
    groups_found = arcs(library["pins"][name], CLOCK, "rising_edge")
    chosen = [arc for arc in groups_found if (attribute(arc[3], "sdf_cond") is None) == (side == "late")] or groups_found
    values = [arc_value(arc, library["templates"], ["cell_rise", "cell_fall"], point) for arc in chosen]
    values = [value for value in values if value is not None]
    if not values:
        return None
    return max(values) if side == "late" else min(values)


def constraint(library, name, kind):
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    values = [arc_value(arc, library["templates"], ["rise_constraint", "fall_constraint"], point)
              for arc in arcs(library["pins"][name], CLOCK, kind)]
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


def check_liberty(check, corner, path, ports, unread, constant):
    label = os.path.basename(path)
    library = read_liberty(path)
    voltage, temperature = CORNERS[corner]
    check.expect(library["cell"] == "slc", f"{label}: cell {library['cell']}, not slc")
    check.expect(abs(library["voltage"] - voltage) < 1e-6 and abs(library["temperature"] - temperature) < 1e-6,
                 f"{label}: {library['voltage']} V, {library['temperature']} C, not the {corner} corner's "
                 f"{voltage} V, {temperature} C")
    directions = {name: attribute(pin, "direction") for name, pin in library["pins"].items()}
    compare_ports(check, label, ports, directions)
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    arguments = parser.parse_args()

    check = Check()
    try:
        ports = netlist_ports(arguments.netlist)
        outline = die_outline(arguments.def_path)
        with open(arguments.config, "rb") as config:
            allowed = tomllib.load(config).get("allow", [])
        unread = {name for entry in allowed if entry.get("what") == "unread_input" for name in entry["names"]}
        constant = {name for entry in allowed if entry.get("what") == "constant_output" for name in entry["names"]}
        views = dict(entry.split("=", 1) for entry in arguments.lib)
        print(f"{os.path.basename(arguments.netlist)}: {len(ports)} ports, "
              f"{sum(kind == 'input' for kind in ports.values())} inputs, "
              f"{sum(kind == 'output' for kind in ports.values())} outputs")
        check.expect(sorted(views) == sorted(CORNERS), f"views {sorted(views)}, not {sorted(CORNERS)}")
        check_lef(check, arguments.lef, ports, outline)
        libraries = {}
        for corner in ORDER:
            if corner in views:
                libraries[corner] = check_liberty(check, corner, views[corner], ports, unread, constant)
        if sorted(libraries) == sorted(CORNERS):
            check_corner_order(check, libraries, ports)
    except Exception as error:
        check.expect(False, f"{type(error).__name__}: {error}")

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"HANDOFF CHECK {'FAIL' if check.failures else 'PASS'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
