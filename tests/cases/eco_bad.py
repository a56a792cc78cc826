import re
import sys

# Each fault with what it changes in a copy of the ECO's DEF, and the failure line that it must give.
FAULTS = {
    "banned_left": ("one two-input NAND given the banned four-input NAND's master",
                    "FAIL banned: 1 instances of sg13g2_nand4_1 in the ECO"),
    "macro_moved": ("the first data bank's SRAM moved 10 um east", "FAIL macros: u_bank.u_data0.u_sram is at"),
    "root_moved": ("the clk tree's root buffer moved one site east", "FAIL clocks: the root of clk changed"),
}


def move(line, dx):
    match = re.search(r"\( (\d+) (\d+) \)", line)
    if match is None:
        raise ValueError(f"no place in: {line.strip()}")
    moved = f"( {int(match.group(1)) + dx} {match.group(2)} )"
    return line[:match.start()] + moved + line[match.end():]


def plant(fault, text):
    lines = text.split("\n")
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        if fault == "banned_left" and fields[2] == "sg13g2_nand2_1":
            lines[number] = line.replace("sg13g2_nand2_1", "sg13g2_nand4_1", 1)
            return "\n".join(lines)
        if fault == "macro_moved" and fields[1] == "u_bank.u_data0.u_sram":
            lines[number] = move(line, 10000)
            return "\n".join(lines)
        if fault == "root_moved" and fields[1] == "clkbuf_0_clk":
            lines[number] = move(line, 480)
            return "\n".join(lines)
    raise ValueError(f"{fault}: no component to change")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--expect":
        print(FAULTS[sys.argv[2]][1])
        return
    fault, source, target = sys.argv[1:4]
    with open(source) as text:
        changed = plant(fault, text.read())
    with open(target, "w") as text:
        text.write(changed)


if __name__ == "__main__":
    main()
