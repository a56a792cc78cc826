import argparse
import json
import math
import os
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
FLOPS = [f"flip-flops, {clock}, {state}" for clock in ("clk", "hclk") for state in ("ungated", "gated")]
PARTS = FLOPS + ["clock gates", "clock-tree buffers and inverters", "SRAMs", "other logic", "fill and antenna cells"]
LAST_UNITS = ["clock tree", "no unit name"]
WIRE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# The nine SRAMs by their LEF sizes (um), for the utilization of a layout table
MACRO_AREA_UM2 = 4 * 784.48 * 191.34 + 2 * 236.8 * 191.34 + 2 * 596.48 * 118.78 + 236.8 * 118.78

# CLOCK REPORT LINES
NUMBER = r"(-?\d+\.\d+)"
EXTRACTION = re.compile(r"extraction: \d+ drivers without parasitics, \d+ of them on a clock net$")
HEADER = re.compile(r"clock\s+corner\s+group\s+pins\s+min\s+mean\s+max\s+spread$")
GROUP = re.compile(rf"(\w+)\s+(\w+)\s+(flop|gate|macro)\s+\d+\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$")
SKEW = re.compile(rf"(\w+)\s+(\w+)\s+flop skew {NUMBER} ns \(target: [^)]*\), insertion delay {NUMBER} ns$")
LEAD = re.compile(rf"clk\s+(\w+)\s+SRAM branch ahead of the flops' mean by {NUMBER} ns \(target: [^)]*\)$")
VERDICT = re.compile(r"CLOCK REPORT (\w+) (PASS|FAIL)$")


class TableError(Exception):
    pass


# INPUTS
def read_report(side, path):
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        raise TableError(f"{side}: cannot read {path} ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise TableError(f"{side}: no figures in {path}")
    if report.get("verdict") not in ("PASS", "OPEN", "PARTIAL", "FAIL"):
        raise TableError(f"{side}: no verdict in {path}")
    return report


def read_split(side, path):
    parts, units = {}, {}
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        raise TableError(f"{side}: cannot read {path} ({error})")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if len(fields) != 4 or fields[0] not in ("part", "unit"):
                raise ValueError
            count, milliwatts = int(fields[2]), float(fields[3])
        except ValueError:
            raise TableError(f"{side}: cannot read {path}:{number} {line!r}")
        table = parts if fields[0] == "part" else units
        if fields[1] in table:
            raise TableError(f"{side}: {fields[0]} {fields[1]} is listed twice in {path}")
        table[fields[1]] = (count, milliwatts)
    for part in PARTS:
        if part not in parts:
            raise TableError(f"{side}: no part {part} in {path}")
    if not units:
        raise TableError(f"{side}: no units in {path}")
    return parts, units


def read_clocks(side, folder, corner):
    path = os.path.join(folder, f"clocks_{corner}.rpt")
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        raise TableError(f"{side}: cannot read {path} ({error})")
    figures = {}
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or EXTRACTION.match(line) or HEADER.match(line) or line.startswith("FAIL "):
            continue
        for pattern, names in ((GROUP, None), (SKEW, ("skew", "insertion")), (LEAD, ("lead",)), (VERDICT, ("verdict",))):
            match = pattern.match(line)
            if match:
                break
        else:
            raise TableError(f"{side}: cannot read {path}:{number} {line!r}")
        if pattern is LEAD or pattern is VERDICT:
            found, values = match.group(1), match.groups()[1:]
        else:
            found, values = match.group(2), match.groups()[2:]
            if pattern is SKEW and match.group(1) != "clk":
                continue
        if found != corner:
            raise TableError(f"{side}: {path}:{number} is of corner {found}, not {corner}")
        if names is None:
            continue
        for name, value in zip(names, values):
            figures[name] = value if name == "verdict" else float(value)
    for name, wording in (("skew", "clk flop skew"), ("insertion", "clk insertion delay"), ("lead", "SRAM branch lead"),
                          ("verdict", "verdict")):
        if name not in figures:
            raise TableError(f"{side}: no {wording} in {path}")
    return figures


def figure(side, report, path, name):
    value = report["figures"].get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise TableError(f"{side}: no figure {name} in {path}")
    return value


def read_side(side, run, report_path, split_path, clock_folder, layout=False):
    report = read_report(side, report_path)
    parts, units = read_split(side, split_path)

    # the split must be of the same run as the report
    total = figure(side, report, report_path, "power_mw")
    for table, kind in ((parts, "parts"), (units, "units")):
        summed = sum(milliwatts for _, milliwatts in table.values())
        if abs(summed - total) > 0.01:
            raise TableError(f"{side}: the power split's {kind} add up to {summed:.3f} mW, "
                             f"the sign-off report to {total:.3f} mW")

    values = {"run": run, "verdict": report["verdict"], "parts": parts, "units": units}
    for corner in CORNERS:
        values[corner] = read_clocks(side, clock_folder, corner)
    names = ["power_mw", "placed_cells", "cell_area_um2", "ir_drop_mv", "wire_length_um", "clock_latency_ns",
             "clock_skew_ns"]
    names += [f"{kind}_slack_{mode}_{name}_ns" for kind in ("setup", "hold") for mode in ("func", "shift")
              for name in CORNERS.values()]
    if layout:
        names += ["die_area_um2", "die_width_um", "die_height_um"] + [f"wire_length_{layer}_um" for layer in WIRE_LAYERS]
    values["figures"] = {name: figure(side, report, report_path, name) for name in names}
    return values


# ROWS
def unit_order(release, rev_b):
    def key(unit):
        milliwatts = release["units"].get(unit, rev_b["units"].get(unit))[1]
        return (-milliwatts, unit)

    named = set(release["units"]) | set(rev_b["units"])
    first = sorted((unit for unit in named if unit not in LAST_UNITS), key=key)
    return first + [unit for unit in LAST_UNITS if unit in named]


def rows_of(release, rev_b, layout=False):
    rows = []

    def add(label, value):
        rows.append((label, value(release), value(rev_b)))

    def part_mw(*names):
        return lambda side: f"{sum(side['parts'][name][1] for name in names):.3f}"

    def unit_mw(unit):
        return lambda side: f"{side['units'][unit][1]:.3f}" if unit in side["units"] else "none"

    def count(name):
        return lambda side: f"{side['parts'][name][0]:,}"

    def number(name, form):
        return lambda side: format(side["figures"][name], form)

    def clock(corner, name):
        return lambda side: side[corner][name] if name == "verdict" else f"{side[corner][name]:.3f}"

    # power
    add("power, typical, workload (mW)", number("power_mw", ".3f"))
    add("power, flip-flops, clk, ungated (mW)", part_mw("flip-flops, clk, ungated"))
    add("power, flip-flops, clk, gated (mW)", part_mw("flip-flops, clk, gated"))
    add("power, flip-flops, hclk (mW)", part_mw("flip-flops, hclk, ungated", "flip-flops, hclk, gated"))
    for part in ("clock gates", "clock-tree buffers and inverters", "SRAMs", "other logic"):
        add(f"power, {part} (mW)", part_mw(part))
    for unit in unit_order(release, rev_b):
        add(f"power, unit {unit} (mW)", unit_mw(unit))

    # cells
    for name in FLOPS:
        add(name, count(name))
    add("clock gates", count("clock gates"))
    add("clock-tree buffers and inverters", count("clock-tree buffers and inverters"))
    add("placed cells", number("placed_cells", ",.0f"))
    add("cell area (um2)", number("cell_area_um2", ",.0f"))

    # timing
    for kind in ("setup", "hold"):
        for mode in ("func", "shift"):
            for corner, name in CORNERS.items():
                add(f"{kind} slack, {mode}, {corner} (ns)", number(f"{kind}_slack_{mode}_{name}_ns", "+.3f"))

    # outline
    if layout:
        def core(side):
            return 0.75 * side["figures"]["die_width_um"] * side["figures"]["die_height_um"]

        add("die, bounding box (um2)", number("die_area_um2", ",.0f"))
        add("L-shaped core (um2)", lambda side: f"{core(side):,.0f}")
        add("utilization, placed cells and macros over the core (%)",
            lambda side: f"{100 * (side['figures']['cell_area_um2'] + MACRO_AREA_UM2) / core(side):.1f}")

    # grid and wires
    add("IR drop, worst rail (mV)", number("ir_drop_mv", ".2f"))
    add("routed wire length (um)", number("wire_length_um", ",.0f"))
    if layout:
        for layer in WIRE_LAYERS:
            add(f"routed wire length, {layer} (um)", number(f"wire_length_{layer}_um", ",.0f"))

    # clock trees
    for corner in CORNERS:
        add(f"clk insertion delay, flop mean, {corner} (ns)", clock(corner, "insertion"))
        add(f"clk flop skew, {corner} (ns)", clock(corner, "skew"))
        add(f"SRAM branch ahead of the clk flops, {corner} (ns)", clock(corner, "lead"))
        add(f"clock report, {corner}", clock(corner, "verdict"))
    add("clock latency, sign-off's (ns)", number("clock_latency_ns", ".3f"))
    add("clock skew, sign-off's (ns)", number("clock_skew_ns", ".3f"))
    return rows


def main():
    parser = argparse.ArgumentParser()
    metavar = ("RUN", "REPORT", "SPLIT", "CLOCKS")
    parser.add_argument("--release", nargs=4, required=True, metavar=metavar,
                        help="release 1.0's ECO'd block: run name, report.json, power split rows, clock report folder")
    parser.add_argument("--rev-b", nargs=4, required=True, metavar=metavar, help="revision B, as for --release")
    parser.add_argument("--names", nargs=2, default=["release 1.0, ECO'd", "revision B"], metavar=("BEFORE", "AFTER"),
                        help="column names of the two sides (revision C's table takes revision B as --release)")
    parser.add_argument("--layout", action="store_true", help="add the outline, utilization and wires by layer")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    before_name, after_name = args.names

    try:
        release = read_side(before_name, *args.release, layout=args.layout)
        rev_b = read_side(after_name, *args.rev_b, layout=args.layout)
    except TableError as error:
        print(f"REV B TABLE FAIL {error}")
        return 1

    lines = [
        f".. Generated by scripts/rev_b_table.py from the sign-off reports, power splits and clock reports of "
        f"{release['run']} and {rev_b['run']}. Power figures are estimates at the typical corner without glitches.",
        "",
        f".. list-table:: {before_name[0].upper() + before_name[1:]} and {after_name}",
        "   :header-rows: 1",
        "",
        "   * - figure",
        f"     - {before_name} ({release['run']}, {release['verdict']})",
        f"     - {after_name} ({rev_b['run']}, {rev_b['verdict']})",
    ]
    for label, before, after in rows_of(release, rev_b, args.layout):
        lines += [f"   * - {label}", f"     - {before}", f"     - {after}"]
    try:
        with open(args.out, "w") as text:
            text.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"REV B TABLE FAIL cannot write {args.out} ({error})")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
