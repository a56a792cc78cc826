import argparse
import re
import sys

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def lef_pins(path, macro):
    with open(path) as text:
        source = text.read()
    body = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", source, re.S | re.M)
    if body is None:
        raise ValueError(f"{path}: no MACRO {macro}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.S | re.M):
        name, text = match.groups()
        use = re.search(r"^\s*USE\s+(\w+)", text, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", text, re.M)
        if direction is None or direction.group(1) not in DIRECTIONS:
            raise ValueError(f"{path}: pin {name} has no direction")
        pins[name] = DIRECTIONS[direction.group(1)]
    if not pins:
        raise ValueError(f"{path}: MACRO {macro} has no signal pin")
    return pins


# Bits of a bus become one vector port, so that the block's Liberty buses link to it.
def ports(pins):
    grouped = {}
    for name, direction in pins.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        entry = grouped.setdefault(base, {"direction": direction, "bits": []})
        if entry["direction"] != direction:
            raise ValueError(f"bus {base} mixes directions")
        entry["bits"].append(index)
    result = []
    for base, entry in sorted(grouped.items()):
        bits = entry["bits"]
        if None in bits:
            if len(bits) > 1:
                raise ValueError(f"{base} is both a pin and a bus")
            result.append((base, entry["direction"], None))
            continue
        high, low = max(bits), min(bits)
        if sorted(bits) != list(range(low, high + 1)):
            raise ValueError(f"bus {base} has gaps")
        result.append((base, entry["direction"], (high, low)))
    return result


def wrapper(module, macro, instance, port_list):
    lines = [f"module {module} ("]
    lines.append(",\n".join(f"  {name}" for name, _, _ in port_list))
    lines.append(");")
    for name, direction, width in port_list:
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {direction} {vector}{name};")
    lines.append("")
    lines.append(f"  {macro} {instance} (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in port_list))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="A top module that holds one block and passes each of its pins "
                                     "straight to a port of the same name.")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--macro", default="slc")
    parser.add_argument("--module", default="slc_chip")
    parser.add_argument("--instance", default="u_slc")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        port_list = ports(lef_pins(arguments.lef, arguments.macro))
    except ValueError as error:
        print(f"BLOCK WRAPPER FAIL: {error}")
        return 1
    with open(arguments.out, "w") as out:
        out.write(wrapper(arguments.module, arguments.macro, arguments.instance, port_list))
    bits = sum(1 if width is None else width[0] - width[1] + 1 for _, _, width in port_list)
    print(f"wrapper {arguments.module}: {len(port_list)} ports, {bits} bits, instance {arguments.instance}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
