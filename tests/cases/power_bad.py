import os
import re
import sys

# Each fault with the input that it changes and the failure line that it must give. The other inputs are linked.
STRAY = "u_rbuf.stray$_DFF_P_"
CUT = "u_arb.error_valid$_DFF_PP0_"
FAULTS = {
    "table_extra": ("instances.tsv", "a power table row for a flop that the netlist lacks",
                    f"POWER SPLIT FAIL {STRAY} (sg13g2_sdfrbpq_1) of the power table is not in the netlist"),
    "clock_cut": ("netlist.v", "the clock pin of one arbiter flop on a net that nothing drives",
                  f"POWER SPLIT FAIL clock of {CUT}.CLK ends at net power_bad_cut, which nothing drives"),
    "activity_missing": ("activity.tcl", "the activity of the clk tree's root buffer left out",
                         "POWER SPLIT FAIL no activity for clkbuf_0_clk."),
}
INPUTS = ["instances.tsv", "activity.tcl", "netlist.v"]


def table_extra(text):
    return text + f"{STRAY}\tsg13g2_sdfrbpq_1\t1e-6\t0.0\t0.0\t1e-6\n"


def clock_cut(text):
    escaped = re.escape("\\" + CUT + " ")
    match = re.search(escaped + r"\s*\((?:[^;]*?)\.CLK\(([^)]+)\)", text)
    if match is None:
        raise ValueError(f"no clock pin of {CUT} in the netlist")
    return text[:match.start(1)] + "power_bad_cut" + text[match.end(1):]


def activity_missing(text):
    lines = text.split("\n")
    output = re.compile(r'set "::so::activity\(clkbuf_0_clk\.[XY]\)"')
    kept = [line for line in lines if not output.match(line)]
    if len(kept) != len(lines) - 1:
        raise ValueError("no activity line of the output of clkbuf_0_clk")
    return "\n".join(kept)


CHANGES = {"table_extra": table_extra, "clock_cut": clock_cut, "activity_missing": activity_missing}


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--expect":
        print(FAULTS[sys.argv[2]][2])
        return
    fault, table, activity, netlist, folder = sys.argv[1:6]
    changed = FAULTS[fault][0]
    os.makedirs(folder, exist_ok=True)
    for name, source in zip(INPUTS, (table, activity, netlist)):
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
