#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : traces scan chains through a flat netlist
# =============================================================================

import re
import sys
from collections import defaultdict

CHAINS = 8
CLOCK_PORTS = ("clk_core", "clk_sample")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)")
WIRE = re.compile(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*$")


def kind_of(master):
    if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "buffer"
    if master.startswith("sg13g2_inv_"):
        return "inverter"
    if master.startswith(("sg13g2_lgcp_", "sg13g2_slgcp_")):
        return "clock_gate"
    return "other"


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
# Only scan flops, buffers, inverters and clock gates are read; a chain or a
# clock that passes through any other cell cannot be traced.
def read_netlist(text):
    flops = {}
    repeaters = {}
    loads = defaultdict(list)
    drivers = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        name = name.strip()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        kind = kind_of(master)
        if "SCD" in pins:
            flops[name] = pins
            loads[pins["SCD"]].append(name)
        elif kind in ("buffer", "inverter") and "A" in pins:
            output = pins.get("X", pins.get("Y"))
            if output is None:
                continue
            repeaters[name] = (kind, pins["A"], output)
            loads[pins["A"]].append(name)
            drivers[output] = name
        elif kind == "clock_gate" and "GCLK" in pins:
            repeaters[name] = (kind, pins["CLK"], pins["GCLK"])
            drivers[pins["GCLK"]] = name
    return flops, repeaters, loads, drivers


# The flow names some tie cells after the net they drive, which Verilog does
# not allow in one scope, so those instances are renamed in the copy that is
# simulated.
def simulation_copy(text):
    wires = set()
    statements = text.split(";")
    for statement in statements:
        match = WIRE.match(statement)
        if match:
            wires.add(match.group(1).strip())
    renamed = 0
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if match and match.group(2).strip() in wires:
            start, end = match.span(2)
            statements[index] = statement[:start] + match.group(2).strip() + "_cell " + statement[end:]
            renamed += 1
    return ";".join(statements), renamed


# -----------------------------------------------------------------------------
# Scan path
# -----------------------------------------------------------------------------
def endpoints(net, netlist, parity=0):
    flops, repeaters, loads, _ = netlist
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, parity))
    for name in loads.get(net, []):
        if name in flops:
            found.append(("flop", name, parity))
        else:
            kind, _, output = repeaters[name]
            found += endpoints(output, netlist, parity ^ (kind == "inverter"))
    return found


def trace_chain(chain, netlist):
    flops = netlist[0]
    order = []
    seen = set()
    inversions = 0
    net = f"scan_in[{chain}]"
    while True:
        found = endpoints(net, netlist)
        if len(found) != 1:
            place = order[-1] if order else net
            what = "nothing" if not found else ", ".join(item[1] for item in found)
            return order, inversions, f"after {place} the chain reaches {what}"
        kind, name, parity = found[0]
        inversions += parity
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return order, inversions, f"chain ends at {name}"
            return order, inversions, None
        if name in seen:
            return order, inversions, f"chain loops at {name}"
        seen.add(name)
        order.append(name)
        if "Q" not in flops[name]:
            return order, inversions, f"{name} has no Q connection"
        net = flops[name]["Q"]


# -----------------------------------------------------------------------------
# Clock of each flop
# -----------------------------------------------------------------------------
def clock_source(net, netlist, cache):
    _, repeaters, _, drivers = netlist
    if net in cache:
        return cache[net]
    if net in CLOCK_PORTS:
        result = net
    elif net in drivers:
        kind, source, _ = repeaters[drivers[net]]
        result = clock_source(source, netlist, cache)
        if kind == "inverter" and result is not None:
            result = result[1:] if result.startswith("~") else "~" + result
    else:
        result = None
    cache[net] = result
    return result


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_shift.py NETLIST.v WORK_DIR")
    netlist_path, work = sys.argv[1:]
    with open(netlist_path) as handle:
        text = handle.read()
    netlist = read_netlist(text)
    flops = netlist[0]
    cache = {}
    failures = 0
    chained = set()
    arguments = []

    print(f"{'chain':<6} {'clock':<11} {'flops':>6} {'inversions':>11}  trace")
    for chain in range(CHAINS):
        order, inversions, problem = trace_chain(chain, netlist)
        chained.update(order)
        clocks = sorted({str(clock_source(flops[name].get("CLK", ""), netlist, cache)) for name in order})
        if problem is None and not order:
            problem = "no flops between the ports"
        if problem is None and len(clocks) != 1:
            problem = "clocks " + " ".join(clocks)
        if problem is None and clocks[0] not in CLOCK_PORTS:
            problem = f"clocked by {clocks[0]}"
        clock = clocks[0] if len(clocks) == 1 else "mixed" if clocks else "none"
        verdict = "ok" if problem is None else "FAIL " + problem
        print(f"{chain:<6} {clock:<11} {len(order):>6} {inversions:>11}  {verdict}")
        if problem is not None:
            failures += 1
        arguments.append(f"+length{chain}={len(order)}")

    unchained = sorted(set(flops) - chained)
    print(f"scan flops: {len(flops)} in the netlist, {len(chained)} on chains")
    if unchained:
        failures += 1
        print(f"FAIL {len(unchained)} scan flops on no chain, first {unchained[0]}")

    copy, renamed = simulation_copy(text)
    with open(f"{work}/simulation.v", "w") as handle:
        handle.write(copy)
    with open(f"{work}/lengths.args", "w") as handle:
        handle.write(" ".join(arguments) + "\n")
    print(f"instances renamed in the simulation copy: {renamed}")
    if failures:
        print("SCAN TRACE FAIL")
        sys.exit(1)
    print("SCAN TRACE PASS")


if __name__ == "__main__":
    main()
