#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from scan_shift import Parser, ScanError, bits_of, port_bits, tokens

LIMIT = 8
INPUT = "adc_decision"
DECISIONS = 13
ENTRY = re.compile(r"\bu_out_fifo[./](.*[./])?g_entry\[\d+\][./]stored\b")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PASS = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


class Cell:
    def __init__(self, name, kind, pins):
        self.name = name
        self.kind = kind
        self.pins = pins
        self.flop = bool(FLOP.match(kind))
        self.gate = bool(CLOCK_GATE.match(kind))


def flatten(path):
    try:
        modules = {module.name: module for module in Parser(tokens(open(path).read(), path), path).modules()}
    except ScanError as error:
        sys.exit(f"LATENCY FAIL: {error}")
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"LATENCY FAIL: {path} has {len(tops)} top modules")
    top = modules[tops[0]]
    cells = []

    def walk(module, prefix, nets):
        def net(bit):
            if bit.startswith("1'b"):
                return None
            return nets.get(bit, prefix + bit)

        for kind, name, pins in module.instances:
            name = name.lstrip("\\")
            connected = {pin: [net(bit) for bit in bits_of(module, expression)]
                         for pin, expression in pins.items() if expression is not None}
            if kind in modules:
                child = modules[kind]
                inner = {}
                for pin, outer in connected.items():
                    inner.update(zip(port_bits(child, pin), outer))
                walk(child, f"{prefix}{name}/", inner)
            else:
                cells.append(Cell(prefix + name, kind, connected))

    walk(top, "", {bit: bit for port in top.ports for bit in port_bits(top, port)})
    return top, cells


def main():
    parser = argparse.ArgumentParser(description="Register depth from every decision input to the output FIFO entries.")
    parser.add_argument("netlist", help="the lane's gate netlist")
    parser.add_argument("--bits", action="store_true", help="print every decision bit, not one line per slice")
    arguments = parser.parse_args()
    sys.setrecursionlimit(20000)

    top, cells = flatten(arguments.netlist)
    drivers = {}
    loads = defaultdict(list)
    for cell in cells:
        for pin, nets in cell.pins.items():
            for net in nets:
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    drivers[net] = cell
                else:
                    loads[net].append((cell, pin))

    # flops reached from a net through combinational logic
    reached = {}

    def flops_after(net):
        if net not in reached:
            found = set()
            for cell, pin in loads.get(net, []):
                if cell.flop:
                    if pin == "D":
                        found.add(cell)
                elif not cell.gate:
                    for output in cell.pins:
                        if output in OUTPUT_PINS:
                            for next_net in cell.pins[output]:
                                found |= flops_after(next_net)
            reached[net] = frozenset(found)
        return reached[net]

    def successors(flop):
        found = set()
        for pin in ("Q", "QN"):
            for net in flop.pins.get(pin, []):
                found |= flops_after(net)
        found.discard(flop)
        return found

    # clock nets from a flop back to a port, through buffers and clock gates
    def clock_nets(flop):
        nets = []
        net = flop.pins["CLK"][0]
        while net is not None and net not in nets:
            nets.append(net)
            driver = drivers.get(net)
            if driver is None or not (driver.gate or CLOCK_PASS.match(driver.kind)):
                break
            net = (driver.pins.get("CLK") or driver.pins.get("A"))[0]
        return nets

    inputs = port_bits(top, INPUT)
    first = {bit: flops_after(bit) for bit in inputs}
    capture_clocks = {flop.pins["CLK"][0] for flops in first.values() for flop in flops}
    if len(capture_clocks) != 1:
        sys.exit(f"LATENCY FAIL: the capture flops use {len(capture_clocks)} clocks, not one")
    capture_clock = capture_clocks.pop()
    half_rate = {}

    def is_half_rate(flop):
        if flop not in half_rate:
            half_rate[flop] = capture_clock in clock_nets(flop)
        return half_rate[flop]

    entries = {cell for cell in cells if cell.flop and ENTRY.search(cell.name)}
    if not entries:
        sys.exit(f"LATENCY FAIL: no output FIFO entry registers match {ENTRY.pattern}")

    # flops that lead to an entry register
    graph = {}
    pending = [flop for flops in first.values() for flop in flops]
    while pending:
        flop = pending.pop()
        if flop not in graph:
            graph[flop] = successors(flop)
            pending.extend(graph[flop])
    leads = set(entries & graph.keys())
    changed = True
    while changed:
        changed = False
        for flop, after in graph.items():
            if flop not in leads and after & leads:
                leads.add(flop)
                changed = True

    # the capture stage: capture-clock flops reached from the inputs through capture-clock flops only
    first_stage = set()
    pending = [flop for flops in first.values() for flop in flops]
    while pending:
        flop = pending.pop()
        if flop not in first_stage and is_half_rate(flop):
            first_stage.add(flop)
            pending.extend(graph.get(flop, ()))

    # lane cycles of one register hop, shortest and longest
    def hop(source, target):
        if is_half_rate(source) and is_half_rate(target):
            return 2, 2
        if is_half_rate(source) or is_half_rate(target):
            return 1, 2
        return 1, 1

    # depth to an entry: (flops, cycles) on the shortest and longest path
    depth = {}

    def reach(flop, active):
        if flop in entries:
            return (1, 0), (1, 0)
        if flop in depth:
            return depth[flop]
        if flop in active:
            raise ValueError(flop.name)
        active.add(flop)
        shortest = longest = None
        for target in graph[flop] & leads:
            low, high = hop(flop, target)
            near, far = reach(target, active)
            # The register after the capture register holds the previous conversion's
            # bits for the next word, so it belongs to cycle 0 as in the specification.
            if flop in first_stage and target in first_stage:
                low = high = 0
            candidate = (near[0] + 1, near[1] + low)
            if shortest is None or candidate[::-1] < shortest[::-1]:
                shortest = candidate
            candidate = (far[0] + 1, far[1] + high)
            if longest is None or candidate[::-1] > longest[::-1]:
                longest = candidate
        active.discard(flop)
        depth[flop] = (shortest, longest)
        return depth[flop]

    results = {}
    failures = []
    for bit in inputs:
        shortest = longest = None
        try:
            for flop in first[bit] & leads:
                near, far = reach(flop, set())
                if shortest is None or near[::-1] < shortest[::-1]:
                    shortest = near
                if longest is None or far[::-1] > longest[::-1]:
                    longest = far
        except ValueError as error:
            failures.append(f"{bit}: a register loop through {error} lies on the way to the FIFO")
            continue
        if shortest is None:
            failures.append(f"{bit}: reaches no output FIFO entry")
            continue
        results[bit] = (shortest, longest)
        if longest[1] > LIMIT:
            failures.append(f"{bit}: {longest[1]} lane cycles through {longest[0]} flops")

    print("Lane cycles are counted from the capture edge (cycle 0) to the edge that writes the entry register.")
    print("A lane-clock register adds 1. A hop between the half-rate capture clock and the lane clock adds 1 on the")
    print("shortest and 2 on the longest path, because a half-rate value stays for two lane edges. The register that")
    print("keeps the previous conversion's bits counts as cycle 0. Flops are counted from capture to entry, both included.")
    print(f"{len(entries)} entry registers, {len(graph)} flops reached from {INPUT}.")
    bit_index = {bit: int(re.search(r"\[(\d+)\]$", bit).group(1)) if bit.endswith("]") else 0 for bit in inputs}
    groups = defaultdict(list)
    for bit in inputs:
        groups[bit if arguments.bits else bit_index[bit] // DECISIONS].append(bit)
    for key in sorted(groups, key=lambda key: bit_index[key] if arguments.bits else key):
        members = groups[key]
        label = key if arguments.bits else f"slice {key} ({INPUT}[{bit_index[members[0]]}:{bit_index[members[-1]]}])"
        found = [results[bit] for bit in members if bit in results]
        if not found:
            print(f"{label:<34} no path")
            continue
        near = min(result[0][::-1] for result in found)[::-1]
        far = max(result[1][::-1] for result in found)[::-1]
        print(f"{label:<34} shortest {near[1]} cycles ({near[0]} flops)  longest {far[1]} cycles ({far[0]} flops)")
    for failure in failures:
        print(f"  {failure}")

    if failures:
        print(f"LATENCY FAIL: {len(failures)} of {len(inputs)} decision bits exceed {LIMIT} lane cycles or reach no entry")
        sys.exit(1)
    worst = max(result[1][1] for result in results.values())
    print(f"LATENCY PASS: {len(inputs)} decision bits reach the output FIFO in at most {worst} lane cycles (limit {LIMIT})")


if __name__ == "__main__":
    main()
