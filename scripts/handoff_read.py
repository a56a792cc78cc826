import argparse
import collections
import os
import re
import sys

GROUPS = ["s_axi_inputs", "s_axi_outputs", "mem_inputs", "mem_outputs", "ahb_inputs", "ahb_outputs", "other_inputs",
          "other_outputs"]
CHECKS = ["setup", "hold"]
ROUTER_DONE = "chip read: placement read complete"
TIMER_DONE = "chip read: timing read complete"
ROUTER_MESSAGE = re.compile(r"^\[(WARNING|ERROR) (\w+-\d+)\]\s*(.*)")
TIMER_MESSAGE = re.compile(r"^(Warning|Error)(?: (\d+))?:\s*(.*)")


def read_log(path):
    if not os.path.exists(path):
        return None
    with open(path) as text:
        return text.read().splitlines()


def router(path, failures, lines_out):
    lines = read_log(path)
    if lines is None:
        failures.append(f"no router log {path}")
        return
    warnings = collections.Counter()
    for line in lines:
        message = ROUTER_MESSAGE.match(line)
        if message:
            kind, code, text = message.groups()
            if kind == "WARNING":
                warnings[code] += 1
            else:
                failures.append(f"router: {code} {text}")
        elif line.startswith("Error"):
            failures.append(f"router: {line}")
        facts = re.search(r"\[INFO FLW-09(33|37|38|46|48)\] chip read: (.*)", line)
        if facts:
            lines_out.append(f"router: {facts.group(2)}")
    if ROUTER_DONE not in "\n".join(lines):
        failures.append(f"router: the read did not complete, see {path}")
    lines_out.append("router warnings: " + (", ".join(f"{code} x{count}" for code, count in sorted(warnings.items()))
                                            or "none"))


def timer(path, mode, corner, failures, lines_out, table, arrivals):
    lines = read_log(path)
    if lines is None:
        failures.append(f"no timer log {path}")
        return
    warnings = collections.Counter()
    seen = set()
    for line in lines:
        message = TIMER_MESSAGE.match(line)
        if message:
            kind, code, text = message.groups()
            warnings[code or "-"] += 1
            failures.append(f"timer {mode} {corner}: {line.strip()}")
        bound = re.match(r"chip read: (bound .*)", line)
        if bound:
            lines_out.append(f"timer {mode} {corner}: {bound.group(1)}")
        path_line = re.match(rf"chip read: {mode} {corner} (\w+) (setup|hold) (none|\S+)(?: (\S+) (\S+) (\S+))?$", line)
        if path_line:
            group, check, slack, clock, start, end = path_line.groups()
            seen.add((group, check))
            if slack == "none":
                failures.append(f"timer {mode} {corner}: group {group} has no {check} path")
            else:
                table[(mode, corner, group, check)] = (float(slack), clock, start, end)
        arrival = re.match(r"chip read: clock (\w+) at \S+ (\S+) (\S+)$", line)
        if arrival:
            arrivals[(mode, corner, arrival.group(1))] = (float(arrival.group(2)), float(arrival.group(3)))
    if TIMER_DONE not in "\n".join(lines):
        failures.append(f"timer {mode} {corner}: the read did not complete, see {path}")
    for group in GROUPS:
        for check in CHECKS:
            if (group, check) not in seen:
                failures.append(f"timer {mode} {corner}: no {check} line for group {group}")
    lines_out.append(f"timer {mode} {corner} warnings: "
                     + (", ".join(f"{code} x{count}" for code, count in sorted(warnings.items())) or "none"))


# The hand-off check's slack table of a mode and corner: the slack of every port and the arrivals at each clock's
# reference pin.
def check_table(path):
    ports, references = {}, {}
    if not os.path.exists(path):
        return None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[0] == "reference":
                references[words[1]] = (float(words[3]), float(words[4]))
            elif words[0] != "design":
                ports[words[0].strip("{}")] = {"setup": float(words[1]), "hold": float(words[2])}
    return ports, references


# Counted from the reference pin inside the block, which the clock reaches later than the block's pin by the
# difference of the arrivals, an input loses setup and gains hold slack and an output the other way round.
def from_reference(entry, group, check, shift):
    early, late = shift
    sign = -1 if group.endswith("_inputs") else 1
    return entry[0] + sign * late if check == "setup" else entry[0] - sign * early


def figure(entry):
    return f"{entry[0]:+.3f}" if entry else "-"


def main():
    parser = argparse.ArgumentParser(description="The summary of a block's chip-level read, which fails on a read "
                                     "that did not complete, a warning of the timer or a port group without a path.")
    parser.add_argument("--work", required=True, help="the read's folder with place.log and timing_MODE_CORNER.log")
    parser.add_argument("--sessions", nargs="+", required=True, help="MODE_CORNER of each timer session")
    parser.add_argument("--name", required=True, help="the block and its views, for the summary's title")
    parser.add_argument("--references", help="the hand-off check's slack folder, whose handoff_MODE_CORNER.tsv "
                        "tables give the reference pins' arrivals")
    arguments = parser.parse_args()

    failures = []
    lines = [f"chip read of {arguments.name}"]
    router(os.path.join(arguments.work, "place.log"), failures, lines)
    table, arrivals = {}, {}
    for session in arguments.sessions:
        mode, corner = session.split("_")
        timer(os.path.join(arguments.work, f"timing_{session}.log"), mode, corner, failures, lines, table, arrivals)

    lines.append("")
    lines.append("Slack in ns counted from the block's clock pins (pin), from the reference pins of the hand-off check")
    lines.append("(reference), and that check's own slack of the same port on the netlist (netlist), with the port of")
    lines.append("each worst path.")
    lines.append(f"{'mode':6} {'corner':6} {'group':14} {'setup: pin':>11} {'reference':>9} {'netlist':>8}"
                 f" {'hold: pin':>10} {'reference':>9} {'netlist':>8}  ports")
    largest = None
    for session in arguments.sessions:
        mode, corner = session.split("_")
        reference = None
        if arguments.references:
            reference = check_table(os.path.join(arguments.references, f"handoff_{session}.tsv"))
        for group in GROUPS:
            figures, ports = [], []
            for check in CHECKS:
                entry = table.get((mode, corner, group, check))
                shifted = netlist = None
                port = None
                if entry:
                    port = entry[2] if group.endswith("_inputs") else entry[3]
                    ports.append(port)
                if entry and reference and entry[1] in reference[1] and (mode, corner, entry[1]) in arrivals:
                    bound = arrivals[(mode, corner, entry[1])]
                    inside = reference[1][entry[1]]
                    shifted = (from_reference(entry, group, check, (inside[0] - bound[0], inside[1] - bound[1])),)
                    if port in reference[0]:
                        netlist = (reference[0][port][check],)
                        difference = abs(shifted[0] - netlist[0])
                        if largest is None or difference > largest[0]:
                            largest = (difference, f"{group} {check} at {mode} {corner}")
                figures.extend([figure(entry), figure(shifted), figure(netlist)])
            lines.append(f"{mode:6} {corner:6} {group:14} {figures[0]:>11} {figures[1]:>9} {figures[2]:>8}"
                         f" {figures[3]:>10} {figures[4]:>9} {figures[5]:>8}  {' '.join(dict.fromkeys(ports))}")
    if largest:
        lines.append(f"models against the netlist, counted from the reference pins: largest difference "
                     f"{largest[0] * 1000:.1f} ps ({largest[1]})")
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append("HANDOFF READ FAIL" if failures else "HANDOFF READ PASS")
    with open(os.path.join(arguments.work, "summary.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
