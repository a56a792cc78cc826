import os
import re
import sys

import odb
from openroad import Design, Tech

UTILIZATION = 0.52
HALO_UM = 10.0
NOTCH_PIN_INSET_UM = 0.3
CHANNEL_AB_UM = 200.0
TAG_CHANNEL_UM = 100.0
READ_REGISTER_UM = 100.0
CORE_CHAINS = 8
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
SRAM = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": ["D0", "D1", "D2", "D3"],
    "RM_IHPSG13_1P_512x16_c2_bm_bist": ["C0", "C1"],
    "RM_IHPSG13_1P_256x48_c2_bm_bist": ["T0", "T1"],
    "RM_IHPSG13_1P_256x16_c2_bm_bist": ["L"],
}
ORIENTATION = {"D0": "MX", "D1": "MX", "D2": "R0", "D3": "R0", "C0": "MX", "C1": "MX", "L": "MX", "T0": "R0", "T1": "MX"}
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d$")
PLAIN_FLOP = re.compile(r"sg13g2_(dfrbp|dfrbpq|sdfbbp|dlh|dll)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
PLANS = {"macros.tcl": "release", "macros_rev_d.tcl": "rev_d"}

# REVISION D
REV_D_SITES = 3496
REV_D_ROWS = 444
REV_D_ORIENTATION = {"D0": "MX", "D1": "MX", "D2": "R0", "C0": "R0", "C1": "R0", "L": "MX", "D3": "R0", "T0": "R0",
                     "T1": "MX"}
REV_D_PLAN = {"halo": HALO_UM, "channel_ab": CHANNEL_AB_UM, "channel_d3": 120.0, "tag_channel": TAG_CHANNEL_UM}
REV_D_CHANNEL_AB_MIN_UM = 167.0
# The L core is the chip's, so the start and the fill of the free rows are only held to a sane range.
REV_D_START = (0.55, 0.65)
REV_D_FILL = (0.40, 0.60)
REV_D_EDGE_LAYERS = {"west": ["Metal3"], "south": ["Metal2", "Metal4"], "notch": ["Metal2"]}
SOUTH_PITCH_UM = 0.48
STRAP_CLEARANCE_UM = 1.2
SITE_UM = 0.48
ROW_UM = 3.78
MARGIN_SETTINGS = {"rows": "SLC_MARGIN_ROWS", "sites": "SLC_MARGIN_SITES"}
MARGIN_READERS = ("PRE_FLOORPLAN_TCL", "PDN_TCL", "PRE_IO_PLACEMENT_TCL")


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


def natural(name):
    return [int(part) if part.isdigit() else part.lower() for part in re.split(r"(\d+)", name.replace("\\", ""))]


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            # A variant's settings include the base settings from the same folder, then change some of them.
            included = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
            if included:
                settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
                continue
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def expand(value, settings, folder):
    value = value.replace("$(SLC_FLOW)", folder)
    if "$(" in value:
        raise ValueError(f"cannot resolve {value}")
    return value


def arguments(words, options):
    positional, values = [], {}
    words = list(words)
    while words:
        word = words.pop(0)
        if word in options and words:
            values[word] = words.pop(0)
        elif word.startswith("--"):
            return None, None
        else:
            positional.append(word)
    return positional, values


def plan_of(settings):
    script = os.path.basename(settings.get("MACRO_PLACEMENT_TCL", ""))
    if script not in PLANS:
        raise ValueError(f"no macro plan is known for MACRO_PLACEMENT_TCL {script or '(unset)'}")
    return PLANS[script]


def script_text(path):
    with open(path) as script:
        text = script.read()
    for name in re.findall(r"^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]", text, re.M):
        text += script_text(os.path.join(os.path.dirname(path), name))
    return text


def load(def_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    tech = Tech()
    tech.readLef(os.path.join(platform, "sg13g2_tech.lef"))
    tech.readLef(os.path.join(platform, "sg13g2_stdcell.lef"))
    for cell in SRAM:
        tech.readLef(os.path.join(sram, cell + ".lef"))
    design = Design(tech)
    design.readDef(def_path)
    block = design.getBlock()
    if block is None or not block.getInsts():
        raise ValueError(f"{def_path} holds no placed design")
    return tech, block


def um(value, dbu):
    return value / dbu


def margin_of(settings):
    """The placement margin of the configuration as whole rows and sites, none where it sets none."""
    margin = {}
    for unit, name in MARGIN_SETTINGS.items():
        value = settings.get(name, "0")
        if not re.fullmatch(r"\d+", value):
            raise ValueError(f"{name} is {value}, not a whole number of {unit}")
        margin[unit] = int(value)
    return margin


class Core:
    """The core's L in database units: the die's L inset by the margin at each of its six edges."""

    def __init__(self, width, height, dbu, margin):
        self.rows, self.sites = margin["rows"], margin["sites"]
        self.dx, self.dy = self.sites * round(SITE_UM * dbu), self.rows * round(ROW_UM * dbu)
        self.x0, self.y0 = self.dx, self.dy
        self.x1, self.y1 = width - self.dx, height - self.dy
        self.notch_x, self.notch_y = width // 2 - self.dx, height // 2 - self.dy

    def area(self, dbu):
        return (um(self.x1 - self.x0, dbu) * um(self.notch_y - self.y0, dbu)
                + um(self.notch_x - self.x0, dbu) * um(self.y1 - self.notch_y, dbu))

    def contains(self, box):
        inside = box.xMin() >= self.x0 and box.yMin() >= self.y0 and box.xMax() <= self.x1 and box.yMax() <= self.y1
        if box.xMax() > self.notch_x:
            inside = inside and box.yMax() <= self.notch_y
        return inside


def check_outline(check, block, dbu, margin=None):
    points = [(p.getX(), p.getY()) for p in block.getDieAreaPolygon().getPoints()]
    if points and points[0] == points[-1]:
        points = points[:-1]
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    expected = {(0, 0), (width, 0), (width, height // 2), (width // 2, height // 2), (width // 2, height), (0, height)}
    check.expect(len(points) == 6 and set(points) == expected,
                 f"outline: die is not a square without its north-east quarter: {points}")
    check.expect(abs(width - height) <= 0.48 * dbu + 1,
                 f"outline: die is {um(width, dbu):.2f} x {um(height, dbu):.2f} um, not square within a site")
    core = Core(width, height, dbu, margin or {"rows": 0, "sites": 0})
    rows = [row.getBBox() for row in block.getRows()]
    if check.expect(rows, "outline: no rows"):
        south = [row for row in rows if row.yMax() <= core.notch_y]
        north = [row for row in rows if row.yMin() >= core.notch_y]
        check.expect(len(south) + len(north) == len(rows), "outline: a row crosses the notch's edge")
        check.expect(min(row.xMin() for row in rows) == core.x0 and min(row.yMin() for row in rows) == core.y0
                     and max(row.yMax() for row in rows) == core.y1 and max(row.xMax() for row in south) == core.x1
                     and all(row.xMax() <= core.notch_x for row in north),
                     "outline: the rows do not fill the core's L" if core.rows or core.sites else
                     "outline: the rows do not fill the die's L (the grid has no ring, so the core is the die)")
    return width, height, core


def cell_area(tech, netlist):
    db = tech.getDB()
    area = 0.0
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    found = 0
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master = db.findMaster(match.group(1))
            if master is None:
                raise ValueError(f"{netlist}: unknown cell {match.group(1)}")
            area += master.getWidth() * master.getHeight()
            found += 1
    if not found:
        raise ValueError(f"{netlist}: no cells")
    return area


def check_utilization(check, tech, block, dbu, core_area, netlist):
    start = um(um(cell_area(tech, netlist), dbu), dbu) / core_area
    check.expect(0.50 <= start <= UTILIZATION + 0.0005,
                 f"utilization: {100 * start:.2f}% of the core at the start, not 50 to 52%")
    placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    placed = um(um(placed, dbu), dbu) / core_area
    check.note(f"utilization: {100 * start:.2f}% synthesized, {100 * placed:.2f}% placed, "
               f"of {core_area:.0f} um2 of L-shaped core")


def macro_roles(check, block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found.setdefault(inst.getMaster().getName(), []).append(inst)
    roles = {}
    for cell, names in SRAM.items():
        insts = sorted(found.pop(cell, []), key=lambda inst: natural(inst.getName()))
        if check.expect(len(insts) == len(names), f"macros: {len(insts)} of {cell}, the plan has {len(names)}"):
            roles.update(zip(names, insts))
    check.expect(not found, f"macros: not in the plan: {sorted(found)}")
    return roles


def check_macro_places(check, dbu, width, height, roles, orientation, core=None):
    box = {role: inst.getBBox() for role, inst in roles.items()}
    row = 3.78 * dbu
    site = 0.48 * dbu
    for role, inst in roles.items():
        check.expect(inst.getOrient() == orientation[role],
                     f"macros: {role} ({inst.getName()}) is {inst.getOrient()}, the plan has {orientation[role]}")
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"macros: {role} is not fixed ({inst.getPlacementStatus()})")
        x, y = inst.getLocation()
        check.expect(x % 5 == 0 and y % 5 == 0, f"macros: {role} is off the manufacturing grid")
        check.expect(x % round(site) == 0 and y % round(row) == 0, f"macros: {role} is off the site and row grid")
        b = box[role]
        inside = b.xMin() >= 0 and b.yMin() >= 0 and b.xMax() <= width and b.yMax() <= height
        if b.xMax() > width // 2:
            inside = inside and b.yMax() <= height // 2
        check.expect(inside, f"macros: {role} lies outside the L")
        if inside and core is not None:
            check.expect(core.contains(b),
                         f"macros: {role} reaches into the margin between the core and the die's edge")
    names = list(roles)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = box[first], box[second]
            check.expect(not (a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()),
                         f"macros: {first} overlaps {second}")
    return box


def near(value, target, tolerance):
    return abs(value - target) <= tolerance


def check_macros(check, block, dbu, width, height, roles):
    if len(roles) != 9:
        return
    box = check_macro_places(check, dbu, width, height, roles, ORIENTATION)
    row = 3.78 * dbu
    site = 0.48 * dbu
    check.expect(box["D0"].xMin() == 0 and box["D0"].yMin() == 0 and box["D1"].yMin() == 0,
                 "macros: row A (D0 west, D1 east) is not on the south edge")
    check.expect(near(box["D1"].xMax(), width, site) and near(box["D3"].xMax(), width, site),
                 "macros: D1 and D3 are not flush with the east edge")
    check.expect(box["D2"].xMin() == 0 and near(box["D2"].yMin(), box["D3"].yMin(), 0),
                 "macros: row B (D2 west, D3 east) is not one row")
    channel = um(box["D2"].yMin() - box["D0"].yMax(), dbu)
    check.expect(near(channel, CHANNEL_AB_UM, 3.78), f"macros: channel AB is {channel:.1f} um, the plan has {CHANNEL_AB_UM}")
    spine = um(box["D1"].xMin() - box["D0"].xMax(), dbu)
    check.expect(spine >= 2 * HALO_UM + 200, f"macros: the spine is {spine:.1f} um wide")
    for role in ("C0", "C1"):
        check.expect(box[role].yMin() >= box["D3"].yMax() and box[role].xMin() >= box["D1"].xMin()
                     and box[role].yMax() <= height // 2, f"macros: {role} is not east of the spine above row B")
    check.expect(box["C1"].xMin() > box["C0"].xMax(), "macros: C1 is not east of C0")
    check.expect(box["L"].yMin() >= box["D2"].yMax() and near(box["L"].xMax(), box["D2"].xMax(), site)
                 and box["L"].yMax() <= height // 2, "macros: L is not on D2 at the spine's west side")
    check.expect(box["T0"].xMin() == 0 and box["T1"].xMin() == 0, "macros: T0 and T1 are not flush west")
    check.expect(near(box["T0"].yMax(), height, row), "macros: T0 is not on the north edge")
    tag = um(box["T0"].yMin() - box["T1"].yMax(), dbu)
    check.expect(near(tag, TAG_CHANNEL_UM, 3.78), f"macros: the tag channel is {tag:.1f} um, the plan has {TAG_CHANNEL_UM}")
    check.expect(box["T1"].yMin() > height // 2, "macros: T1 is not in the NW arm")


def check_keepouts(check, block, dbu, roles):
    halo = round(HALO_UM * dbu) - 1
    boxes = [(role, inst.getBBox()) for role, inst in roles.items()]
    crowded = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        b = inst.getBBox()
        for role, m in boxes:
            if b.xMin() < m.xMax() + halo and m.xMin() - halo < b.xMax() and b.yMin() < m.yMax() + halo \
                    and m.yMin() - halo < b.yMax():
                crowded.setdefault(role, []).append(inst.getName())
    for role, names in sorted(crowded.items()):
        check.expect(False, f"keep-outs: {len(names)} cells within {HALO_UM} um of {role}, such as {names[0]}")


def check_read_registers(check, block, dbu, roles):
    far, odd = {}, {}
    for role, inst in sorted(roles.items()):
        for iterm in inst.getITerms():
            if not iterm.getMTerm().getName().startswith("A_DOUT") or iterm.getNet() is None:
                continue
            pins, _ = loads(iterm.getNet())
            if not pins:
                continue
            registers = [pin for pin, _ in pins if pin.getMTerm().getName() == "D"
                         and SCAN_FLOP.match(pin.getInst().getMaster().getName())]
            if len(registers) != 1 or len(pins) != 1:
                odd.setdefault(role, []).append(iterm.getMTerm().getName())
                continue
            box, pin = registers[0].getInst().getBBox(), iterm.getBBox()
            distance = (abs(box.xMin() + box.xMax() - pin.xMin() - pin.xMax())
                        + abs(box.yMin() + box.yMax() - pin.yMin() - pin.yMax())) / 2 / dbu
            if distance > READ_REGISTER_UM:
                far.setdefault(role, []).append(distance)
    for role, names in sorted(odd.items()):
        check.expect(False, f"read registers: {len(names)} outputs of {role} feed more than one register input, "
                            f"such as {names[0]}")
    for role, distances in sorted(far.items()):
        check.expect(False, f"read registers: {len(distances)} of {role} lie over {READ_REGISTER_UM:.0f} um from their "
                            f"pins, up to {max(distances):.0f} um")


def pin_boxes(bterm):
    return [box for pin in bterm.getBPins() for box in pin.getBoxes()]


def check_pins(check, block, dbu, width, height, roles):
    if len(roles) != 9:
        return
    box = {role: inst.getBBox() for role, inst in roles.items()}
    halo = round(HALO_UM * dbu)
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {b.getTechLayer().getName() for b in boxes}
            check.expect(layers == {SUPPLY_PIN_LAYER}, f"pins: supply {name} has pins on {sorted(layers)}")
            continue
        if not check.expect(len(boxes) == 1, f"pins: {name} has {len(boxes)} shapes"):
            continue
        b = boxes[0]
        layer = b.getTechLayer().getName()
        check.expect(layer in SIGNAL_LAYERS, f"pins: {name} is on {layer}")
        if name.startswith("s_axi_r") or name.startswith("s_axi_b"):
            ok = b.xMin() == 0 and b.yMin() >= box["D0"].yMax() + halo and b.yMax() <= box["D2"].yMin() - halo
            check.expect(ok, f"pins: {name} is not on the west edge at channel AB")
        elif name.startswith("s_axi_"):
            ok = b.xMin() == 0 and b.yMin() >= box["D2"].yMax() + halo and b.yMax() <= box["T1"].yMin() - halo
            check.expect(ok, f"pins: {name} is not on the west edge above row B")
        elif name.startswith("mem_") or name in ("clk", "rst_n", "test_mode", "scan_en") \
                or re.match(r"scan_(in|out)\[[0-7]\]$", name):
            ok = b.yMin() == 0 and b.xMin() >= box["D0"].xMax() + halo and b.xMax() <= box["D1"].xMin() - halo
            check.expect(ok, f"pins: {name} is not on the south edge below the spine")
        elif name.startswith("ahb_") or name in ("hclk", "hresetn", "cfg_irq", "scan_in[8]", "scan_out[8]"):
            # The notch pins end 0.3 um inside the core, because the router takes the notch as an obstruction.
            inset = round(NOTCH_PIN_INSET_UM * dbu)
            ok = height // 2 - inset <= b.yMax() <= height // 2 and b.xMin() >= width // 2
            check.expect(ok, f"pins: {name} is not on the notch's north-facing edge")
        else:
            check.expect(False, f"pins: {name} has no planned side")


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]


def clock_root(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        sources = drivers(net)
        if len(sources) != 1:
            return None
        inst = sources[0].getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def source_of(iterm):
    """The driver of a pin through buffers and inverters: (('port', name) or (inst, pin), inversions) or None."""
    inversions = 0
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName()), inversions
        sources = drivers(net)
        if len(sources) != 1:
            return None
        inst = sources[0].getInst()
        cell = inst.getMaster().getName()
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return (inst, sources[0].getMTerm().getName()), inversions
        inversions += 1 if INVERTER.match(cell) else 0
        iterm = inst.findITerm("A")
    return None


def loads(net, inversions=0):
    """Input pins fed by a net through buffers and inverters, and the output ports that it reaches, each with the
    number of inversions on the way."""
    pins, ports = [], []
    if net is None:
        return pins, ports
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            ports.append((bterm.getName(), inversions))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        cell = inst.getMaster().getName()
        if BUFFER.match(cell) or INVERTER.match(cell):
            output = inst.findITerm("X") or inst.findITerm("Y")
            more_pins, more_ports = loads(output.getNet(), inversions + (1 if INVERTER.match(cell) else 0))
            pins += more_pins
            ports += more_ports
        else:
            pins.append((iterm, inversions))
    return pins, ports


def check_chains(check, block):
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
    check.expect(not plain, f"scan: {len(plain)} flops have no scan twin, such as {plain[:1]}")
    if not check.expect(flops, "scan: no scan flops"):
        return
    domain = {inst.getName(): clock_root(inst.findITerm("CLK")) for inst in flops}
    for inst in flops:
        enable = source_of(inst.findITerm("SCE"))
        if enable is None or enable[0] != ("port", "scan_en") or enable[1] % 2:
            origin = enable and (enable[0][1] if enable[0][0] == "port" else enable[0][0].getName())
            inverted = " inverted" if enable and enable[1] % 2 else ""
            check.expect(False, f"scan: {inst.getName()} takes SCE from {origin}{inverted}, not from scan_en")
            break

    first_stage = {}
    for inst in flops:
        source = source_of(inst.findITerm("D"))
        source = source and source[0]
        foreign = source is None or source[0] == "port"
        if not foreign:
            cell = source[0].getMaster().getName()
            other = domain.get(source[0].getName())
            foreign = TIE.match(cell) is not None or (other is not None and other != domain[inst.getName()])
        if not foreign:
            continue
        pins, ports = loads(inst.findITerm("Q").getNet())
        functional = [pin for pin, _ in pins if pin.getMTerm().getName() != "SCD"]
        if len(functional) == 1 and not ports and functional[0].getMTerm().getName() == "D":
            follower = functional[0].getInst().getName()
            if domain.get(follower) == domain[inst.getName()]:
                first_stage[inst.getName()] = follower

    chained = {}
    lengths = []
    for index in range(CORE_CHAINS + 1):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if not check.expect(scan_in is not None and scan_out is not None, f"scan: chain {index} has no scan ports"):
            continue
        chain = []
        net = scan_in.getNet()
        end = None
        while True:
            pins, ports = loads(net)
            scan = [pin for pin, _ in pins if pin.getMTerm().getName() == "SCD"]
            outputs = [port for port, _ in ports if port.startswith("scan_out")]
            inverted = [port for port, inversions in ports if port.startswith("scan_out") and inversions % 2]
            inverted += [pin for pin, inversions in pins if pin.getMTerm().getName() == "SCD" and inversions % 2]
            check.expect(not inverted, f"scan: chain {index} is inverted after {len(chain)} flops")
            if outputs and not scan:
                end = outputs
                break
            if not check.expect(len(scan) == 1 and not outputs, f"scan: chain {index} forks after {len(chain)} flops"):
                break
            inst = scan[0].getInst()
            if not check.expect(inst.getName() not in chained, f"scan: {inst.getName()} is in two chains or a loop"):
                break
            chained[inst.getName()] = index
            chain.append(inst.getName())
            net = inst.findITerm("Q").getNet()
        check.expect(end == [f"scan_out[{index}]"], f"scan: chain {index} ends at {end}, not scan_out[{index}]")
        clocks = {domain[name] for name in chain}
        wanted = "clk" if index < CORE_CHAINS else "hclk"
        check.expect(clocks == {wanted}, f"scan: chain {index} has flops on {sorted(map(str, clocks))}, not {wanted} alone")
        if chain:
            check.expect(chain[-1] not in first_stage, f"scan: chain {index} ends on the synchronizer stage {chain[-1]}")
        for position, name in enumerate(chain[:-1]):
            if name in first_stage:
                check.expect(chain[position + 1] == first_stage[name],
                             f"scan: the synchronizer stage {name} feeds another flop than its next stage")
        lengths.append(len(chain))
    missing = [inst.getName() for inst in flops if inst.getName() not in chained]
    check.expect(not missing, f"scan: {len(missing)} scan flops are in no chain, such as {missing[:1]}")
    core = lengths[:CORE_CHAINS]
    if len(core) == CORE_CHAINS and min(core) > 0:
        check.expect(max(core) - min(core) <= max(2, max(core) // 100),
                     f"scan: clk chains are not balanced: {core}")
    check.note(f"scan: chains of {lengths} flops, {len(first_stage)} synchronizer stages kept with their next stage")


def check_settings(check, settings, folder):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    check.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                 f"settings: routing layers {low} to {high}, not within Metal1 to Metal5")
    script = expand(settings["FASTROUTE_TCL"], settings, folder)
    with open(script) as text:
        ranges = re.findall(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", text.read())
    check.expect(ranges and all(a in SIGNAL_LAYERS and b in SIGNAL_LAYERS for a, b in ranges),
                 f"settings: {script} routes signals on {ranges}")
    halo = settings.get("MACRO_PLACE_HALO", "").split()
    check.expect(halo and all(float(value) == HALO_UM for value in halo), f"settings: MACRO_PLACE_HALO is {halo}")
    halos = re.findall(r"set halo ([\d.]+)", script_text(expand(settings["TAPCELL_TCL"], settings, folder)))
    check.expect(halos and all(float(value) == HALO_UM for value in halos), f"settings: the keep-out script has halos {halos}")
    with open(expand(settings["PDN_TCL"], settings, folder)) as text:
        grid = text.read()
    layers = set(re.findall(r"-layer\s+(\w+)", grid))
    check.expect(layers <= {"Metal1", "Metal5", "TopMetal1"}, f"settings: the grid uses {sorted(layers)}")
    check.expect(re.search(r"-pins\s+TopMetal1\b", grid) is not None, "settings: the grid's pins are not on TopMetal1")


def check_wiring(check, block, roles):
    straps = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                check.expect(layer != "TopMetal2", f"grid: {net.getName()} has wires on TopMetal2")
                if layer == "Metal5":
                    straps.append((wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
    spacing = round(0.21 * block.getDbUnitsPerMicron())
    for role, inst in sorted(roles.items()):
        box = inst.getBBox()
        width = box.xMax() - box.xMin()
        over = [(y0, y1) for x0, y0, x1, y1 in straps
                if min(x1, box.xMax()) - max(x0, box.xMin()) >= 0.9 * width and y0 < box.yMax() and y1 > box.yMin()]
        taken = sum(min(y1, box.yMax()) - max(y0, box.yMin()) + 2 * spacing for y0, y1 in over)
        free = 1 - taken / (box.yMax() - box.yMin())
        check.expect(over, f"grid: no Metal5 strap crosses {role}")
        check.expect(free >= 0.5, f"grid: Metal5 straps leave {100 * free:.0f}% of the tracks over {role} free")
        if role == "D0":
            check.note(f"grid: {len(over)} Metal5 straps cross D0 and leave {100 * free:.0f}% of its tracks free")


def pin_edge(name):
    if name.startswith("s_axi_"):
        return "west"
    if name.startswith("mem_") or name in ("clk", "rst_n", "test_mode", "scan_en") \
            or re.match(r"scan_(in|out)\[[0-7]\]$", name):
        return "south"
    if name.startswith("ahb_") or name in ("hclk", "hresetn", "cfg_irq", "scan_in[8]", "scan_out[8]"):
        return "notch"
    return None


# REVISION D CHECKS
def check_rev_d_settings(check, settings, folder):
    hooks = {"PRE_FLOORPLAN_TCL": "floorplan_rev_d.tcl", "PRE_IO_PLACEMENT_TCL": "pins_rev_d.tcl",
             "TAPCELL_TCL": "keepouts_rev_d.tcl"}
    for name, script in hooks.items():
        found = os.path.basename(settings.get(name, ""))
        check.expect(found == script, f"settings: {name} is {found or 'unset'}, not {script}")
    script = expand(settings["MACRO_PLACEMENT_TCL"], settings, folder)
    with open(script) as text:
        planned = dict(re.findall(r"^set (\w+) ([\d.]+)\s*$", text.read(), re.M))
    for name, value in REV_D_PLAN.items():
        check.expect(name in planned and float(planned[name]) == value,
                     f"settings: {os.path.basename(script)} sets {name} to {planned.get(name)}, the check has {value}")

    # Scripts that lay out the margin
    margin = margin_of(settings)
    if margin["rows"] or margin["sites"]:
        for name in MARGIN_READERS:
            script = expand(settings.get(name, ""), settings, folder)
            with open(script) as text:
                source = text.read()
            for variable in MARGIN_SETTINGS.values():
                check.expect(f"::env({variable})" in source,
                             f"settings: {os.path.basename(script)} ({name}) does not read {variable}")


def check_rev_d_outline(check, block, dbu, core):
    site, row = round(SITE_UM * dbu), round(ROW_UM * dbu)
    width, height = REV_D_SITES * site, REV_D_ROWS * row
    corner = {(0, 0), (width, 0), (width, height // 2), (width // 2, height // 2), (width // 2, height), (0, height)}
    points = {(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()}
    check.expect(points == corner, f"outline: die is not the L of {REV_D_SITES} sites by {REV_D_ROWS} rows with its "
                                   f"notch corner at site {REV_D_SITES // 2} and row {REV_D_ROWS // 2}")
    rows = [row_box.getBBox() for row_box in block.getRows()]
    heights = {box.yMin() for box in rows}
    count = REV_D_ROWS - 2 * core.rows
    check.expect(len(heights) == count, f"outline: the core has {len(heights)} rows, not {count}")
    off_rows = sorted(y for y in heights if y % row)
    check.expect(not off_rows, f"outline: {len(off_rows)} rows are off the die's row grid, such as "
                               f"y = {um(off_rows[0], dbu) if off_rows else 0:.2f} um")
    off_sites = sorted(box.xMin() for box in rows if box.xMin() % site)
    check.expect(not off_sites, f"outline: {len(off_sites)} rows start off the die's site grid, such as "
                                f"x = {um(off_sites[0], dbu) if off_sites else 0:.2f} um")

    # Margin by edge, as the rows give it
    arm = [box for box in rows if box.yMin() >= height // 2]
    east = [box for box in rows if box.xMax() > width // 2]
    if not check.expect(rows and arm and east, "outline: the rows leave the north-west arm or the part east of the "
                                               "notch empty"):
        return
    west_x, east_x = min(box.xMin() for box in rows), max(box.xMax() for box in rows)
    south_y, north_y = min(box.yMin() for box in rows), max(box.yMax() for box in rows)
    notch_x, notch_y = max(box.xMax() for box in arm), max(box.yMax() for box in east)
    # Without a margin the floorplan cuts the south part's top row back to the arm, since no Metal1 rail runs along
    # the notch's edge, so the rows there always stop at least one row short of it.
    edges = [("south", south_y, core.dy), ("north", height - north_y, core.dy),
             ("notch's north-facing", height // 2 - notch_y, max(core.dy, row)), ("west", west_x, core.dx),
             ("east", width - east_x, core.dx), ("notch's east-facing", width // 2 - notch_x, core.dx)]
    for edge, found, wanted in edges:
        check.expect(found == wanted, f"outline: the margin at the {edge} edge is {um(found, dbu):.2f} um, "
                                      f"not {um(wanted, dbu):.2f} um")
    corners = [(west_x, south_y), (east_x, south_y), (east_x, notch_y), (notch_x, notch_y), (notch_x, north_y),
               (west_x, north_y)]
    off = [f"({um(x, dbu):.2f}, {um(y, dbu):.2f})" for x, y in corners if x % site or y % row]
    check.expect(not off, f"outline: {len(off)} of the core's 6 corners are off the die's site and row grid, such as "
                          f"{off[0] if off else ''} um")
    check.note(f"outline: rows from ({um(west_x, dbu):.2f}, {um(south_y, dbu):.2f}) to ({um(east_x, dbu):.2f}, "
               f"{um(north_y, dbu):.2f}) um with their notch corner at ({um(notch_x, dbu):.2f}, "
               f"{um(notch_y, dbu):.2f}) um, core of {core.area(dbu):.0f} um2 with SLC_MARGIN_ROWS = {core.rows} and "
               f"SLC_MARGIN_SITES = {core.sites}")


def free_rows(block):
    blocked = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    area = 0
    for row in block.getRows():
        r = row.getBBox()
        # A blockage over part of a row's height still takes the row's whole height, since every cell spans it.
        spans = sorted((max(b.xMin(), r.xMin()), min(b.xMax(), r.xMax())) for b in blocked
                       if b.xMin() < r.xMax() and r.xMin() < b.xMax() and b.yMin() < r.yMax() and r.yMin() < b.yMax())
        covered, reach = 0, r.xMin()
        for low, high in spans:
            low = max(low, reach)
            if high > low:
                covered += high - low
                reach = high
        area += (r.dx() - covered) * r.dy()
    return area


def check_rev_d_utilization(check, tech, block, dbu, core_area, netlist):
    start = um(um(cell_area(tech, netlist), dbu), dbu) / core_area
    low, high = REV_D_START
    check.expect(low <= start <= high, f"utilization: {100 * start:.2f}% of the L core at the start, "
                                       f"not {100 * low:.0f} to {100 * high:.0f}%")
    rows = free_rows(block)
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER")
    fill = cells / rows if rows else 0.0
    low, high = REV_D_FILL
    check.expect(low <= fill <= high, f"utilization: the cells fill {100 * fill:.2f}% of the free rows, "
                                      f"not {100 * low:.0f} to {100 * high:.0f}%")
    check.note(f"utilization: {100 * start:.2f}% at the start (synthesized cells and macros over {core_area:.0f} um2 of "
               f"L core), cells fill {100 * fill:.2f}% of the {um(um(rows, dbu), dbu):.0f} um2 of rows that the macros, "
               f"halos and blockages leave")
    return rows


def check_rev_d_macros(check, block, dbu, width, height, roles, core):
    if len(roles) != 9:
        return
    box = check_macro_places(check, dbu, width, height, roles, REV_D_ORIENTATION, core)
    row = ROW_UM * dbu
    site = SITE_UM * dbu
    halo = HALO_UM * dbu
    check.expect(box["D0"].xMin() == core.x0 and box["D0"].yMin() == core.y0 and box["D1"].yMin() == core.y0
                 and near(box["D1"].xMax(), core.x1, site), "macros: row A (D0 west, D1 east) is not on the south edge")
    check.expect(box["D2"].xMin() == core.x0 and box["C0"].yMin() == box["D2"].yMin()
                 and box["C1"].yMin() == box["D2"].yMin(), "macros: row B (D2 west, C0 and C1 east) is not one row")
    check.expect(near(box["C1"].xMax(), core.x1, site) and 0 < box["C1"].xMin() - box["C0"].xMax() <= halo + site,
                 "macros: C0 and C1 are not side by side at the east end of row B")
    channel = um(box["D2"].yMin() - max(box["D0"].yMax(), box["D1"].yMax()), dbu)
    check.expect(channel >= REV_D_CHANNEL_AB_MIN_UM,
                 f"macros: channel AB is {channel:.2f} um, under {REV_D_CHANNEL_AB_MIN_UM:.0f} um")
    check.expect(channel <= CHANNEL_AB_UM, f"macros: channel AB is {channel:.2f} um, over the plan's {CHANNEL_AB_UM:.0f} um")
    south = max(box["D0"].yMax(), box["D1"].yMax())
    banks = [role for role in ("D0", "D1", "D2", "D3") if box[role].yMin() >= south]
    for index, first in enumerate(banks):
        for second in banks[index + 1:]:
            check.expect(box[first].yMax() <= box[second].yMin() or box[second].yMax() <= box[first].yMin(),
                         f"macros: {first} and {second} share a row north of channel AB")
    middle = box["D2"].xMin() + box["D2"].xMax() - box["L"].xMin() - box["L"].xMax()
    check.expect(abs(middle) <= 2 * site and 0 <= box["L"].yMin() - box["D2"].yMax() <= halo + row,
                 "macros: L is not on the middle of D2")
    check.expect(box["D3"].xMin() == core.x0 and near(box["D3"].yMax(), core.y1, row)
                 and box["D3"].xMax() <= core.notch_x, "macros: D3 is not on the north-west arm's north edge")
    below = um(box["D3"].yMin() - box["T0"].yMax(), dbu)
    check.expect(near(below, REV_D_PLAN["channel_d3"], 3.78),
                 f"macros: D3's channel is {below:.2f} um, the plan has {REV_D_PLAN['channel_d3']}")
    check.expect(box["T0"].xMin() == core.x0 and box["T1"].xMin() == core.x0, "macros: T0 and T1 are not flush west")
    tag = um(box["T0"].yMin() - box["T1"].yMax(), dbu)
    check.expect(near(tag, TAG_CHANNEL_UM, 3.78), f"macros: the tag channel is {tag:.2f} um, the plan has {TAG_CHANNEL_UM}")
    check.expect(box["T1"].yMin() > core.notch_y, "macros: T1 is not in the NW arm")
    check.note(f"macros: channel AB {channel:.2f} um, D3's channel {below:.2f} um, the tag channel {tag:.2f} um")


def check_rev_d_span(check, block, dbu, roles):
    if len(roles) != 9:
        return
    d0, d1 = roles["D0"].getBBox(), roles["D1"].getBBox()
    halo = round(HALO_UM * dbu)
    x0, x1, y1 = d0.xMax() + halo, d1.xMin() - halo, min(d0.yMax(), d1.yMax())
    inside = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock()
              and inst.getBBox().xMin() < x1 and x0 < inst.getBBox().xMax() and inst.getBBox().yMin() < y1]
    check.expect(not inside, f"keep-outs: {len(inside)} cells between D0 and D1, where the south pins leave, "
                             f"such as {inside[:1]}")


def strap_centres(block, y):
    centres = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == SUPPLY_PIN_LAYER \
                        and wire.yMax() - wire.yMin() > wire.xMax() - wire.xMin() and wire.yMin() <= y <= wire.yMax():
                    centres.add((wire.xMin() + wire.xMax()) // 2)
    return sorted(centres)


def edge_pins(block):
    edges = {}
    for bterm in block.getBTerms():
        edge = pin_edge(bterm.getName())
        boxes = pin_boxes(bterm)
        if edge is None or bterm.getSigType() in ("POWER", "GROUND") or len(boxes) != 1:
            continue
        along = boxes[0].yMin() if edge == "west" else boxes[0].xMin()
        edges.setdefault(edge, []).append((along, bterm.getName(), boxes[0]))
    return {edge: sorted(pins) for edge, pins in edges.items()}


def reference_order(path):
    _, block = load(path)
    return {edge: [name for _, name, _ in pins] for edge, pins in edge_pins(block).items()}


def check_rev_d_pins(check, block, dbu, width, height, roles, reference, reference_name, core):
    if len(roles) != 9:
        return
    box = {role: inst.getBBox() for role, inst in roles.items()}
    halo = round(HALO_UM * dbu)
    inset = round(NOTCH_PIN_INSET_UM * dbu)
    wrong = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {b.getTechLayer().getName() for b in boxes}
            check.expect(layers == {SUPPLY_PIN_LAYER}, f"pins: supply {name} has pins on {sorted(layers)}")
            continue
        if not check.expect(len(boxes) == 1, f"pins: {name} has {len(boxes)} shapes"):
            continue
        b = boxes[0]
        layer = b.getTechLayer().getName()
        edge = pin_edge(name)
        if not check.expect(edge is not None, f"pins: {name} has no planned side"):
            continue
        if layer not in REV_D_EDGE_LAYERS[edge]:
            wrong.setdefault(edge, []).append(f"{name} on {layer}")
        if edge == "west" and name.startswith(("s_axi_r", "s_axi_b")):
            ok = b.xMin() == 0 and b.yMin() >= box["D0"].yMax() + halo and b.yMax() <= box["D2"].yMin() - halo
            check.expect(ok, f"pins: {name} is not on the west edge at channel AB")
        elif edge == "west":
            ok = b.xMin() == 0 and b.yMin() >= box["D2"].yMax() + halo and b.yMax() <= box["T1"].yMin() - halo
            check.expect(ok, f"pins: {name} is not on the west edge above row B")
        elif edge == "south":
            ok = b.yMin() == 0 and b.xMin() >= box["D0"].xMax() and b.xMax() <= box["D1"].xMin()
            check.expect(ok, f"pins: {name} is not on the south edge between D0 and D1")
        else:
            ok = b.yMax() == height // 2 - inset and b.xMin() >= width // 2
            check.expect(ok, f"pins: {name} is not on the notch's north-facing edge, {NOTCH_PIN_INSET_UM} um inside")
    for edge, names in sorted(wrong.items()):
        check.expect(False, f"pins: {len(names)} {edge} pins are not on {' or '.join(REV_D_EDGE_LAYERS[edge])}, "
                            f"such as {names[0]}")

    # South pins from the west
    edges = edge_pins(block)
    south = edges.get("south", [])
    layers = REV_D_EDGE_LAYERS["south"]
    broken = [f"{name} on {b.getTechLayer().getName()}" for index, (_, name, b) in enumerate(south)
              if b.getTechLayer().getName() != layers[index % len(layers)]]
    check.expect(not broken, f"pins: {len(broken)} south pins break the alternation of {' and '.join(layers)} "
                             f"from the west, such as {broken[:1]}")
    straps = strap_centres(block, core.y0)
    if check.expect(straps, f"pins: no {SUPPLY_PIN_LAYER} straps to hold the south pins' skips against"):
        pitch = round(SOUTH_PITCH_UM * dbu)
        clearance = round(STRAP_CLEARANCE_UM * dbu)

        def to_strap(x):
            return min(abs(x - strap) for strap in straps)

        centres = [((b.xMin() + b.xMax()) // 2, name) for _, name, b in south]
        close = [name for x, name in centres if to_strap(x) < clearance]
        check.expect(not close, f"pins: {len(close)} south pins lie within {STRAP_CLEARANCE_UM} um of a "
                                f"{SUPPLY_PIN_LAYER} strap's centre, such as {close[:1]}")
        uneven = [f"{first} and {second} {um(x1 - x0, dbu):.2f} um apart" for (x0, first), (x1, second)
                  in zip(centres, centres[1:])
                  if (x1 - x0) % pitch or any(to_strap(x) > clearance for x in range(x0 + pitch, x1, pitch))]
        check.expect(not uneven, f"pins: {len(uneven)} gaps between south pins are neither {SOUTH_PITCH_UM} um nor a "
                                 f"strap's skip, such as {uneven[:1]}")

    # Order along each edge
    counts = {edge: len(edges.get(edge, [])) for edge in REV_D_EDGE_LAYERS}
    if check.expect(reference is not None, "pins: the order along each edge is not checked without a reference DEF"):
        for edge in REV_D_EDGE_LAYERS:
            names = [name for _, name, _ in edges.get(edge, [])]
            wanted = reference.get(edge, [])
            if names == wanted:
                continue
            position = next((index for index, pair in enumerate(zip(names, wanted)) if pair[0] != pair[1]),
                            min(len(names), len(wanted)))
            found = names[position] if position < len(names) else "no pin"
            expected = wanted[position] if position < len(wanted) else "no pin"
            check.expect(False, f"pins: the {edge} edge's order differs from the reference's at pin {position + 1}, "
                                f"{found} where {reference_name} has {expected}")
    compared = f", each edge's order compared with {reference_name}" if reference_name else ""
    check.note(f"pins: {counts['west']} west on Metal3, {counts['south']} south on Metal2 and Metal4 between D0 and "
               f"D1, {counts['notch']} notch on Metal2{compared}")


def main():
    positional, options = arguments(sys.argv[1:], ["--pin-order"])
    if positional is None or len(positional) != 3:
        print("usage: check_floorplan.py PLACED.def CONFIG.mk SYNTH.v [--pin-order REFERENCE.def]")
        print("CHECK FLOORPLAN FAIL")
        sys.exit(1)
    def_path, config_path, netlist = positional
    reference = options.get("--pin-order")
    check = Check()
    try:
        settings = read_settings(config_path)
        folder = os.path.dirname(os.path.abspath(config_path))
        plan = plan_of(settings)
        check_settings(check, settings, folder)
        if plan == "rev_d":
            check_rev_d_settings(check, settings, folder)
        tech, block = load(def_path)
        dbu = block.getDbUnitsPerMicron()
        width, height, core = check_outline(check, block, dbu, margin_of(settings))
        if plan == "rev_d":
            check_rev_d_outline(check, block, dbu, core)
            check_rev_d_utilization(check, tech, block, dbu, core.area(dbu), netlist)
        else:
            check_utilization(check, tech, block, dbu, core.area(dbu), netlist)
        roles = macro_roles(check, block)
        if plan == "rev_d":
            check_rev_d_macros(check, block, dbu, width, height, roles, core)
        else:
            check_macros(check, block, dbu, width, height, roles)
        check_keepouts(check, block, dbu, roles)
        if plan == "rev_d":
            check_rev_d_span(check, block, dbu, roles)
        check_read_registers(check, block, dbu, roles)
        if plan == "rev_d":
            order = reference_order(reference) if reference else None
            check_rev_d_pins(check, block, dbu, width, height, roles, order, reference, core)
        else:
            check_pins(check, block, dbu, width, height, roles)
        check_chains(check, block)
        check_wiring(check, block, roles)
    except Exception as error:
        check.failures.append(f"could not finish: {type(error).__name__}: {error}")
    for line in check.notes:
        print(line)
    for line in check.failures:
        print("FAIL", line)
    print("CHECK FLOORPLAN", "FAIL" if check.failures else "PASS")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
