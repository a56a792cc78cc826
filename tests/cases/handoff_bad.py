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
}
VIEWS = ["slc.v", "slc.lef", "slc_slow.lib", "slc_typ.lib", "slc_fast.lib"]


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


def corner_header(text, voltage, temperature):
    text = re.sub(r"nom_temperature : [-\d.]+;", f"nom_temperature : {temperature};", text, count=1)
    text = re.sub(r"nom_voltage : [-\d.]+;", f"nom_voltage : {voltage};", text, count=1)
    return re.sub(r'voltage_map\("VDD", [-\d.]+\);', f'voltage_map("VDD", {voltage});', text, count=1)


def main():
    if sys.argv[1] == "--expect":
        print(FAULTS[sys.argv[2]][1])
        return
    fault, views, target = sys.argv[1:]
    if fault not in FAULTS:
        sys.exit(f"no fault {fault}, only {', '.join(FAULTS)}")
    os.makedirs(target, exist_ok=True)
    for name in VIEWS:
        shutil.copyfile(os.path.join(views, name), os.path.join(target, name))

    if fault == "lef_pin":
        path = os.path.join(target, "slc.lef")
        with open(path) as text:
            changed = drop_lef_pin(text.read(), "s_axi_arvalid")
    elif fault == "lib_pin":
        path = os.path.join(target, "slc_fast.lib")
        with open(path) as text:
            changed = drop_liberty_pin(text.read(), "s_axi_rvalid")
    else:
        path = os.path.join(target, "slc_fast.lib")
        with open(os.path.join(views, "slc_slow.lib")) as text:
            changed = corner_header(replace_once(text.read(), "library (slc_slow)", "library (slc_fast)"), 1.32, -40.0)
    with open(path, "w") as out:
        out.write(changed)
    print(f"{fault}: {FAULTS[fault][0]}, in {target}")


if __name__ == "__main__":
    main()
