import argparse
import os
import re
import sys

from openroad import Design, Tech

SRAM = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
        "RM_IHPSG13_1P_256x16_c2_bm_bist"]
CLOCKS = ("clk", "hclk")


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def note(self, message):
        self.notes.append(message)


def load(def_path, lefs):
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    block = design.getBlock()
    if block is None or not block.getInsts():
        raise ValueError(f"{def_path} holds no placed design")
    return tech, design, block


def lef_macros(path):
    with open(path) as text:
        return set(re.findall(r"^MACRO\s+(\S+)", text.read(), re.MULTILINE))


def place(inst):
    x, y = inst.getLocation()
    return (inst.getMaster().getName(), x, y, inst.getOrient())


def count_kinds(block, kinds):
    counts = {kind: 0 for kind in kinds}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master in counts:
            counts[master] += 1
    return counts


def check_banned(check, frozen, eco, banned):
    before = count_kinds(frozen, banned)
    after = count_kinds(eco, banned)
    for kind in banned:
        check.note(f"banned {kind}: {before[kind]} before, {after[kind]} after")
        check.expect(after[kind] == 0, f"banned: {after[kind]} instances of {kind} in the ECO")


def check_masters(check, eco, allowed):
    unknown = sorted({inst.getMaster().getName() for inst in eco.getInsts()} - allowed)
    check.expect(not unknown, f"masters: {', '.join(unknown[:5])} not in the updated cell and macro LEFs")


def check_macros(check, frozen, eco):
    start = {inst.getName(): place(inst) for inst in frozen.getInsts() if inst.getMaster().isBlock()}
    end = {inst.getName(): place(inst) for inst in eco.getInsts() if inst.getMaster().isBlock()}
    check.expect(len(start) == 9, f"macros: {len(start)} in the frozen design, not 9")
    check.expect(set(start) == set(end), "macros: the ECO's macros are not the frozen design's")
    for name in sorted(set(start) & set(end)):
        check.expect(start[name] == end[name], f"macros: {name} is at {end[name]}, was {start[name]}")
    check.note(f"macros: {len(end)} at their frozen origins and orientations")


def pin_shapes(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        return None
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


def tree_roots(block, clock):
    bterm = block.findBTerm(clock)
    if bterm is None or bterm.getNet() is None:
        raise ValueError(f"clock port {clock} has no net")
    roots = {}
    for iterm in bterm.getNet().getITerms():
        inst = iterm.getInst()
        roots[inst.getName()] = place(inst)
    return roots


def check_clocks(check, frozen, eco, rebuilt):
    for clock in CLOCKS:
        start = pin_shapes(frozen, clock)
        check.expect(start is not None and start == pin_shapes(eco, clock),
                     f"clocks: port {clock} is not where the frozen design has it")
        if rebuilt:
            check.expect(bool(tree_roots(eco, clock)), f"clocks: port {clock} drives no cell")
            check.note(f"clocks: {clock} port unmoved, its tree built anew")
            continue
        start_roots = tree_roots(frozen, clock)
        end_roots = tree_roots(eco, clock)
        check.expect(bool(start_roots), f"clocks: port {clock} drives no cell in the frozen design")
        check.expect(start_roots == end_roots,
                     f"clocks: the root of {clock} changed: {sorted(end_roots.items())} for {sorted(start_roots.items())}")
        check.note(f"clocks: {clock} port and its root {', '.join(sorted(end_roots))} unmoved")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="routed DEF of the frozen design")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO")
    parser.add_argument("--banned", required=True, help="banned cells, one a line")
    parser.add_argument("--kit-lef", nargs=2, required=True, metavar=("TECH", "CELLS"), help="updated LEFs")
    parser.add_argument("--rebuilt-tree", action="store_true", help="the clock trees are new, so only ports compare")
    args = parser.parse_args()

    check = Check()
    try:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        macro_lefs = [os.path.join(sram, cell + ".lef") for cell in SRAM]
        with open(args.banned) as text:
            banned = [line.strip() for line in text if line.strip()]
        if not banned:
            raise ValueError(f"{args.banned} names no cell")

        # Both layouts are read with the installed cells, which still hold the banned ones, so they can be counted.
        full = [os.path.join(platform, "sg13g2_tech.lef"), os.path.join(platform, "sg13g2_stdcell.lef")]
        # The technology and design objects must live as long as their blocks.
        frozen_views = load(args.frozen, full + macro_lefs)
        eco_views = load(args.eco, full + macro_lefs)
        frozen, eco = frozen_views[2], eco_views[2]

        check_banned(check, frozen, eco, banned)
        allowed = lef_macros(args.kit_lef[1]) | set(SRAM)
        check_masters(check, eco, allowed)
        check_macros(check, frozen, eco)
        check_clocks(check, frozen, eco, args.rebuilt_tree)
        check.note(f"cells: {len(frozen.getInsts())} before, {len(eco.getInsts())} after, fill included")
    except Exception as error:
        check.failures.append(f"could not finish: {type(error).__name__}: {error}")
    for line in check.notes:
        print(line)
    for line in check.failures:
        print("FAIL", line)
    print("CHECK ECO", "FAIL" if check.failures else "PASS")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
