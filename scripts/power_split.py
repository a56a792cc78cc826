import argparse
import re
import sys
from collections import defaultdict

# CELL KINDS
FLOP = re.compile(r"sg13g2_s?dfrbpq_\d+$")
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SRAM = re.compile(r"RM_IHPSG13_")
TREE = re.compile(r"sg13g2_(buf|inv)_\d+$")
PHYSICAL = re.compile(r"sg13g2_(fill_\d+|decap_\d+|antennanp)$")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
CLOCK_PIN = {"flop": "CLK", "gate": "CLK", "sram": "A_CLK"}

TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
                   r"|(\d+)|([()\[\]{},;.:=]))", re.S)
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class SplitError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def kind_of(cell):
    if FLOP.match(cell):
        return "flop"
    if GATE.match(cell):
        return "gate"
    if SRAM.match(cell):
        return "sram"
    if SEQUENTIAL.match(cell):
        raise SplitError(f"cell {cell} is sequential but neither a known flip-flop nor a clock gate")
    if TREE.match(cell):
        return "buffer"
    return "logic"


# POWER TABLE
def read_power(path):
    power = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise SplitError(f"{path}: header is {header}, not {COLUMNS}")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SplitError(f"{path}:{number}: {len(fields)} fields in {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise SplitError(f"{path}:{number}: cannot read {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise SplitError(f"{path}:{number}: {fields[0]} has a total that is not the sum of its parts")
            if fields[0] in power:
                raise SplitError(f"{path}:{number}: {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], total)
    if not power:
        raise SplitError(f"{path}: no instances")
    return power


# ACTIVITY
def read_activity(path):
    activity = {}
    depth = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if depth:
                depth += line.count("{") - line.count("}")
                continue
            if not line:
                continue
            if line.startswith("foreach "):
                depth = line.count("{") - line.count("}")
                continue
            match = ACTIVITY.match(line)
            if match is None:
                raise SplitError(f"{path}:{number}: cannot read {line!r}")
            name = unescape(match.group(1))
            if name in activity:
                raise SplitError(f"{path}:{number}: {name} is set twice")
            try:
                activity[name] = float(match.group(2))
                float(match.group(3))
            except ValueError:
                raise SplitError(f"{path}:{number}: cannot read {line!r}")
    if depth:
        raise SplitError(f"{path}: the file ends inside a block")
    if not activity:
        raise SplitError(f"{path}: no activity")
    return activity


# NETLIST
def tokens(path):
    with open(path) as text:
        source = text.read()
    position = 0
    for match in TOKEN.finditer(source):
        if match.start() != position:
            break
        position = match.end()
        if match.group(1) is None:
            yield next(group for group in match.groups()[1:] if group is not None)
    if source[position:].strip():
        line = source.count("\n", 0, position) + 1
        raise SplitError(f"{path}:{line}: cannot read {source[position:position + 40].strip()!r}")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.parse(list(tokens(path)))
        self.drivers = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            for bit in self.bits(port):
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for instance, connections in self.pins.items():
            cell = self.cells[instance]
            for pin, net in connections.items():
                if pin.split("[")[0] in OUTPUTS:
                    if net in self.drivers:
                        raise SplitError(f"net {net} has two drivers: {self.drivers[net]} and {instance}.{pin}")
                    self.drivers[net] = (instance, pin)
                elif not cell.startswith(("sg13g2_", "RM_IHPSG13_")):
                    raise SplitError(f"cell {cell} of {instance} is of no known library")
                else:
                    self.loads[net].append((instance, pin))

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def fail(self, message):
        raise SplitError(f"{self.path}: {message}")

    def parse(self, words):
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(words):
                self.fail("ends early")
            word = words[position]
            position += 1
            if expected is not None and word != expected:
                self.fail(f"found {word!r} where {expected!r} belongs")
            return word

        def peek():
            return words[position] if position < len(words) else None

        def name():
            word = take()
            if word.startswith("\\"):
                return word[1:]
            if not re.match(r"[A-Za-z_]", word):
                self.fail(f"found {word!r} where a name belongs")
            return word

        def expression():
            if peek() == "{":
                take("{")
                bits = expression()
                while peek() == ",":
                    take(",")
                    bits += expression()
                take("}")
                return bits
            if peek() and "'" in peek():
                self.fail(f"constant {peek()} on a pin")
            net = name()
            if peek() != "[":
                return self.bits(net)
            take("[")
            msb = int(take())
            if peek() == ":":
                take(":")
                lsb = int(take())
                take("]")
                step = -1 if msb >= lsb else 1
                return [f"{net}[{index}]" for index in range(msb, lsb + step, step)]
            take("]")
            return [f"{net}[{msb}]"]

        def declaration(word):
            span = None
            if peek() == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
                span = (msb, lsb)
            while True:
                net = name()
                if span:
                    self.widths[net] = span
                if word in ("input", "output", "inout"):
                    self.ports[net] = word
                if peek() != ",":
                    break
                take(",")
            take(";")

        take("module")
        name()
        take("(")
        while peek() != ")":
            name()
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                declaration(word)
                continue
            if word in ("assign", "module", "reg", "always"):
                self.fail(f"unexpected {word!r} statement")
            cell = word
            instance = name()
            if instance in self.cells:
                self.fail(f"instance {instance} appears twice")
            connections = {}
            take("(")
            while peek() != ")":
                take(".")
                pin = name()
                take("(")
                bits = [] if peek() == ")" else expression()
                take(")")
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            self.cells[instance] = cell
            self.pins[instance] = connections
        if position != len(words):
            self.fail("text after endmodule")


def read_components(path):
    components = {}
    inside = False
    entry = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith("COMPONENTS ")
                continue
            if stripped.startswith("END COMPONENTS"):
                return components
            entry += " " + stripped
            if not entry.rstrip().endswith(";"):
                continue
            fields = entry.split()
            entry = ""
            if len(fields) < 3 or fields[0] != "-":
                raise SplitError(f"{path}: cannot read component {' '.join(fields)!r}")
            components[unescape(fields[1])] = fields[2]
    raise SplitError(f"{path}: no COMPONENTS section")


# CLOCK TRACE
def trace_clocks(netlist, roots):
    kinds = {instance: kind_of(cell) for instance, cell in netlist.cells.items()}

    # tree cells forward from every root and gate output
    tree = set()
    pending = [netlist.bits(root)[0] for root in roots]
    pending += [pins["GCLK"] for instance, pins in netlist.pins.items() if kinds[instance] == "gate" and "GCLK" in pins]
    seen = set(pending)
    while pending:
        net = pending.pop()
        for instance, pin in netlist.loads[net]:
            if instance != "port" and kinds[instance] == "buffer" and pin == "A":
                tree.add(instance)
                for output, next_net in netlist.pins[instance].items():
                    if output in OUTPUTS and next_net not in seen:
                        seen.add(next_net)
                        pending.append(next_net)

    # each clock pin back to its root
    domains = {}
    gated = {}
    tracing = set()

    def follow(instance):
        if instance in domains:
            return domains[instance], gated[instance]
        if instance in tracing:
            raise SplitError(f"the clock of {instance} runs in a loop")
        tracing.add(instance)
        pin = CLOCK_PIN[kinds[instance]]
        net = netlist.pins[instance].get(pin)
        if net is None:
            raise SplitError(f"clock pin {instance}.{pin} is not connected")
        passed = set()
        while True:
            driver = netlist.drivers.get(net)
            if driver is None:
                raise SplitError(f"clock of {instance}.{pin} ends at net {net}, which nothing drives")
            source, output = driver
            if source == "port":
                if output not in roots:
                    raise SplitError(f"clock of {instance}.{pin} comes from port {output}, which is no clock")
                domains[instance], gated[instance] = output, False
                break
            if kinds[source] == "gate" and output == "GCLK":
                domains[instance] = follow(source)[0]
                gated[instance] = True
                break
            if kinds[source] != "buffer" or source in passed:
                raise SplitError(f"clock of {instance}.{pin} is driven by {source}.{output} "
                                 f"({netlist.cells[source]}), which is no clock buffer, gate or port")
            passed.add(source)
            net = netlist.pins[source].get("A")
            if net is None:
                raise SplitError(f"clock buffer {source} has no input")
        return domains[instance], gated[instance]

    for instance, kind in kinds.items():
        if kind in CLOCK_PIN:
            follow(instance)
    return kinds, tree, domains, gated


# SPLIT
def unit_of(instance, tree):
    if instance in tree:
        return "clock tree"
    parts = instance.split(".")
    if len(parts) == 1:
        return "no unit name"
    if parts[0] == "u_cfg" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def check_instances(power, netlist, components):
    for instance, cell in netlist.cells.items():
        if instance not in power:
            raise SplitError(f"{instance} of the netlist is not in the power table")
        if power[instance][0] != cell:
            raise SplitError(f"{instance} is {cell} in the netlist but {power[instance][0]} in the power table")
    for instance, (cell, _) in power.items():
        if instance in netlist.cells:
            continue
        if components.get(instance) != cell or not PHYSICAL.match(cell):
            raise SplitError(f"{instance} ({cell}) of the power table is not in the netlist")
    for instance in components:
        if instance not in power:
            raise SplitError(f"{instance} of the DEF is not in the power table")


def split(power, netlist, roots):
    kinds, tree, domains, gated = trace_clocks(netlist, roots)
    parts = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for instance, (cell, total) in power.items():
        kind = kinds.get(instance, "physical")
        if kind == "flop":
            state = "gated" if gated[instance] else "ungated"
            part = f"flip-flops, {domains[instance]}, {state}"
            column = state if domains[instance] == roots[0] else domains[instance]
        elif kind == "gate":
            part, column = "clock gates", "other"
        elif kind == "sram":
            part, column = "SRAMs", "sram"
        elif instance in tree:
            part, column = "clock-tree buffers and inverters", "other"
        elif kind == "physical":
            part, column = "fill and antenna cells", "other"
        else:
            part, column = "other logic", "other"
        parts[part][0] += 1
        parts[part][1] += total
        entry = units[unit_of(instance, tree)][column]
        entry[0] += 1
        entry[1] += total
    return parts, units


def toggle_rates(netlist, activity, clock_period):
    rates = []
    for net, (source, pin) in netlist.drivers.items():
        key = net if source == "port" else f"{source}.{pin}"
        if key not in activity:
            raise SplitError(f"no activity for {key}, the driver of net {net}")
        rates.append(activity[key] * clock_period * 1e-9)
    return rates


# TABLES
BANDS = [(0.0, 0.01, "under 1%"), (0.01, 0.1, "1% to 10%"), (0.1, 0.5, "10% to 50%"), (0.5, 1.0, "50% to 100%"),
         (1.0, float("inf"), "100% and more (clock nets)")]


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def part_rows(parts, roots, total):
    def row(name, count, watts):
        return [name, f"{count:,}", f"{watts * 1e3:.3f}", f"{100 * watts / total:.1f}"]

    rows = []
    flops = [0, 0.0]
    for root in roots:
        for state in ("ungated", "gated"):
            count, watts = parts.get(f"flip-flops, {root}, {state}", (0, 0.0))
            flops[0] += count
            flops[1] += watts
            rows.append(row(f"flip-flops, {root}, {state}", count, watts))
    rows.append(row("flip-flops, all", *flops))
    for part in ("clock gates", "clock-tree buffers and inverters", "SRAMs", "other logic", "fill and antenna cells"):
        rows.append(row(part, *parts.get(part, (0, 0.0))))
    rows.append(row("total", sum(count for count, _ in parts.values()), total))
    return rows


def unit_rows(units, roots):
    columns = ["ungated", "gated"] + roots[1:]
    last = ["clock tree", "no unit name"]

    def watts(unit):
        return sum(value for _, value in units[unit].values())

    rows = []
    named = sorted((unit for unit in units if unit not in last), key=lambda unit: (-watts(unit), unit))
    for unit in named + [unit for unit in last if unit in units]:
        row = [unit]
        for column in columns:
            count, value = units[unit].get(column, (0, 0.0))
            row += [f"{count:,}", f"{value * 1e3:.3f}"]
        row += [f"{units[unit].get(column, (0, 0.0))[1] * 1e3:.3f}" for column in ("sram", "other")]
        rows.append(row + [f"{watts(unit) * 1e3:.3f}"])
    header = ["unit", f"{roots[0]} ungated flops", "mW", f"{roots[0]} gated flops", "mW"]
    for root in roots[1:]:
        header += [f"{root} flops", "mW"]
    return header + ["SRAMs (mW)", "other cells (mW)", "total (mW)"], rows


def rate_rows(rates):
    def row(name, count):
        return [name, f"{count:,}", f"{100 * count / len(rates):.1f}"]

    rows = [row("never", sum(1 for rate in rates if rate == 0))]
    for low, high, band in BANDS:
        rows.append(row(band, sum(1 for rate in rates if low <= rate < high and rate > 0)))
    rows.append(row("under 1%, with those that never toggle", sum(1 for rate in rates if rate < 0.01)))
    rows.append(row("under 2% (1% of the clock net's own rate)", sum(1 for rate in rates if rate < 0.02)))
    rows.append(row("all nets", len(rates)))
    return rows


def tsv_rows(parts, units, roots):
    names = [f"flip-flops, {root}, {state}" for root in roots for state in ("ungated", "gated")]
    names += ["clock gates", "clock-tree buffers and inverters", "SRAMs", "other logic", "fill and antenna cells"]
    rows = []
    for name in names:
        count, watts = parts.get(name, (0, 0.0))
        rows.append(f"part\t{name}\t{count}\t{watts * 1e3:.6f}")
    for unit in sorted(units):
        count = sum(entry[0] for entry in units[unit].values())
        watts = sum(entry[1] for entry in units[unit].values())
        rows.append(f"unit\t{unit}\t{count}\t{watts * 1e3:.6f}")
    return rows


def render(label, parts, units, rates, roots, total):
    title = f"Power split: {label}"
    lines = [f".. Generated by scripts/power_split.py from the reports of the {label}.", "", title,
             "=" * len(title), "",
             "Power figures are estimates at the typical corner without glitches, from the sign-off's per-instance "
             f"power of the workload run. The total is {total * 1e3:.2f} mW. Flip-flops count as gated when a clock "
             "gate drives their clock pin through the tree, and clock-tree cells are every buffer and inverter on a "
             "clock net.", ""]
    lines += list_table("By part", ["part", "instances", "mW", "share (%)"], part_rows(parts, roots, total))
    lines += list_table("By unit", *unit_rows(units, roots))
    lines += list_table(f"Nets by toggle rate, in toggles per {roots[0]} cycle", ["toggle rate", "nets", "share (%)"],
                        rate_rows(rates))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="the sign-off's per-instance power table (instances.tsv)")
    parser.add_argument("activity", help="the activity that the power was computed with (activity.tcl)")
    parser.add_argument("netlist", help="the routed netlist")
    parser.add_argument("def_file", metavar="def", help="the routed DEF, for fill and antenna cells")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="clock port and period, the core clock first (default clk=8.55 hclk=20)")
    parser.add_argument("--label", default="sign-off run", help="the run's name in the table's title")
    parser.add_argument("--out", help="reStructuredText file to write")
    parser.add_argument("--tsv", help="file to write with rows 'part NAME INSTANCES MW' and 'unit NAME INSTANCES MW'")
    args = parser.parse_args()

    clocks = [clock.split("=") for clock in args.clock or ["clk=8.55", "hclk=20"]]
    try:
        periods = {port: float(period) for port, period in clocks}
        roots = list(periods)
        power = read_power(args.power)
        activity = read_activity(args.activity)
        netlist = Netlist(args.netlist)
        components = read_components(args.def_file)
        for port, period in periods.items():
            if port not in netlist.ports:
                raise SplitError(f"clock {port} is no port of the netlist")
            toggles = activity.get(port)
            if toggles is None:
                raise SplitError(f"no activity for clock {port}")
            if abs(toggles * period * 1e-9 / 2 - 1) > 0.01:
                raise SplitError(f"clock {port} toggles {toggles:.4g} times a second, not at a {period} ns period")
        check_instances(power, netlist, components)
        parts, units = split(power, netlist, roots)
        rates = toggle_rates(netlist, activity, periods[roots[0]])
    except (OSError, ValueError, SplitError) as error:
        print(f"POWER SPLIT FAIL {error}")
        return 1

    total = sum(watts for _, watts in power.values())
    by_part = sum(watts for _, watts in parts.values())
    by_unit = sum(watts for columns in units.values() for _, watts in columns.values())
    for name, value in (("parts", by_part), ("units", by_unit)):
        if abs(value - total) * 1e3 > 0.01:
            print(f"POWER SPLIT FAIL the {name} add up to {value * 1e3:.3f} mW, the table to {total * 1e3:.3f} mW")
            return 1

    lines = render(args.label, parts, units, rates, roots, total)
    if args.out:
        with open(args.out, "w") as text:
            text.write("\n".join(lines))
    if args.tsv:
        with open(args.tsv, "w") as text:
            text.write("\n".join(tsv_rows(parts, units, roots)) + "\n")
    print("\n".join(lines))
    print(f"power split: total {total * 1e3:.3f} mW, by part {by_part * 1e3:.3f} mW, by unit {by_unit * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
