import re
import sys

# Each fault with what it changes and the failure line that it must give.
FAULTS = {
    "pin_edge": ("mem_req_valid moved from the south edge onto the notch's edge",
                 "FAIL pins: mem_req_valid is not on the south edge"),
    "pin_layer": ("s_axi_arvalid on Metal2 at the west edge", "FAIL pins: 1 west pins are not on Metal3"),
    "supply_layer": ("one Metal1 cell rail drawn on Metal3", "FAIL grid: supply wires on Metal3 (1)"),
    "plain_flop": ("one scan flop swapped for a plain flop", "FAIL scan: 1 flops have no scan twin"),
    "gate_enable": ("one clock gate's test enable tied low", "takes its test enable from elsewhere than scan_en"),
    "sram_clock": ("the buffers before the SRAM clock pins swapped for delay cells",
                   "FAIL SRAM branch"),
    "leaf_delay": ("the buffer of one flop leaf of clk swapped for a delay cell", "FAIL clk flop skew"),
}
DELAY_CELL = "sg13g2_dlygate4sd3_1"


def section(text, name):
    start = text.index(f"\n{name} ") + 1
    end = text.index(f"\nEND {name}\n", start) + 1
    return start, end


def replace_once(text, old, new):
    if old not in text:
        raise ValueError(f"not found: {old}")
    return text.replace(old, new, 1)


def pin_block(text, name):
    start, end = section(text, "PINS")
    match = re.compile(r"^    - " + re.escape(name) + r" \+ NET .*?;\n", re.M | re.S).search(text, start, end)
    if match is None:
        raise ValueError(f"no pin {name}")
    return match


def swap_master(text, inst, master):
    start, end = section(text, "COMPONENTS")
    pattern = re.compile(r"^(    - " + re.escape(inst) + r" )(\S+)( )", re.M)
    match = pattern.search(text, start, end)
    if match is None:
        raise ValueError(f"no component {inst}")
    return text[:match.start(2)] + master + text[match.end(2):]


def nets(text):
    start, end = section(text, "NETS")
    return re.finditer(r"^    - (\S+) ((?:\( \S+ \S+ \) )+)\+ USE (\w+)", text[start:end], re.M), start


def connections(line):
    return re.findall(r"\( (\S+) (\S+) \)", line)


def clock_leaf_driver(text, wanted):
    found, offset = nets(text)
    drivers = []
    for match in found:
        pins = connections(match.group(2))
        buffers = [inst for inst, pin in pins if pin == "X"]
        loads = [(inst, pin) for inst, pin in pins if pin != "X"]
        if match.group(3) == "CLOCK" and len(buffers) == 1 and loads and wanted(match.group(1), loads):
            drivers.append(buffers[0])
    return drivers


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--expect" and sys.argv[2] in FAULTS:
        print(FAULTS[sys.argv[2]][1])
        return
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        print("usage: routed_bad.py FAULT ROUTED.def OUT.def, or routed_bad.py --expect FAULT, with FAULT one of "
              + ", ".join(FAULTS))
        sys.exit(1)
    fault, source, target = sys.argv[1:]
    with open(source) as file:
        text = file.read()

    if fault == "pin_edge":
        # The pin goes onto the notch's edge, 0.96 um east of an AHB pin.
        notch = re.search(r"\+ FIXED \( (\d+) (\d+) \) N ;", pin_block(text, "ahb_hsel").group(0))
        moved = pin_block(text, "mem_req_valid")
        block = re.sub(r"\+ FIXED \( \d+ \d+ \) N ;", f"+ FIXED ( {int(notch.group(1)) + 960} {notch.group(2)} ) N ;",
                       moved.group(0))
        text = text[:moved.start()] + block + text[moved.end():]
    elif fault == "pin_layer":
        pin = pin_block(text, "s_axi_arvalid")
        text = text[:pin.start()] + replace_once(pin.group(0), "LAYER Metal3", "LAYER Metal2") + text[pin.end():]
    elif fault == "supply_layer":
        text = replace_once(text, "NEW Metal1 440 + SHAPE FOLLOWPIN", "NEW Metal3 440 + SHAPE FOLLOWPIN")
    elif fault == "plain_flop":
        flop = re.search(r"^    - (\w[\w.$]*) sg13g2_sdfrbpq_1 ", text, re.M).group(1)
        text = swap_master(text, flop, "sg13g2_dfrbpq_1")
        for pin in ("SCD", "SCE"):
            text = replace_once(text, f"( {flop} {pin} ) ", "")
    elif fault == "gate_enable":
        gate = re.search(r"^    - (\w[\w.$]*) sg13g2_slgcp_1 ", text, re.M).group(1)
        text = replace_once(text, f"( {gate} SCE ) ", "")
        found, offset = nets(text)
        tie = next(match for match in found if any(pin == "L_LO" for _, pin in connections(match.group(2))))
        at = offset + tie.end(2)
        text = text[:at] + f"( {gate} SCE ) " + text[at:]
    elif fault == "sram_clock":
        drivers = clock_leaf_driver(text, lambda net, loads: all(pin == "A_CLK" for _, pin in loads))
        if len(drivers) < 1:
            raise ValueError("no buffer drives an SRAM clock pin alone")
        for inst in drivers:
            text = swap_master(text, inst, DELAY_CELL)
        print(f"{len(drivers)} SRAM clock buffers are now {DELAY_CELL}")
    elif fault == "leaf_delay":
        drivers = clock_leaf_driver(text, lambda net, loads: re.match(r"clknet_leaf_\d+_clk$", net) and len(loads) >= 4
                                    and all(pin == "CLK" for _, pin in loads))
        text = swap_master(text, drivers[0], DELAY_CELL)
        print(f"{drivers[0]} is now {DELAY_CELL}")

    with open(target, "w") as file:
        file.write(text)
    print(f"{target}: {FAULTS[fault][0]}")


main()
