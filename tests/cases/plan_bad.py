import re
import sys

# Each fault of the compact outline's plan with what it changes and the failure line that it must give, in the
# floorplan check on the placed DEF and in the routed check on the routed DEF alike. The faults of the placement
# margin need a core inside the die, as revision E has.
FAULTS = {
    "channel_ab": ("D2, C0 and C1 moved 9 rows south, which leaves channel AB 163.98 um",
                   "FAIL macros: channel AB is 163.98 um, under 167 um"),
    "macro_rotated": ("C0 turned from R0 to MX", "FAIL macros: C0 (u_bank.u_check0.u_sram) is MX, the plan has R0"),
    "macro_outside": ("C1 moved 120 rows north, into the notch", "FAIL macros: C1 lies outside the L"),
    "banks_in_row": ("D3 moved to the east end of row B, and C0 and C1 to D3's place on the north-west arm",
                     "FAIL macros: D2 and D3 share a row north of channel AB"),
    "south_layer": ("rst_n put on the other south layer",
                    "FAIL pins: 1 south pins break the alternation of Metal2 and Metal4 from the west"),
    "south_order": ("clk and test_mode swapped on the south edge",
                    "FAIL pins: the south edge's order differs from the reference's at pin"),
    "strap_pin": ("the south pin just east of the first strap skip moved one pitch west, onto the skip",
                  "FAIL pins: 1 south pins lie within 1.2 um of a TopMetal1 strap's centre"),
    "notch_pin": ("ahb_hsel moved 0.3 um north, so that it ends on the notch's edge",
                  "FAIL pins: ahb_hsel is not on the notch's north-facing edge, 0.3 um inside"),
    "span_cell": ("one cell moved between D0 and D1, where the south pins leave",
                  "FAIL keep-outs: 1 cells between D0 and D1, where the south pins leave"),
    "outline": ("the north-west arm widened by one site", "FAIL outline: die is not the L of 3496 sites by 444 rows"),
    "blocked_rows": ("a placement blockage over the south half of the L, which leaves the cells too few free rows",
                     "FAIL utilization: the cells fill"),
    "macro_on_edge": ("D0 moved onto the die's south-west corner, into the margin",
                      "FAIL macros: D0 reaches into the margin between the core and the die's edge"),
    "core_is_die": ("the rows laid over the whole die's L, as in revision D, so that no margin is left",
                    "FAIL outline: the margin at the south edge is 0.00 um, not"),
    "core_off_grid": ("every row moved half a row north, so that the core's edges are off the die's row grid",
                      "FAIL outline: 6 of the core's 6 corners are off the die's site and row grid"),
    "notch_pin_core": ("ahb_hsel moved one row south, so that it ends 0.3 um inside the core's notch edge",
                       "FAIL pins: ahb_hsel is not on the notch's north-facing edge, 0.3 um inside"),
    "west_pin_core": ("s_axi_arvalid moved east by the margin, so that it touches the core's west edge, not the die's",
                      "FAIL pins: s_axi_arvalid is not on the west edge above row B"),
}
ROW = 3780
SRAM = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": ["D0", "D1", "D2", "D3"],
    "RM_IHPSG13_1P_512x16_c2_bm_bist": ["C0", "C1"],
}
CHECK_WIDTH = 236800  # the 512x16 macro of C0 and C1
HALO = 10000
SITE = 480
ROW_LINE = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;\n", re.M)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def section(text, name):
    start = text.index(f"\n{name} ") + 1
    end = text.index(f"\nEND {name}\n", start) + 1
    return start, end


def macros(text):
    start, end = section(text, "COMPONENTS")
    found = {}
    for match in re.finditer(r"^    - (\S+) (RM_\w+) \+ FIXED \( (-?\d+) (-?\d+) \) (\w+) ;$", text[start:end], re.M):
        found.setdefault(match.group(2), []).append(match.group(1))
    roles = {}
    for cell, names in SRAM.items():
        insts = sorted(found.get(cell, []), key=natural)
        if len(insts) != len(names):
            raise ValueError(f"{len(insts)} of {cell}, not {len(names)}")
        roles.update(zip(names, insts))
    return roles


def fixed(text, inst):
    pattern = re.compile(r"^(    - " + re.escape(inst) + r" \S+ \+ FIXED \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)$", re.M)
    match = pattern.search(text)
    if match is None:
        raise ValueError(f"no fixed component {inst}")
    return match


def location(text, inst):
    match = fixed(text, inst)
    return int(match.group(2)), int(match.group(3))


def place(text, inst, x=None, y=None, orient=None):
    match = fixed(text, inst)
    x = match.group(2) if x is None else str(x)
    y = match.group(3) if y is None else str(y)
    orient = match.group(5) if orient is None else orient
    line = match.group(1) + x + " " + y + match.group(4) + orient + match.group(6)
    return text[:match.start()] + line + text[match.end():]


def pin_block(text, name):
    start, end = section(text, "PINS")
    match = re.compile(r"^    - " + re.escape(name) + r" \+ NET .*?;\n", re.M | re.S).search(text, start, end)
    if match is None:
        raise ValueError(f"no pin {name}")
    return match


def replace_block(text, match, block):
    return text[:match.start()] + block + text[match.end():]


def move_pin(text, name, dx, dy):
    pin = pin_block(text, name)
    return replace_block(text, pin, re.sub(r"\+ FIXED \( (-?\d+) (-?\d+) ",
                                           lambda m: f"+ FIXED ( {int(m.group(1)) + dx} {int(m.group(2)) + dy} ",
                                           pin.group(0), count=1))


def die_size(text):
    area = re.search(r"^DIEAREA (.*) ;$", text, re.M)
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area.group(1))]
    return max(x for x, _ in points), max(y for _, y in points)


def south_pins(text):
    start, end = section(text, "PINS")
    pins = re.finditer(r"^    - (\S+) \+ NET (?:(?!\n    - ).)*?\+ FIXED \( (-?\d+) (-?\d+) \) N ;\n", text[start:end],
                       re.M | re.S)
    return sorted((int(pin.group(2)), pin.group(1)) for pin in pins if pin.group(3) == "500")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--expect" and sys.argv[2] in FAULTS:
        print(FAULTS[sys.argv[2]][1])
        return
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        print("usage: plan_bad.py FAULT REV_D.def OUT.def, or plan_bad.py --expect FAULT, with FAULT one of "
              + ", ".join(FAULTS))
        sys.exit(1)
    fault, source, target = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    roles = macros(text)

    if fault == "channel_ab":
        for role in ("D2", "C0", "C1"):
            text = place(text, roles[role], y=location(text, roles[role])[1] - 9 * ROW)
    elif fault == "macro_rotated":
        text = place(text, roles["C0"], orient="FS")
    elif fault == "macro_outside":
        text = place(text, roles["C1"], y=location(text, roles["C1"])[1] + 120 * ROW)
    elif fault == "banks_in_row":
        row_b = location(text, roles["D2"])[1]
        d3_y = location(text, roles["D3"])[1]
        text = place(text, roles["D3"], x=location(text, roles["D1"])[0], y=row_b)
        text = place(text, roles["C0"], x=0, y=d3_y)
        text = place(text, roles["C1"], x=(CHECK_WIDTH + HALO) // SITE * SITE, y=d3_y)
    elif fault == "south_layer":
        pin = pin_block(text, "rst_n")
        layer = re.search(r"\+ LAYER (Metal[24]) ", pin.group(0)).group(1)
        other = "Metal4" if layer == "Metal2" else "Metal2"
        text = replace_block(text, pin, pin.group(0).replace(f"+ LAYER {layer} ", f"+ LAYER {other} ", 1))
    elif fault == "south_order":
        # Both pins keep their layers, and two pins apart they share one, so only the order changes.
        point = r"\+ FIXED \( -?\d+ -?\d+ \) \w+ ;"
        first, second = pin_block(text, "clk"), pin_block(text, "test_mode")
        first_point = re.search(point, first.group(0)).group(0)
        second_point = re.search(point, second.group(0)).group(0)
        blocks = sorted([(first, second_point), (second, first_point)], key=lambda item: item[0].start(), reverse=True)
        for match, new_point in blocks:
            text = replace_block(text, match, re.sub(point, new_point, match.group(0), count=1))
    elif fault == "strap_pin":
        pins = south_pins(text)
        moved = next(name for (x0, _), (x1, name) in zip(pins, pins[1:]) if x1 - x0 > SITE)
        pin = pin_block(text, moved)
        text = replace_block(text, pin, re.sub(r"\+ FIXED \( (-?\d+) ", lambda m: f"+ FIXED ( {int(m.group(1)) - SITE} ",
                                                  pin.group(0), count=1))
        print(f"{moved} moved west by {SITE / 1000} um")
    elif fault == "notch_pin":
        pin = pin_block(text, "ahb_hsel")
        text = replace_block(text, pin, re.sub(r"\+ FIXED \( (-?\d+) (-?\d+) ",
                                                  lambda m: f"+ FIXED ( {m.group(1)} {int(m.group(2)) + 300} ",
                                                  pin.group(0), count=1))
    elif fault == "notch_pin_core":
        text = move_pin(text, "ahb_hsel", 0, -ROW)
    elif fault == "west_pin_core":
        margin = min(int(row.group(3)) for row in ROW_LINE.finditer(text))
        if margin <= 0:
            raise ValueError("the rows start at the die's west edge, so there is no margin to move the pin across")
        text = move_pin(text, "s_axi_arvalid", margin, 0)
    elif fault == "macro_on_edge":
        text = place(text, roles["D0"], x=0, y=0)
    elif fault == "core_is_die":
        width, height = die_size(text)
        rows = "".join(f"ROW ROW_{index} CoreSite 0 {index * ROW} {'FS' if index % 2 else 'N'} "
                       f"DO {(width if index * ROW < height // 2 else width // 2) // SITE} BY 1 STEP {SITE} 0 ;\n"
                       for index in range(height // ROW))
        first = ROW_LINE.search(text)
        text = text[:first.start()] + rows + ROW_LINE.sub("", text[first.start():])
    elif fault == "core_off_grid":
        text = ROW_LINE.sub(lambda row: f"ROW {row.group(1)} {row.group(2)} {row.group(3)} "
                                        f"{int(row.group(4)) + ROW // 2} {row.group(5)} DO {row.group(6)} BY 1 "
                                        f"STEP {row.group(7)} 0 ;\n", text)
    elif fault == "span_cell":
        start, end = section(text, "COMPONENTS")
        cell = re.compile(r"^(    - \S+ sg13g2_\w+ \+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)$", re.M).search(text, start, end)
        # 30 um west of D1 is past D1's halo and inside the span.
        x = (location(text, roles["D1"])[0] - 30000) // SITE * SITE
        y = location(text, roles["D0"])[1]
        text = text[:cell.start()] + cell.group(1) + f"{x} {y}" + cell.group(4) + text[cell.end():]
    elif fault == "outline":
        area = re.search(r"^DIEAREA (.*) ;$", text, re.M)
        points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area.group(1))]
        notch = max(x for x, _ in points) // 2
        wider = " ".join(f"( {x + SITE if x == notch else x} {y} )" for x, y in points)
        text = text[:area.start(1)] + wider + text[area.end(1):]
    elif fault == "blocked_rows":
        area = re.search(r"^DIEAREA (.*) ;$", text, re.M)
        points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area.group(1))]
        width, height = max(x for x, _ in points), max(y for _, y in points)
        count = re.search(r"^BLOCKAGES (\d+) ;\n", text, re.M)
        blockage = f"    - PLACEMENT RECT ( 0 0 ) ( {width} {height // 2} ) ;\n"
        text = text[:count.start()] + f"BLOCKAGES {int(count.group(1)) + 1} ;\n" + blockage + text[count.end():]

    with open(target, "w") as file:
        file.write(text)
    print(f"{target}: {FAULTS[fault][0]}")


main()
