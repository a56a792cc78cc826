import argparse
import os
import re
import sys

SCALE = 1.10
RC_CORNERS = {"rcx_max.rules": 1.12, "rcx_min.rules": 0.88}
TOLERANCE = 1e-6
SCALED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
RULES_LAYERS = {"1", "2", "3", "4", "5"}
RULES_COLUMNS = ["spacing", "coupling", "fringe", "resistance"]
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
SEPARATOR = re.compile(r"([\s;(){}]+)")


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def read(path):
    with open(path) as text:
        return text.read()


# FIGURES IN CONTEXT
# Each reader gives, for the numbers of one line, a label and whether the figure must scale.
def tech_lef_figures(state, line, words):
    if words and words[0] in ("LAYER", "END") and not line[:1].isspace():
        state["layer"] = words[1] if words[0] == "LAYER" and len(words) > 1 else None
    layer = state.get("layer")
    labels = []
    for index, word in enumerate(words):
        if NUMBER.fullmatch(word):
            name = " ".join(item for item in words[:index] if not NUMBER.fullmatch(item) and item != ";")
            scale = layer in SCALED_LAYERS and words[0] in ("CAPACITANCE", "EDGECAPACITANCE")
            labels.append((index, f"{layer or 'header'} {name}", scale))
    return labels


def rules_figures(state, line, words, layers=RULES_LAYERS):
    if len(words) > 2 and words[0] == "Metal":
        state["table"] = " ".join(words)
        state["capacitance"] = words[1] in layers and words[2] != "RESOVER"
    numbers = [index for index, word in enumerate(words) if NUMBER.fullmatch(word)]
    if words and len(numbers) == len(words) and len(words) == len(RULES_COLUMNS) and state.get("table"):
        return [(index, f"{state['table']}, spacing {words[0]}, {RULES_COLUMNS[index]}",
                 state["capacitance"] and RULES_COLUMNS[index] in ("coupling", "fringe")) for index in numbers]
    return [(index, " ".join(words[:index]) or "header", False) for index in numbers]


def set_rc_figures(state, line, words):
    labels = []
    for index, word in enumerate(words):
        if not NUMBER.fullmatch(word) or index == 0:
            continue
        command, option = words[0], words[index - 1]
        if "-layer" in words:
            target = words[words.index("-layer") + 1]
        elif "-via" in words:
            target = words[words.index("-via") + 1]
        else:
            target = " ".join(item for item in words if item in ("-signal", "-clock"))
        scale = option == "-capacitance" and (command == "set_wire_rc" or target in SCALED_LAYERS)
        labels.append((index, f"{command} {target} {option}", scale))
    return labels


def corner_rules_figures(state, line, words):
    return rules_figures(state, line, words, {str(layer) for layer in range(1, 8)})


def compare_figures(check, name, source, updated, figures, factor=SCALE):
    source_lines = read(source).split("\n")
    updated_lines = read(updated).split("\n")
    if not check.expect(len(source_lines) == len(updated_lines),
                        f"{name}: {len(updated_lines)} lines against {len(source_lines)} in the source"):
        return
    state = {}
    scaled, groups, kept = 0, set(), 0
    for number, (old_line, new_line) in enumerate(zip(source_lines, updated_lines), 1):
        old_parts, new_parts = SEPARATOR.split(old_line), SEPARATOR.split(new_line)
        old_words = [part for part in old_parts[::2] if part]
        new_words = [part for part in new_parts[::2] if part]
        labels = figures(state, old_line, old_words)
        numeric = {index for index, _, _ in labels}
        shape = [word if index not in numeric else "#" for index, word in enumerate(old_words)]
        new_shape = [word if index not in numeric else "#" for index, word in enumerate(new_words)]
        if not check.expect(len(old_words) == len(new_words) and shape == new_shape
                            and old_parts[1::2] == new_parts[1::2], f"{name}: line {number} differs in its text"):
            continue
        for index, label, scale in labels:
            old, new = old_words[index], new_words[index]
            if not check.expect(NUMBER.fullmatch(new) is not None, f"{name}: {label} is {new}, not a number "
                                f"(line {number})"):
                continue
            if scale:
                expected = float(old) * factor
                if check.expect(abs(float(new) - expected) <= TOLERANCE * abs(expected),
                                f"{name}: {label} is {new}, not {factor:.2f} x {old} (line {number})") and expected:
                    scaled += 1
                    groups.add(label.split(",")[0])
            else:
                kept += 1
                check.expect(new == old, f"{name}: {label} changed from {old} to {new} (line {number})")
    return scaled, groups, kept


# CELLS
LIBERTY_MARK = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{};]', re.S)


def liberty_cells(path):
    text = read(path)
    cells = {}
    depth = 0
    statement = 0
    opened = []
    library = False
    for match in LIBERTY_MARK.finditer(text):
        mark = match.group()
        if mark == "{":
            header = re.sub(r"/\*.*?\*/", "", text[statement:match.start()], flags=re.S).strip()
            if depth == 0:
                library = library or header.startswith("library")
            opened.append((header, statement))
            depth += 1
        elif mark == "}":
            if depth == 0:
                raise ValueError(f"closing brace outside any group at line {text.count(chr(10), 0, match.start()) + 1}")
            header, start = opened.pop()
            depth -= 1
            cell = re.fullmatch(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', header)
            if depth == 1 and cell:
                if cell.group(1) in cells:
                    raise ValueError(f"cell {cell.group(1)} twice")
                cells[cell.group(1)] = text[start:match.end()].strip()
        if mark in "{};":
            statement = match.end()
    if depth != 0 or not library:
        raise ValueError("the library group does not end" if depth else "no library group")
    return cells


def lef_macros(path):
    text = read(path)
    macros = {}
    for match in re.finditer(r"^MACRO[ \t]+(\S+)[ \t]*\n(.*?)^END[ \t]+(\S+)[ \t]*$", text, re.M | re.S):
        if match.group(1) != match.group(3):
            raise ValueError(f"MACRO {match.group(1)} ends as {match.group(3)}")
        macros[match.group(1)] = match.group()
    if not macros:
        raise ValueError("no MACRO")
    return macros


def compare_cells(check, name, source, updated, banned):
    for cell in sorted(banned - set(source)):
        check.expect(False, f"{name}: banned cell {cell} is not in the source")
    for cell in sorted(banned & set(updated)):
        check.expect(False, f"{name}: banned cell {cell} present")
    for cell in sorted(set(source) - banned):
        if check.expect(cell in updated, f"{name}: cell {cell} missing"):
            check.expect(updated[cell] == source[cell], f"{name}: cell {cell} differs from the source")
    for cell in sorted(set(updated) - set(source)):
        check.expect(False, f"{name}: cell {cell} is not in the source")
    return len(set(updated) & set(source))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
                        if os.environ.get("FLOW_HOME") else None)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--banned", nargs="+", required=True)
    arguments = parser.parse_args()
    check = Check()
    if arguments.platform is None:
        sys.exit("give --platform or set FLOW_HOME\nCHECK KIT FAIL")
    platform, kit = arguments.platform, arguments.kit

    banned = set(arguments.banned)
    try:
        listed = read(os.path.join(kit, "banned.txt")).split()
        check.expect(sorted(listed) == sorted(banned),
                     f"banned.txt: {' '.join(listed)}, not {' '.join(sorted(banned))}")
        print(f"banned.txt: {len(listed)} cells")
    except OSError as error:
        check.expect(False, f"banned.txt: cannot read ({error.strerror})")

    figures = [("lef/sg13g2_tech.lef", tech_lef_figures, {f"{layer} CAPACITANCE CPERSQDIST" for layer in SCALED_LAYERS}
                | {f"{layer} EDGECAPACITANCE" for layer in SCALED_LAYERS}),
               ("rcx_patterns.rules", rules_figures, {f"Metal {layer}" for layer in RULES_LAYERS}),
               ("setRC.tcl", set_rc_figures, {f"set_layer_rc {layer} -capacitance" for layer in SCALED_LAYERS}
                | {"set_wire_rc -signal -capacitance", "set_wire_rc -clock -capacitance"})]
    for path, reader, wanted in figures:
        name = os.path.basename(path)
        try:
            result = compare_figures(check, name, os.path.join(platform, path), os.path.join(kit, path), reader)
        except (OSError, ValueError, IndexError) as error:
            check.expect(False, f"{name}: cannot read ({error})")
            continue
        if result is None:
            continue
        scaled, groups, kept = result
        found = {label for label in wanted if any(group == label or group.startswith(label + " ") for group in groups)}
        for label in sorted(wanted - found):
            check.expect(False, f"{name}: no scaled figure of {label}")
        print(f"{name}: {scaled} figures scaled by 1.10, {kept} other figures unchanged")

    # The rules at maximum and minimum RC against the updated ones, every layer's capacitance scaled.
    for path, factor in RC_CORNERS.items():
        try:
            result = compare_figures(check, path, os.path.join(kit, "rcx_patterns.rules"), os.path.join(kit, path),
                                     corner_rules_figures, factor)
        except (OSError, ValueError, IndexError) as error:
            check.expect(False, f"{path}: cannot read ({error})")
            continue
        if result is None:
            continue
        scaled, groups, kept = result
        for layer in range(1, 8):
            check.expect(any(group.startswith(f"Metal {layer} ") for group in groups),
                         f"{path}: no scaled figure of Metal {layer}")
        print(f"{path}: {scaled} figures scaled by {factor:.2f} from the updated rules, {kept} other figures unchanged")

    views = [f"lib/sg13g2_stdcell_{corner}.lib" for corner in arguments.corners]
    for path in views + ["lef/sg13g2_stdcell.lef"]:
        name = os.path.basename(path)
        cells = lef_macros if path.endswith(".lef") else liberty_cells
        try:
            source, updated = cells(os.path.join(platform, path)), cells(os.path.join(kit, path))
        except (OSError, ValueError) as error:
            check.expect(False, f"{name}: cannot read ({error})")
            continue
        kept = compare_cells(check, name, source, updated, banned)
        print(f"{name}: {kept} of {len(source)} cells kept")

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"CHECK KIT {'FAIL' if check.failures else 'PASS'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
