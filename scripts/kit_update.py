import argparse
import filecmp
import fnmatch
import itertools
import os
import re
import sys

SCALE = 1.10
# The sign-off takes the slow corner at maximum RC and the fast one at minimum, 1.12 and 0.88 times the one set of
# rules that the kit has in capacitance. Given rules of its own, it takes them as they are for each corner, so the
# updated rules are written at all three.
RC_CORNERS = {"rcx_max.rules": 1.12, "rcx_min.rules": 0.88}
ALL_RULES_LAYERS = {1, 2, 3, 4, 5, 6, 7}
SCALED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
RULES_LAYERS = {1, 2, 3, 4, 5}
TECH_LEF = "lef/sg13g2_tech.lef"
CELL_LEF = "lef/sg13g2_stdcell.lef"
RULES = "rcx_patterns.rules"
SET_RC = "setRC.tcl"
PDK_RULES = "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"

# Functions that a ban rule can ask for, by input count and truth function
KINDS = {
    "buffer": (1, lambda a: a),
    "mux2": (3, lambda a, b, select: b if select else a),
    "nand4": (4, lambda a, b, c, d: not (a and b and c and d)),
    "nor4": (4, lambda a, b, c, d: not (a or b or c or d)),
}

# Rows of the capacitance tables (OVER, UNDER, DIAGUNDER and OVER n UNDER m) hold four figures: spacing, coupling
# capacitance, fringe capacitance and resistance. The fourth is the same in every row of a table and is half of the
# layer's RESOVER figure, so it is taken as resistance and checked to stay constant; only the second and third scale.
RULES_COLUMNS = ["spacing", "coupling", "fringe", "resistance"]
RULES_CAPACITANCE = (1, 2)


class KitError(Exception):
    pass


def source_path(platform, name):
    path = os.path.join(platform, name)
    if not os.path.isfile(path):
        raise KitError(f"{path}: no such file")
    return path


def read(path):
    with open(path) as text:
        return text.read()


def write(path, text):
    # A view whose text is unchanged keeps its date, so that what is built from it is not made again.
    if os.path.exists(path):
        with open(path) as old:
            if old.read() == text:
                return
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write(text)


def scaled(figure, factor=SCALE):
    value = float(figure) * factor
    if value == 0:
        return figure
    if "e" in figure.lower():
        for digits in range(1, 15):
            text = f"{value:.{digits}e}"
            if abs(float(text) - value) <= 1e-12 * abs(value):
                break
        return text.upper() if "E" in figure else text
    for digits in range(1, 16):
        text = f"{value:.{digits}g}"
        if abs(float(text) - value) <= 1e-12 * abs(value):
            return text
    return repr(value)


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, name, arguments, start):
        self.name = name
        self.arguments = arguments
        self.start = start
        self.end = None
        self.attributes = {}
        self.children = []

    def groups(self, name):
        return [child for child in self.children if child.name == name]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token.startswith("\\") or token == ",":
            continue
        tokens.append((token, match.start(), match.end()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise KitError(f"{path}: cannot read line {line}")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') and token.endswith('"') else token


def parse_liberty(text, path):
    tokens = liberty_tokens(text, path)
    root = Group("", [], 0)
    stack = [root]
    index = 0

    def fail(position, reason):
        line = text.count("\n", 0, position) + 1
        raise KitError(f"{path}: line {line}: {reason}")

    while index < len(tokens):
        word, start, end = tokens[index]
        if word == "}":
            if len(stack) == 1:
                fail(start, "closing brace outside any group")
            stack.pop().end = end
            index += 1
            continue
        if index + 1 >= len(tokens):
            fail(start, f"statement {word} does not end")
        following = tokens[index + 1][0]
        if following == ":":
            last = index + 2
            while last < len(tokens) and tokens[last][0] not in (";", "{", "}"):
                last += 1
            if last == len(tokens) or tokens[last][0] != ";":
                fail(start, f"attribute {word} does not end with a semicolon")
            stack[-1].attributes[word] = " ".join(token for token, _, _ in tokens[index + 2:last])
            index = last + 1
        elif following == "(":
            last = index + 2
            while last < len(tokens) and tokens[last][0] not in (")", "(", "{", "}", ";"):
                last += 1
            if last + 1 >= len(tokens) or tokens[last][0] != ")":
                fail(start, f"arguments of {word} do not end")
            arguments = [unquote(token) for token, _, _ in tokens[index + 2:last]]
            if tokens[last + 1][0] == "{":
                group = Group(word, arguments, start)
                stack[-1].children.append(group)
                stack.append(group)
            elif tokens[last + 1][0] != ";":
                fail(start, f"{word} is neither a group nor an attribute")
            index = last + 2
        else:
            fail(start, f"unexpected {following} after {word}")
    if len(stack) != 1:
        fail(len(text), f"group {stack[-1].name} does not end")
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise KitError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def liberty_cells(library):
    return {group.arguments[0]: group for group in library.groups("cell")}


# FUNCTIONS
def function_tokens(expression):
    raw = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]|\S", expression)
    tokens = []
    for token in raw:
        starts_operand = token == "(" or token == "!" or re.match(r"\w", token)
        if tokens and starts_operand and (tokens[-1] in (")", "'") or re.match(r"\w", tokens[-1])):
            tokens.append("*")
        tokens.append(token)
    return tokens


def parse_function(expression):
    tokens = function_tokens(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    def product():
        node = exclusive()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if take() != ")":
                raise KitError(f"function {expression}: unbalanced parentheses")
            return node
        if token in ("0", "1"):
            return ("constant", token == "1")
        if token is not None and re.match(r"[A-Za-z_]", token):
            return ("pin", token)
        raise KitError(f"function {expression}: unexpected {token}")

    tree = either()
    if position != len(tokens):
        raise KitError(f"function {expression}: unexpected {tokens[position]}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"or": left or right, "and": left and right, "xor": left != right}[kind]


def function_pins(node):
    if node[0] == "pin":
        return {node[1]}
    return set().union(*(function_pins(child) for child in node[1:] if isinstance(child, tuple)))


def has_function(cell, kind):
    arity, reference = KINDS[kind]
    pins = cell.groups("pin")
    inputs = [pin.arguments[0] for pin in pins if unquote(pin.attributes.get("direction", "")) == "input"]
    outputs = [pin for pin in pins if unquote(pin.attributes.get("direction", "")) == "output"]
    if len(inputs) != arity or len(outputs) != 1 or "function" not in outputs[0].attributes:
        return False
    tree = parse_function(unquote(outputs[0].attributes["function"]))
    if not function_pins(tree) <= set(inputs):
        return False
    for order in itertools.permutations(inputs):
        if all(evaluate(tree, dict(zip(order, values))) == bool(reference(*values))
               for values in itertools.product((False, True), repeat=arity)):
            return True
    return False


# BAN RULES
def banned_cells(rules, libraries, lef_macros):
    banned = []
    for rule in rules:
        pattern, _, kind = rule.partition(":")
        if kind not in KINDS:
            raise KitError(f"rule {rule}: no function {kind}, only {', '.join(KINDS)}")
        matched = {}
        for path, cells in libraries.items():
            names = sorted(name for name in cells if fnmatch.fnmatchcase(name, pattern))
            if not names:
                raise KitError(f"rule {rule} matches no cell of {os.path.basename(path)}")
            for name in names:
                if not has_function(cells[name], kind):
                    raise KitError(f"rule {rule}: {name} in {os.path.basename(path)} is not a {kind}")
            matched[path] = names
        every = sorted(set().union(*matched.values()))
        for path, names in matched.items():
            missing = sorted(set(every) - set(names))
            if missing:
                raise KitError(f"rule {rule}: {', '.join(missing)} missing from {os.path.basename(path)}")
        missing = [name for name in every if name not in lef_macros]
        if missing:
            raise KitError(f"rule {rule}: {', '.join(missing)} missing from the cell LEF")
        print(f"rule {rule}: {', '.join(every)}")
        banned += [name for name in every if name not in banned]
    return banned


def whole_lines(text, start, end, what):
    line_start = text.rfind("\n", 0, start) + 1
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 else line_end + 1
    if text[line_start:start].strip() or text[end:line_end].strip():
        raise KitError(f"{what} does not stand on lines of its own")
    return line_start, line_end


def remove_spans(text, spans):
    kept = []
    position = 0
    for start, end in sorted(spans):
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    return "".join(kept)


def liberty_without(path, text, library, banned):
    cells = liberty_cells(library)
    spans = [whole_lines(text, cells[name].start, cells[name].end, f"{path}: cell {name}") for name in banned]
    return remove_spans(text, spans)


def liberty_only(path, text, library, banned):
    cells = liberty_cells(library)
    spans = [whole_lines(text, cell.start, cell.end, f"{path}: cell {name}")
             for name, cell in cells.items() if name not in banned]
    kept = remove_spans(text, spans)
    name = re.search(r"^library \((\w+)\)", kept, re.M)
    if name is None:
        raise KitError(f"{path}: no library line")
    return kept[:name.start(1)] + name.group(1) + "_banned" + kept[name.end(1):]


# LEF
def lef_macros(text, path):
    macros = {}
    for match in re.finditer(r"^MACRO[ \t]+(\S+)[ \t]*$", text, re.M):
        name = match.group(1)
        end = re.compile(r"^END[ \t]+" + re.escape(name) + r"[ \t]*$", re.M).search(text, match.end())
        if end is None:
            raise KitError(f"{path}: MACRO {name} does not end")
        if name in macros:
            raise KitError(f"{path}: MACRO {name} twice")
        macros[name] = (match.start(), end.end())
    if not macros:
        raise KitError(f"{path}: no MACRO")
    return macros


def lef_without(path, text, macros, banned):
    spans = []
    for name in banned:
        start, end = whole_lines(text, *macros[name], f"{path}: MACRO {name}")
        if text.startswith("\n", end):
            end += 1
        spans.append((start, end))
    return remove_spans(text, spans)


def lef_only(path, text, macros, banned):
    spans = []
    for name in macros:
        if name in banned:
            continue
        start, end = whole_lines(text, *macros[name], f"{path}: MACRO {name}")
        if text.startswith("\n", end):
            end += 1
        spans.append((start, end))
    site = re.search(r"^SITE\s+(\S+).*?^END\s+\1[ \t]*\n", text, re.M | re.S)
    if site is None:
        raise KitError(f"{path}: no SITE")
    spans.append((site.start(), site.end()))
    return remove_spans(text, spans)


def scale_tech_lef(path, text, changes):
    lines = text.split("\n")
    layer = None
    found = set()
    for number, line in enumerate(lines, 1):
        block = re.match(r"(LAYER|END)\s+(\S+)", line)
        if block:
            layer = block.group(2) if block.group(1) == "LAYER" else None
            continue
        if layer not in SCALED_LAYERS:
            continue
        figure = re.match(r"(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$", line)
        if figure:
            kind = "CPERSQDIST" if "CPERSQDIST" in figure.group(1) else "EDGECAPACITANCE"
            if (layer, kind) in found:
                raise KitError(f"{path}: {layer} has {kind} twice")
            found.add((layer, kind))
            new = scaled(figure.group(2))
            lines[number - 1] = figure.group(1) + new + figure.group(3)
            changes.append(f"line {number}, {layer} {kind}: {figure.group(2)} -> {new}")
    for layer in SCALED_LAYERS:
        for kind in ("CPERSQDIST", "EDGECAPACITANCE"):
            if (layer, kind) not in found:
                raise KitError(f"{path}: no {kind} in LAYER {layer}")
    return "\n".join(lines)


# EXTRACTION RULES
def scale_rules(path, text, changes, factor=SCALE, layers=RULES_LAYERS):
    lines = text.split("\n")
    header = None
    layer = None
    capacitance = False
    resistance = None
    scaled_layers = set()
    for number, line in enumerate(lines, 1):
        parts = re.split(r"(\s+)", line.strip())
        words = parts[::2]
        if re.match(r"Metal \d+ ", line):
            header = line.strip()
            layer = int(words[1])
            capacitance = words[2] in ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
            resistance = None
            continue
        if layer not in layers or not capacitance or not re.fullmatch(r"[-+\d.eE]+", words[0]):
            continue
        if len(words) != len(RULES_COLUMNS):
            raise KitError(f"{path}: line {number} of {header} has {len(words)} figures, not {len(RULES_COLUMNS)}")
        if resistance is None:
            resistance = words[3]
        elif float(words[3]) != float(resistance):
            raise KitError(f"{path}: line {number} of {header}: the resistance column is not constant")
        for column in RULES_CAPACITANCE:
            new = scaled(words[column], factor)
            if new != words[column]:
                changes.append(f"line {number}, {header}, spacing {words[0]}, {RULES_COLUMNS[column]}: "
                               f"{words[column]} -> {new}")
                scaled_layers.add(layer)
                parts[2 * column] = new
        lines[number - 1] = line[:len(line) - len(line.lstrip())] + "".join(parts) + line[len(line.rstrip()):]
    if layers - scaled_layers:
        raise KitError(f"{path}: no capacitance of Metal {min(layers - scaled_layers)}")
    return "\n".join(lines)


# LAYER RC SETTINGS
def scale_set_rc(path, text, changes):
    lines = text.split("\n")
    wanted = {f"set_layer_rc {layer}" for layer in SCALED_LAYERS} | {"set_wire_rc -signal", "set_wire_rc -clock"}
    found = set()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc") or "-capacitance" not in words:
            continue
        if words[0] == "set_layer_rc":
            if "-layer" not in words:
                continue
            target = f"set_layer_rc {words[words.index('-layer') + 1]}"
        else:
            target = "set_wire_rc " + " ".join(word for word in words if word in ("-signal", "-clock"))
        if target not in wanted:
            continue
        if target in found:
            raise KitError(f"{path}: {target} twice")
        found.add(target)
        position = words.index("-capacitance") + 1
        old = words[position]
        words[position] = scaled(old)
        lines[number - 1] = re.sub(r"(-capacitance\s+)" + re.escape(old),
                                   lambda match: match.group(1) + words[position], line, count=1)
        changes.append(f"line {number}, {target} -capacitance: {old} -> {words[position]}")
    if wanted - found:
        raise KitError(f"{path}: no {' or '.join(sorted(wanted - found))} with a capacitance")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
                        if os.environ.get("FLOW_HOME") else None)
    parser.add_argument("--pdk-rules", default=os.path.join(os.environ["PDK_ROOT"], PDK_RULES)
                        if os.environ.get("PDK_ROOT") else None)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--ban", nargs="+", required=True, metavar="PATTERN:FUNCTION")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.platform is None or arguments.pdk_rules is None:
        sys.exit("KIT UPDATE FAIL: give --platform and --pdk-rules, or set FLOW_HOME and PDK_ROOT")

    summary = os.path.join(arguments.out, "changes.txt")
    if os.path.exists(summary):
        os.remove(summary)
    try:
        platform = arguments.platform
        rules = source_path(platform, RULES)
        if not filecmp.cmp(rules, arguments.pdk_rules, shallow=False):
            raise KitError(f"{rules} differs from {arguments.pdk_rules}, which the sign-off extraction reads")
        libraries = {}
        for corner in arguments.corners:
            path = source_path(platform, f"lib/sg13g2_stdcell_{corner}.lib")
            text = read(path)
            library = parse_liberty(text, path)
            libraries[path] = (text, library, liberty_cells(library))
        cell_lef = source_path(platform, CELL_LEF)
        cell_text = read(cell_lef)
        macros = lef_macros(cell_text, cell_lef)
        banned = banned_cells(arguments.ban, {path: cells for path, (_, _, cells) in libraries.items()}, macros)

        report = []
        for path, (text, library, _) in libraries.items():
            name = os.path.basename(path)
            write(os.path.join(arguments.out, "lib", name), liberty_without(path, text, library, banned))
            report.append((name, [f"removed {cell}" for cell in banned]))

            # The frozen design's synthesized netlist still holds banned cells, and is read as the ECO's reference
            # with these views of them alone.
            write(os.path.join(arguments.out, "reference", name.replace(".lib", "_banned.lib")),
                  liberty_only(path, text, library, banned))
        write(os.path.join(arguments.out, CELL_LEF), lef_without(cell_lef, cell_text, macros, banned))
        write(os.path.join(arguments.out, "reference", "sg13g2_banned.lef"), lef_only(cell_lef, cell_text, macros, banned))
        report.append((os.path.basename(CELL_LEF), [f"removed {cell}" for cell in banned]))

        for name, scale in ((TECH_LEF, scale_tech_lef), (RULES, scale_rules), (SET_RC, scale_set_rc)):
            path = source_path(platform, name)
            changes = []
            write(os.path.join(arguments.out, name), scale(path, read(path), changes))
            report.append((os.path.basename(name), changes))
        updated_rules = os.path.join(arguments.out, RULES)
        for name, factor in RC_CORNERS.items():
            changes = []
            write(os.path.join(arguments.out, name),
                  scale_rules(updated_rules, read(updated_rules), changes, factor, ALL_RULES_LAYERS))
            report.append((name, changes))
        write(os.path.join(arguments.out, "banned.txt"), "".join(f"{cell}\n" for cell in banned))
    except (KitError, OSError) as error:
        print(f"KIT UPDATE FAIL: {error}")
        return 1

    lines = []
    for name, changes in report:
        lines.append(f"{name}: {len(changes)} changes")
        lines += [f"  {change}" for change in changes]
    lines.append("")
    lines += [f"{name}: {len(changes)} changes" for name, changes in report]
    lines.append(f"banned: {len(banned)} cells, {' '.join(banned)}")
    print("\n".join(lines))
    write(summary, "\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
