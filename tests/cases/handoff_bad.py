import os
import re
import shutil
import sys

# Each fault with what it changes and the failure line that it must give.
FAULTS = {
    "lef_pin": ("the abstract without the pin s_axi_arvalid", "FAIL slc.lef: no pin s_axi_arvalid"),
    "lib_pin": ("the fast model without the pin s_axi_rvalid", "FAIL slc_fast.lib: no pin s_axi_rvalid"),
    "slow_as_fast": ("the slow model's arcs under the fast model's corner, as several corners in one session give",
                     "FAIL slc_fast.lib: clk to s_axi_rvalid"),
    "abstract_pin": ("the abstract with the pin s_axi_arvalid moved by 0.42 um along the edge",
                     "FAIL slc.lef: pin s_axi_arvalid shapes differ from the frozen abstract's"),
    "sdc_source": ("the shift SDC with the sign-off helper sourced again",
                   "FAIL slc_shift.sdc: sources /opt/signoff/sdc.tcl at line"),
    "shift_arc": ("the fast shift model without the arcs of scan_in[3]",
                  "FAIL slc_shift_fast.lib: scan_in[3] has no setup arc against clk"),
    "sdc_budget": ("the functional SDC with the output budget of cfg_irq at 4.5 ns in place of 4.3 ns",
                   "FAIL func at slow: cfg_irq setup slack"),
    "sdc_offset": ("the functional SDC with the input budget of the memory group 4 ps short (3.396 ns at 8.55 ns), which no "
                   "reference pin explains", "FAIL func at fast: mem_fill_valid setup slack"),
    "slack_reference": ("the fast functional slack table of the signed-off SDC without its reference pins",
                        "constraints_func_fast.tsv: no reference line"),
    "pin_layer": ("the abstract with the pin s_axi_arvalid on Metal2 in place of Metal3",
                  "FAIL slc.lef: pin s_axi_arvalid is on Metal2, in the routed DEF on Metal3"),
    "obstruction_over_pin": ("the abstract with an obstruction over the pin s_axi_arvalid on its layer",
                             "FAIL slc.lef: obstructions on Metal3 cover the access of pin s_axi_arvalid"),
    "obstruction_gap": ("the abstract without its smallest obstruction on Metal2",
                        "FAIL slc.lef: obstructions on Metal2 leave"),
    "pin_in_notch": ("the abstract with the notch pin cfg_irq moved 2 um north, 1.7 um into the notch",
                     "FAIL slc.lef: pin cfg_irq on Metal2 passes notch_north by 1.700 um"),
}
# The lines that a fault gives where the abstract is held against the routed DEF in place of the frozen abstract.
AGAINST_LAYOUT = {"abstract_pin": "FAIL slc.lef: pin s_axi_arvalid shapes differ from the routed DEF's"}
# Faults that change an SDC, whose mode must be timed again.
RETIME = {"sdc_budget": ["func"], "sdc_offset": ["func"]}
VIEWS = ["slc.v", "slc.lef", "slc_slow.lib", "slc_typ.lib", "slc_fast.lib", "slc_shift_slow.lib", "slc_shift_fast.lib",
         "slc_func.sdc", "slc_shift.sdc"]
TABLES = [f"{kind}_{mode}_{corner}.tsv" for kind in ("constraints", "handoff") for mode in ("func", "shift")
          for corner in ("slow", "fast")]


def replace_once(text, old, new):
    if old not in text:
        raise ValueError(f"not found: {old}")
    return text.replace(old, new, 1)


def drop_lef_pin(text, name):
    match = re.search(r"^  PIN " + re.escape(name) + r"\n.*?^  END " + re.escape(name) + r"\n", text, re.M | re.S)
    if match is None:
        raise ValueError(f"no LEF pin {name}")
    return text[:match.start()] + text[match.end():]


def drop_liberty_pin(text, name):
    start = text.find(f'pin("{name}") {{')
    if start < 0:
        raise ValueError(f"no Liberty pin {name}")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[:text.rindex("\n", 0, start) + 1] + text[text.index("\n", position) + 1:]
    raise ValueError(f"pin {name} does not end")


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError(f"group at {start} does not end")


def drop_liberty_arcs(text, name):
    start = text.find(f'pin("{name}") {{')
    if start < 0:
        raise ValueError(f"no Liberty pin {name}")
    end = group_end(text, start)
    pin = text[start:end]
    dropped = 0
    while (arc := pin.find("timing() {")) >= 0:
        pin = pin[:pin.rindex("\n", 0, arc)] + pin[group_end(pin, arc):]
        dropped += 1
    if not dropped:
        raise ValueError(f"pin {name} has no arcs")
    return text[:start] + pin + text[end:]


def lef_pin(text, name):
    match = re.search(r"^  PIN " + re.escape(name) + r"\n.*?^  END " + re.escape(name) + r"\n", text, re.M | re.S)
    if match is None:
        raise ValueError(f"no LEF pin {name}")
    return match


def move_lef_pin(text, name, shift):
    match = lef_pin(text, name)
    pin = match.group(0)

    def moved(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.group(1).split())
        return f"RECT {x0:.3f} {y0 + shift:.3f} {x1:.3f} {y1 + shift:.3f} ;"

    changed, count = re.subn(r"RECT ([-\d. ]+?) ;", moved, pin)
    if not count:
        raise ValueError(f"LEF pin {name} has no RECT")
    return text[:match.start()] + changed + text[match.end():]


def change_pin_layer(text, name, layer, other):
    match = lef_pin(text, name)
    pin, count = re.subn(r"^(\s*)LAYER " + re.escape(layer) + r" ;$", r"\1LAYER " + other + " ;", match.group(0),
                         flags=re.M)
    if not count:
        raise ValueError(f"LEF pin {name} has no shape on {layer}")
    return text[:match.start()] + pin + text[match.end():]


def obstructions(text):
    start = text.find("\n  OBS\n")
    if start < 0:
        raise ValueError("the abstract has no OBS section")
    return start


def cover_lef_pin(text, name):
    pin = lef_pin(text, name).group(0)
    found = re.search(r"LAYER (\S+) ;\s*RECT ([-\d. ]+?) ;", pin)
    if found is None:
        raise ValueError(f"LEF pin {name} has no RECT")
    layer, rect = found.group(1), " ".join(found.group(2).split())
    start = obstructions(text)
    return text[:start] + replace_once(text[start:], f"\n    LAYER {layer} ;\n",
                                       f"\n    LAYER {layer} ;\n      RECT {rect} ;\n")


def drop_smallest_obstruction(text, layer):
    start = obstructions(text)
    found = re.search(r"^    LAYER " + re.escape(layer) + r" ;\n((?:      RECT .*\n)+)", text[start:], re.M)
    if found is None:
        raise ValueError(f"the abstract has no obstruction on {layer}")

    def area(line):
        x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
        return (x1 - x0) * (y1 - y0)

    smallest = min(found.group(1).splitlines(keepends=True), key=area)
    return text[:start] + replace_once(text[start:], smallest, "")


def corner_header(text, voltage, temperature):
    text = re.sub(r"nom_temperature : [-\d.]+;", f"nom_temperature : {temperature};", text, count=1)
    text = re.sub(r"nom_voltage : [-\d.]+;", f"nom_voltage : {voltage};", text, count=1)
    return re.sub(r'voltage_map\("VDD", [-\d.]+\);', f'voltage_map("VDD", {voltage});', text, count=1)


def main():
    if sys.argv[1] == "--expect":
        fault, against = sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else "frozen"
        print(AGAINST_LAYOUT.get(fault, FAULTS[fault][1]) if against == "layout" else FAULTS[fault][1])
        return
    if sys.argv[1] == "--retime":
        print(" ".join(RETIME.get(sys.argv[2], [])))
        return
    fault, views, tables, target = sys.argv[1:]
    if fault not in FAULTS:
        sys.exit(f"no fault {fault}, only {', '.join(FAULTS)}")
    os.makedirs(target, exist_ok=True)
    for name in VIEWS:
        shutil.copyfile(os.path.join(views, name), os.path.join(target, name))
    for name in TABLES:
        shutil.copyfile(os.path.join(tables, name), os.path.join(target, name))

    def read(name, folder=target):
        with open(os.path.join(folder, name)) as text:
            return text.read()

    if fault == "lef_pin":
        name, changed = "slc.lef", drop_lef_pin(read("slc.lef"), "s_axi_arvalid")
    elif fault == "lib_pin":
        name, changed = "slc_fast.lib", drop_liberty_pin(read("slc_fast.lib"), "s_axi_rvalid")
    elif fault == "slow_as_fast":
        name = "slc_fast.lib"
        changed = corner_header(replace_once(read("slc_slow.lib", views), "library (slc_slow)", "library (slc_fast)"),
                                1.32, -40.0)
    elif fault == "abstract_pin":
        name, changed = "slc.lef", move_lef_pin(read("slc.lef"), "s_axi_arvalid", 0.42)
    elif fault == "pin_in_notch":
        name, changed = "slc.lef", move_lef_pin(read("slc.lef"), "cfg_irq", 2.0)
    elif fault == "pin_layer":
        name, changed = "slc.lef", change_pin_layer(read("slc.lef"), "s_axi_arvalid", "Metal3", "Metal2")
    elif fault == "obstruction_over_pin":
        name, changed = "slc.lef", cover_lef_pin(read("slc.lef"), "s_axi_arvalid")
    elif fault == "obstruction_gap":
        name, changed = "slc.lef", drop_smallest_obstruction(read("slc.lef"), "Metal2")
    elif fault == "sdc_source":
        name, changed = "slc_shift.sdc", replace_once(read("slc_shift.sdc"), "# PORT BUDGETS\n",
                                                      "# PORT BUDGETS\nsource /opt/signoff/sdc.tcl\n")
    elif fault == "shift_arc":
        name, changed = "slc_shift_fast.lib", drop_liberty_arcs(read("slc_shift_fast.lib"), "scan_in[3]")
    elif fault == "sdc_budget":
        name = "slc_func.sdc"
        changed = replace_once(read(name), "-max 4.3 [get_ports cfg_irq]", "-max 4.5 [get_ports cfg_irq]")
    elif fault == "sdc_offset":
        name = "slc_func.sdc"
        text = read(name)
        budget = re.search(r"-max ([0-9.]+) \$mem_inputs", text)
        if not budget:
            raise ValueError(f"{name} has no input budget of the memory group")
        short = f"{float(budget.group(1)) - 0.004:.3f}"
        changed = replace_once(text, budget.group(0), f"-max {short} $mem_inputs")
    else:
        name = "constraints_func_fast.tsv"
        lines = read(name).splitlines(keepends=True)
        kept = [line for line in lines if not line.startswith("reference ")]
        if len(kept) == len(lines):
            raise ValueError(f"{name} has no reference line")
        changed = "".join(kept)
    with open(os.path.join(target, name), "w") as out:
        out.write(changed)
    print(f"{fault}: {FAULTS[fault][0]}, in {target}")


if __name__ == "__main__":
    main()
