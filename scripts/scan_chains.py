#!/usr/bin/env python3
"""Traces every scan chain of a flat netlist from scan_in[i] to scan_out[i]."""
import argparse
import sys

import gate_netlist as gate

CLOCK_PORTS = ["clk", "hclk"]


def scan_path_ends(netlist, start, outputs):
    """Scan inputs and scan outputs reached from a net through buffers and inverters only."""
    ends = []
    pending = [(start, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            ends.append((net, inversions))
        for cell, pin in netlist.loads.get(net, []):
            if gate.SCAN_FLOP.match(cell.kind) and pin == "SCD":
                ends.append((cell, inversions))
            elif pin == "A" and (gate.BUFFER.match(cell.kind) or gate.INVERTER.match(cell.kind)):
                output = netlist.net(cell, "Y" if gate.INVERTER.match(cell.kind) else "X")
                if output:
                    pending.append((output, inversions + (1 if gate.INVERTER.match(cell.kind) else 0)))
    return ends


def clock_root(netlist, net):
    for _ in range(64):
        if net in netlist.ports:
            return net
        cell, pin = netlist.driver(net)
        if cell is None:
            return None
        if gate.BUFFER.match(cell.kind) or gate.INVERTER.match(cell.kind):
            net = netlist.net(cell, "A")
        elif gate.CLOCK_GATE.match(cell.kind):
            net = netlist.net(cell, "CLK")
        else:
            return None
    return None


def trace(netlist):
    failures = []
    scan_inputs = [bit for bit in gate.port_bits(netlist, "input") if bit.startswith("scan_in[")]
    scan_outputs = set(bit for bit in gate.port_bits(netlist, "output") if bit.startswith("scan_out["))
    if not scan_inputs or len(scan_inputs) != len(scan_outputs):
        failures.append(f"{len(scan_inputs)} scan inputs and {len(scan_outputs)} scan outputs")
        return [], failures

    chains = []
    owner = {}
    for index in range(len(scan_inputs)):
        flops = []
        inversions = 0
        net = f"scan_in[{index}]"
        closed = False
        while True:
            ends = scan_path_ends(netlist, net, scan_outputs)
            last = flops[-1].name if flops else net
            if not ends:
                failures.append(f"chain {index} is cut after {last}")
                break
            if len(ends) > 1:
                names = ", ".join(end if isinstance(end, str) else end.name for end, _ in ends[:4])
                failures.append(f"chain {index} forks after {last} into {names}")
                break
            end, hops = ends[0]
            inversions += hops
            if isinstance(end, str):
                if end != f"scan_out[{index}]":
                    failures.append(f"chain {index} ends at {end}")
                closed = end == f"scan_out[{index}]"
                break
            if end.name in owner:
                failures.append(f"chain {index} runs into {end.name}, which is already on chain {owner[end.name]}")
                break
            owner[end.name] = index
            flops.append(end)
            net = netlist.net(end, "Q")
            if net is None:
                failures.append(f"chain {index}: {end.name} has no Q net")
                break

        clocks = set(clock_root(netlist, netlist.net(flop, "CLK")) for flop in flops)
        if None in clocks or not clocks <= set(CLOCK_PORTS):
            failures.append(f"chain {index} has flops whose clock comes from no clock port")
        if len(clocks) > 1:
            failures.append(f"chain {index} mixes the clocks {' and '.join(sorted(c or '?' for c in clocks))}")
        clock = clocks.pop() if len(clocks) == 1 else None
        chains.append({"index": index, "flops": flops, "inversions": inversions, "clock": clock, "closed": closed})

    strays = [cell.name for cell in netlist.cells.values() if gate.SCAN_FLOP.match(cell.kind) and cell.name not in owner]
    if strays:
        failures.append(f"{len(strays)} scan flops are on no chain, the first {strays[0]}")
    return chains, failures


def read_report(path):
    report = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[0].isdigit():
            raise ValueError(f"{path}:{number}: unparsed line")
        report.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", help="the stitch report of the layout flow, to compare with")
    parser.add_argument("--plusargs", help="file for the chain lengths, inversions and clocks of the testbench")
    args = parser.parse_args()

    try:
        netlist = gate.read_netlist(args.netlist)
        report = read_report(args.report) if args.report else None
    except (OSError, ValueError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1
    chains, failures = trace(netlist)

    for chain in chains:
        state = "closed" if chain["closed"] else "open"
        print(f"chain {chain['index']}  {chain['clock'] or '?':4}  {len(chain['flops']):5} flops  "
              f"{chain['inversions']:3} inverters  {state}")

    if report is not None:
        for chain in chains:
            names = [flop.name for flop in chain["flops"]]
            listed = report.get(chain["index"], [])
            if sorted(names) != sorted(listed):
                failures.append(f"chain {chain['index']} holds {len(names)} flops, the stitch report {len(listed)} "
                                f"or other ones")
            elif names != listed:
                failures.append(f"chain {chain['index']} holds the flops of the stitch report in another order")
        extra = sorted(set(report) - set(chain["index"] for chain in chains))
        if extra:
            failures.append(f"the stitch report names chains {extra} that the netlist lacks")

    for failure in failures:
        print(f"FAIL {failure}")
    flops = sum(len(chain["flops"]) for chain in chains)
    if failures or not chains:
        print(f"SCAN CHAINS FAIL: {len(failures)} faults")
        return 1

    if args.plusargs:
        with open(args.plusargs, "w") as plusargs:
            plusargs.write(f"+chains={len(chains)}\n")
            for chain in chains:
                plusargs.write(f"+chain_length{chain['index']}={len(chain['flops'])}\n")
                plusargs.write(f"+chain_inverted{chain['index']}={chain['inversions'] % 2}\n")
                plusargs.write(f"+chain_clock{chain['index']}={CLOCK_PORTS.index(chain['clock'])}\n")
    print(f"SCAN CHAINS PASS: {len(chains)} chains close, {flops} scan flops, each on one chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
