import os
import re
import sys

EDGE_LAYER = {"west": "Metal3", "south": "Metal2", "notch": "Metal2"}
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
CLOCKS = ("clk", "hclk")


sys.path.insert(0, os.path.dirname(os.path.abspath(sys.argv[0])))
import check_floorplan as floorplan

Check = floorplan.Check
um = floorplan.um


def count_cells(netlist, pattern):
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    found = 0
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if match and pattern.match(match.group(1)):
                found += 1
    return found


def check_utilization(check, tech, block, dbu, core_area, netlist):
    start = um(um(floorplan.cell_area(tech, netlist), dbu), dbu) / core_area
    check.expect(0.50 <= start <= floorplan.UTILIZATION + 0.0005,
                 f"utilization: {100 * start:.2f}% of the core at the start, not 50 to 52%")
    cells, fill = 0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.getType() == "CORE_SPACER":
            fill += area
        else:
            cells += area
    cells = um(um(cells, dbu), dbu) / core_area
    fill = um(um(fill, dbu), dbu) / core_area
    check.expect(cells <= 1.0, f"utilization: cells and macros cover {100 * cells:.2f}% of the core")
    check.note(f"utilization: {100 * start:.2f}% synthesized, {100 * cells:.2f}% routed, "
               f"{100 * (cells + fill):.2f}% with fill, of {core_area:.0f} um2 of L-shaped core")


def check_rev_d_utilization(check, tech, block, dbu, core_area, netlist):
    rows = floorplan.check_rev_d_utilization(check, tech, block, dbu, core_area, netlist)
    filled = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                 if not inst.getMaster().isBlock())
    filled = filled / rows if rows else 0.0
    check.expect(filled <= 1.0, f"utilization: cells and fill cells cover {100 * filled:.2f}% of the free rows")
    check.note(f"utilization: cells and fill cells cover {100 * filled:.2f}% of the free rows")


def check_pin_layers(check, block):
    wrong = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge = floorplan.pin_edge(bterm.getName())
        layers = {box.getTechLayer().getName() for box in floorplan.pin_boxes(bterm)}
        if edge and layers != {EDGE_LAYER[edge]}:
            wrong.setdefault(edge, []).append(f"{bterm.getName()} on {'/'.join(sorted(layers))}")
    for edge, names in sorted(wrong.items()):
        check.expect(False, f"pins: {len(names)} {edge} pins are not on {EDGE_LAYER[edge]}, such as {names[0]}")
    signals = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    check.note(f"pins: {len(signals)} signal pins, west on {EDGE_LAYER['west']}, south and notch on "
               f"{EDGE_LAYER['south']}")


def check_supply_wires(check, block):
    layers = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    name = wire.getTechLayer().getName()
                    layers[name] = layers.get(name, 0) + 1
    check.expect(layers, "grid: no supply wires")
    stray = sorted(set(layers) - SUPPLY_LAYERS)
    check.expect(not stray, "grid: supply wires on " + ", ".join(f"{layer} ({layers[layer]})" for layer in stray))
    check.note("grid: supply wires on " + ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items())))


def check_clock_gates(check, block, netlist):
    gates = [inst for inst in block.getInsts() if floorplan.CLOCK_GATE.match(inst.getMaster().getName())]
    planned = count_cells(netlist, floorplan.CLOCK_GATE)
    check.expect(planned > 0, f"clock gates: none in {netlist}")
    check.expect(len(gates) == planned, f"clock gates: {len(gates)} routed, {planned} synthesized")
    counts = {clock: 0 for clock in CLOCKS}
    gated = {clock: 0 for clock in CLOCKS}
    for gate in sorted(gates, key=lambda inst: floorplan.natural(inst.getName())):
        name = gate.getName()
        clock = floorplan.clock_root(gate.findITerm("CLK"))
        if not check.expect(clock in CLOCKS, f"clock gates: {name} is clocked from {clock}"):
            continue
        enable = floorplan.source_of(gate.findITerm("SCE"))
        check.expect(enable is not None and enable[0] == ("port", "scan_en") and enable[1] % 2 == 0,
                     f"clock gates: {name} takes its test enable from elsewhere than scan_en")
        pins, ports = floorplan.loads(gate.findITerm("GCLK").getNet())
        flops = [pin for pin, _ in pins if pin.getMTerm().getName() == "CLK"
                 and floorplan.SCAN_FLOP.match(pin.getInst().getMaster().getName())]
        others = len(pins) - len(flops) + len(ports)
        check.expect(flops and not others, f"clock gates: {name} clocks {len(flops)} flops and {others} other pins")
        counts[clock] += 1
        gated[clock] += len(flops)

    flops = {clock: 0 for clock in CLOCKS}
    for inst in block.getInsts():
        if floorplan.SCAN_FLOP.match(inst.getMaster().getName()):
            clock = floorplan.clock_root(inst.findITerm("CLK"))
            flops[clock] = flops.get(clock, 0) + 1
    check.note("clock gates: " + ", ".join(f"{counts[clock]} on {clock} clock {gated[clock]} of its {flops[clock]} flops"
                                           for clock in CLOCKS))


def main():
    positional, options = floorplan.arguments(sys.argv[1:], ["--config", "--pin-order"])
    if positional is None or len(positional) != 2:
        print("usage: check_routed.py ROUTED.def SYNTH.v [--config CONFIG.mk] [--pin-order REFERENCE.def]")
        print("CHECK ROUTED FAIL")
        sys.exit(1)
    def_path, netlist = positional
    reference = options.get("--pin-order")
    check = Check()
    try:
        settings = floorplan.read_settings(options["--config"]) if "--config" in options else None
        plan = "release" if settings is None else floorplan.plan_of(settings)
        tech, block = floorplan.load(def_path)
        dbu = block.getDbUnitsPerMicron()
        width, height, core = floorplan.check_outline(check, block, dbu, floorplan.margin_of(settings or {}))
        if plan == "rev_d":
            floorplan.check_rev_d_outline(check, block, dbu, core)
            check_rev_d_utilization(check, tech, block, dbu, core.area(dbu), netlist)
        else:
            check_utilization(check, tech, block, dbu, core.area(dbu), netlist)
        roles = floorplan.macro_roles(check, block)
        check.expect(len(roles) == 9, "pins: the edges are not checked without the nine macros")
        if plan == "rev_d":
            # Revision D's pin edges follow its own macro plan, so the routed macros and the south pin span are
            # held to that plan too.
            floorplan.check_rev_d_macros(check, block, dbu, width, height, roles, core)
            floorplan.check_rev_d_span(check, block, dbu, roles)
            order = floorplan.reference_order(reference) if reference else None
            floorplan.check_rev_d_pins(check, block, dbu, width, height, roles, order, reference, core)
        else:
            floorplan.check_pins(check, block, dbu, width, height, roles)
            check_pin_layers(check, block)
        check_supply_wires(check, block)
        floorplan.check_chains(check, block)
        check_clock_gates(check, block, netlist)
    except Exception as error:
        check.failures.append(f"could not finish: {type(error).__name__}: {error}")
    for line in check.notes:
        print(line)
    for line in check.failures:
        print("FAIL", line)
    print("CHECK ROUTED", "FAIL" if check.failures else "PASS")
    sys.exit(1 if check.failures else 0)


main()
