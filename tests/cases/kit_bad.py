import argparse
import os
import re
import shutil
import sys

# Each fault with what it changes and the failure line that it must give.
FAULTS = {
    "lef_metal3": ("the Metal3 CPERSQDIST of the technology LEF at its old value",
                   "FAIL sg13g2_tech.lef: Metal3 CAPACITANCE CPERSQDIST is 1.20E-05, not 1.10 x 1.20E-05"),
    "lef_resistance": ("the Metal4 sheet resistance of the technology LEF raised by 10%",
                       "FAIL sg13g2_tech.lef: Metal4 RESISTANCE RPERSQ changed from 0.103 to 0.1133"),
    "rules_metal2": ("every Metal 2 capacitance table of the extraction rules at its old values",
                     "FAIL rcx_patterns.rules: Metal 2 OVER 0, spacing 0.21, coupling is 0.000117597, "
                     "not 1.10 x 0.000117597"),
    "rules_missing": ("no extraction rules", "FAIL rcx_patterns.rules: cannot read"),
    "setrc_clock": ("the clock wire capacitance of the layer RC settings at its old value",
                    "FAIL setRC.tcl: set_wire_rc -clock -capacitance is 1.44812E-04, not 1.10 x 1.44812E-04"),
    "lib_banned": ("sg13g2_dlygate4sd3_1 back in the slow Liberty",
                   "FAIL sg13g2_stdcell_slow_1p08V_125C.lib: banned cell sg13g2_dlygate4sd3_1 present"),
    "lib_truncated": ("the typical Liberty cut short", "FAIL sg13g2_stdcell_typ_1p20V_25C.lib: cannot read"),
    "rules_max_nominal": ("the maximum-RC rules a copy of the updated ones",
                          "FAIL rcx_max.rules: Metal 1 OVER 0, spacing 0.18, fringe is 0.000146652, not 1.12 x 0.000146652"),
    "lef_kept": ("the cell LEF without sg13g2_buf_1", "FAIL sg13g2_stdcell.lef: cell sg13g2_buf_1 missing"),
}


def read(path):
    with open(path) as text:
        return text.read()


def write(path, text):
    with open(path, "w") as out:
        out.write(text)


def block_line(lines, block, keyword):
    inside = False
    for number, line in enumerate(lines):
        if re.match(r"(LAYER|END)\s", line):
            inside = line.split()[:2] == ["LAYER", block]
        elif inside and line.split()[:1] == [keyword]:
            return number
    raise ValueError(f"no {keyword} in {block}")


def restore_lines(source, target, chosen):
    old, new = read(source).split("\n"), read(target).split("\n")
    if len(old) != len(new):
        raise ValueError(f"{target}: not line for line with {source}")
    for number in chosen(old):
        new[number] = old[number]
    write(target, "\n".join(new))


def rules_rows(lines, layer):
    rows = []
    table = None
    for number, line in enumerate(lines):
        if line.startswith("Metal "):
            table = line.split()[1] if "RESOVER" not in line else None
        elif table == layer and re.fullmatch(r"[-+\d.e ]+", line.strip() or "x"):
            rows.append(number)
    return rows


def main():
    if sys.argv[1] == "--expect":
        print(FAULTS[sys.argv[2]][1])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("kit")
    parser.add_argument("target")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2"))
    arguments = parser.parse_args()
    fault, target, platform = arguments.fault, arguments.target, arguments.platform
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(arguments.kit, target)

    def both(name):
        return os.path.join(platform, name), os.path.join(target, name)

    if fault == "lef_metal3":
        restore_lines(*both("lef/sg13g2_tech.lef"), lambda lines: [block_line(lines, "Metal3", "CAPACITANCE")])
    elif fault == "lef_resistance":
        path = os.path.join(target, "lef/sg13g2_tech.lef")
        lines = read(path).split("\n")
        number = block_line(lines, "Metal4", "RESISTANCE")
        lines[number] = lines[number].replace("0.103", "0.1133")
        write(path, "\n".join(lines))
    elif fault == "rules_metal2":
        restore_lines(*both("rcx_patterns.rules"), lambda lines: rules_rows(lines, "2"))
    elif fault == "rules_missing":
        os.remove(os.path.join(target, "rcx_patterns.rules"))
    elif fault == "setrc_clock":
        restore_lines(*both("setRC.tcl"), lambda lines: [number for number, line in enumerate(lines)
                                                         if line.startswith("set_wire_rc -clock")])
    elif fault == "lib_banned":
        source, path = both("lib/sg13g2_stdcell_slow_1p08V_125C.lib")
        cell = re.search(r"^  cell \(sg13g2_dlygate4sd3_1\) \{\n.*?^  \}\n", read(source), re.M | re.S)
        text = read(path)
        end = text.rstrip().rindex("}")
        write(path, text[:end] + cell.group() + text[end:])
    elif fault == "lib_truncated":
        path = os.path.join(target, "lib/sg13g2_stdcell_typ_1p20V_25C.lib")
        lines = read(path).split("\n")
        write(path, "\n".join(lines[:len(lines) // 2]))
    elif fault == "rules_max_nominal":
        shutil.copyfile(os.path.join(target, "rcx_patterns.rules"), os.path.join(target, "rcx_max.rules"))
    else:
        path = os.path.join(target, "lef/sg13g2_stdcell.lef")
        text, removed = re.subn(r"^MACRO sg13g2_buf_1\n.*?^END sg13g2_buf_1\n", "", read(path), flags=re.M | re.S)
        if removed != 1:
            raise ValueError("no MACRO sg13g2_buf_1")
        write(path, text)
    print(f"{fault}: {FAULTS[fault][0]}, in {target}")


if __name__ == "__main__":
    main()
