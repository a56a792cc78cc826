import json
import os
import sys

# Each fault with the input that it changes and the failure line that it must give. The other inputs are linked.
HOLD = "hold_slack_shift_fast_1p32V_m40C_ns"
FAULTS = {
    "figure_missing": ("report.json", f"the figure {HOLD} left out of the sign-off report",
                       f"REV B TABLE FAIL revision B: no figure {HOLD} in"),
    "split_part_missing": ("split.tsv", "the clock gates' row left out of the power split",
                           "REV B TABLE FAIL revision B: no part clock gates in"),
    "clock_line_missing": ("clocks_slow.rpt", "the SRAM branch's line left out of the slow clock report",
                           "REV B TABLE FAIL revision B: no SRAM branch lead in"),
}
INPUTS = ["report.json", "split.tsv", "clocks_slow.rpt", "clocks_fast.rpt"]


def figure_missing(text):
    report = json.loads(text)
    if HOLD not in report["figures"]:
        raise ValueError(f"no figure {HOLD} in the sign-off report")
    del report["figures"][HOLD]
    return json.dumps(report, indent=1)


def drop_line(text, start):
    lines = text.split("\n")
    kept = [line for line in lines if not line.startswith(start)]
    if len(kept) != len(lines) - 1:
        raise ValueError(f"not exactly one line that starts with {start!r}")
    return "\n".join(kept)


CHANGES = {
    "figure_missing": figure_missing,
    "split_part_missing": lambda text: drop_line(text, "part\tclock gates\t"),
    "clock_line_missing": lambda text: drop_line(text, "clk    slow  SRAM branch"),
}


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--expect":
        print(FAULTS[sys.argv[2]][2])
        return
    fault, report, split, clocks, folder = sys.argv[1:6]
    changed = FAULTS[fault][0]
    sources = [report, split, os.path.join(clocks, "clocks_slow.rpt"), os.path.join(clocks, "clocks_fast.rpt")]
    os.makedirs(folder, exist_ok=True)
    for name, source in zip(INPUTS, sources):
        target = os.path.join(folder, name)
        if os.path.lexists(target):
            os.remove(target)
        if name != changed:
            os.symlink(os.path.abspath(source), target)
            continue
        with open(source) as text:
            content = CHANGES[fault](text.read())
        with open(target, "w") as text:
            text.write(content)


if __name__ == "__main__":
    main()
