#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

CELL_MODELS = "platforms/asap7/verilog/stdcell"
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_ENABLE = "scan_enable"
TEST_MODE = "test_mode"
PERIOD_NS = 10
PATTERN_MARGIN = 64
SEED = 20250101

# The kit's flop models have no clock-to-output delay. Clocks that pass a
# clock gate arrive a few delta cycles late, so without a delay a flop could
# take its neighbour's new value in the same edge. 50 ps removes the race.
FLOP_DELAY_NS = 0.05


class ScanError(Exception):
    pass


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, seconds):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=seconds)
    except FileNotFoundError:
        raise ScanError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} ran past {seconds} s")


# netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>(?:\d+\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def tokens(text, source):
    position = 0
    result = []
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ScanError(f"{source}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            if not PLAIN_NAME.fullmatch(value):
                value = "\\" + value
            kind = "name"
        if kind not in ("space", "comment", "attribute", "directive"):
            result.append((kind, value))
        position = match.end()
    return result


def number_bits(text):
    match = re.fullmatch(r"(?:(\d+)\s*)?'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value, width = int(text), 32
    else:
        width = int(match.group(1) or 32)
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            raise ScanError(f"unknown bits in constant {text}")
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    return ["1'b1" if (value >> i) & 1 else "1'b0" for i in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, items, source):
        self.items = items
        self.source = source
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise ScanError(f"{self.source}: unexpected end of file")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise ScanError(f"{self.source}: expected {expected!r} but found {value!r} (token {self.index})")
        self.index += 1
        return value

    def modules(self):
        result = []
        while self.index < len(self.items):
            word = self.take()
            if word in ("module", "macromodule"):
                result.append(self.module())
            elif word == "primitive":
                while self.take() != "endprimitive":
                    pass
            else:
                raise ScanError(f"{self.source}: unexpected {word!r} outside a module")
        return result

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    raise ScanError(f"{self.source}: module {module.name} has ANSI ports, which are not read")
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")

        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                bits = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bits:
                        module.ranges[name] = bits
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            else:
                module.instances.append(self.instance(word))

    def instance(self, cell):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                raise ScanError(f"{self.source}: instance {name} connects by position, which is not read")
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else None
            self.take(")")
        self.take(")")
        self.take(";")
        return cell, name, pins

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts.append(self.expression())
                if self.take() == "}":
                    return ("concat", parts)
        kind, value = self.items[self.index]
        self.index += 1
        if kind == "number":
            return ("bits", number_bits(value))
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            else:
                lsb = msb
            self.take("]")
            return ("select", value, msb, lsb)
        return ("name", value)


def span(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def bits_of(module, expression):
    kind = expression[0]
    if kind == "bits":
        return expression[1]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits_of(module, part)]
    if kind == "select":
        _, name, msb, lsb = expression
        return [f"{name}[{i}]" for i in span(msb, lsb)]
    name = expression[1]
    if name in module.ranges:
        return [f"{name}[{i}]" for i in span(*module.ranges[name])]
    return [name]


def port_bits(module, port):
    if port in module.ranges:
        return [f"{port}[{i}]" for i in span(*module.ranges[port])]
    return [port]


# kit models

def read_kit(flow_home):
    folder = Path(flow_home) / CELL_MODELS
    if not folder.is_dir():
        raise ScanError(f"{CELL_MODELS} not found under FLOW_HOME")
    modules = {}
    primitives = {}
    pins = {}
    # The kit's own models come first. dff.v redefines some flops for
    # Verilator and must not replace them.
    for path in sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive\b", text, re.S | re.M):
            primitives[match.group(1)] = match.group(0)
    for name, text in modules.items():
        directions = {}
        for direction, names in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", text, re.M):
            for pin in names.split(","):
                directions[pin.strip()] = direction
        pins[name] = directions
    return modules, primitives, pins


def kit_base(cell):
    return KIT_SUFFIX.sub("", cell)


def kit_model(kit_modules, cell):
    if cell in kit_modules:
        return cell
    if KIT_SUFFIX.search(cell):
        regular = KIT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if regular in kit_modules:
            return regular
    return None


# flat view for tracing

class Design:
    def __init__(self, modules, top, kit_pins, kit_modules):
        self.modules = modules
        self.top = modules[top]
        self.kit_pins = kit_pins
        self.kit_modules = kit_modules
        self.parent = [0, 1]
        self.names = {}
        self.cells = []
        self.stubs = {}
        self.flatten(self.top, "", {})
        self.resolve()

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first < 2 and second < 2:
            raise ScanError("a net ties 1'b0 to 1'b1")
        if second < 2:
            first, second = second, first
        self.parent[second] = first

    def net(self, prefix, bit, binding):
        if bit == "1'b0":
            return 0
        if bit == "1'b1":
            return 1
        if bit in binding:
            return binding[bit]
        key = prefix + bit
        if key not in self.names:
            self.names[key] = self.new_net()
        return self.names[key]

    def flatten(self, module, prefix, binding):
        for left, right in module.assigns:
            left_bits = bits_of(module, left)
            right_bits = bits_of(module, right)
            if len(left_bits) != len(right_bits):
                raise ScanError(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for a, b in zip(left_bits, right_bits):
                self.union(self.net(prefix, a, binding), self.net(prefix, b, binding))

        for cell, name, pins in module.instances:
            path = prefix + name.lstrip("\\")
            if cell in self.modules:
                child = self.modules[cell]
                child_binding = {}
                for pin, expression in pins.items():
                    if expression is None:
                        continue
                    bits = bits_of(module, expression)
                    if pin in child.directions:
                        child_bits = port_bits(child, pin)
                    elif re.fullmatch(r"\\?(\w+)\[(\d+)\]", pin):
                        child_bits = [pin.lstrip("\\")]
                    else:
                        raise ScanError(f"{path}: {cell} has no port {pin}")
                    if len(bits) != len(child_bits):
                        raise ScanError(f"{path}: {len(bits)} bits on {len(child_bits)}-bit port {pin}")
                    for child_bit, bit in zip(child_bits, bits):
                        child_binding[child_bit] = self.net(prefix, bit, binding)
                self.flatten(child, path + "/", child_binding)
                continue

            model = kit_model(self.kit_modules, cell)
            directions = self.kit_pins.get(model, {}) if model else {}
            connections = {}
            for pin, expression in pins.items():
                if expression is None:
                    continue
                bits = bits_of(module, expression)
                if model and len(bits) != 1:
                    raise ScanError(f"{path}: {len(bits)} bits on pin {pin} of {cell}")
                if model and pin not in directions:
                    raise ScanError(f"{path}: {cell} has no pin {pin}")
                for i, bit in enumerate(bits):
                    connections[pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - i}]"] = self.net(prefix, bit, binding)
                if not model:
                    self.stubs.setdefault(cell, {})[pin] = max(len(bits), self.stubs.get(cell, {}).get(pin, 0))
            if not model and KIT_SUFFIX.search(cell) and connections:
                raise ScanError(f"{path}: no kit model for {cell}")
            if not model and cell not in self.stubs:
                self.stubs[cell] = {}
            self.cells.append((path, cell, kit_base(cell), connections, directions))

    def resolve(self):
        self.loads = {}
        self.drivers = {}
        for index, (path, cell, base, connections, directions) in enumerate(self.cells):
            for pin, net in list(connections.items()):
                net = self.find(net)
                connections[pin] = net
                direction = directions.get(pin)
                if direction == "input":
                    self.loads.setdefault(net, []).append((index, pin))
                elif direction == "output":
                    self.drivers.setdefault(net, []).append((index, pin))

        self.ports = {}
        self.port_nets = {}
        for port in self.top.ports:
            direction = self.top.directions.get(port)
            if direction is None:
                raise ScanError(f"{self.top.name}: port {port} has no direction")
            for bit in port_bits(self.top, port):
                net = self.find(self.names.get(bit) or self.net("", bit, {}))
                self.ports[bit] = (direction, net)
                self.port_nets.setdefault(net, []).append((bit, direction))


BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")


# clock tracing

def clock_of(design, net, gates, cache):
    seen = []
    gate = None
    while True:
        net = design.find(net)
        if net in cache:
            root, known_gate = cache[net]
            result = (root, gate or known_gate)
            break
        seen.append(net)
        inputs = [bit for bit, direction in design.port_nets.get(net, []) if direction == "input"]
        if inputs:
            result = (inputs[0], gate)
            break
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            result = (None, gate)
            break
        index, _ = drivers[0]
        path, _, base, connections, _ = design.cells[index]
        if CLOCK_GATE.match(base) and "CLK" in connections:
            if gate is None:
                gate = next((name for name in gates if path == name or path.startswith(name + "/")), None)
            net = connections["CLK"]
        elif (BUFFER.match(base) or INVERTER.match(base)) and "A" in connections:
            net = connections["A"]
        else:
            result = (None, gate)
            break
    if result[1] is None:
        for net in seen:
            cache[net] = result
    return result


def source_port(design, net):
    while True:
        net = design.find(net)
        inputs = [bit for bit, direction in design.port_nets.get(net, []) if direction == "input"]
        if inputs:
            return inputs[0]
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        path, _, base, connections, _ = design.cells[drivers[0][0]]
        if BUFFER.match(base) and "A" in connections:
            net = connections["A"]
        else:
            return None


def chain_targets(design, net):
    found = []
    stack = [(design.find(net), 0)]
    visited = set()
    while stack:
        net, parity = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        for bit, direction in design.port_nets.get(net, []):
            if direction == "output" and bit.startswith(SCAN_OUT + "["):
                found.append(("port", bit, parity))
        for index, pin in design.loads.get(net, []):
            path, _, base, connections, _ = design.cells[index]
            if SCAN_FLOP.match(base) and pin == "SI":
                found.append(("flop", index, parity))
            elif pin == "A" and BUFFER.match(base) and "Y" in connections:
                stack.append((connections["Y"], parity))
            elif pin == "A" and INVERTER.match(base) and "Y" in connections:
                stack.append((connections["Y"], parity ^ 1))
            elif pin in ("A", "B") and AND_GATE.match(base) and "Y" in connections:
                # a scan_out port gated by scan_enable, which passes the chain in shift
                other = connections.get("B" if pin == "A" else "A", -1)
                if source_port(design, other) == SCAN_ENABLE:
                    stack.append((connections["Y"], parity))
    return found


def trace_chain(design, number, gates, cache):
    bit = f"{SCAN_IN}[{number}]"
    net = design.ports[bit][1]
    flops = []
    on_chain = set()
    parity = 0
    clocks = set()
    problems = []
    while True:
        targets = chain_targets(design, net)
        if not targets:
            where = design.cells[flops[-1]][0] if flops else bit
            problems.append(f"breaks after {len(flops)} flops, at the output of {where}")
            break
        if len(targets) > 1:
            names = [design.cells[t[1]][0] if t[0] == "flop" else t[1] for t in targets[:3]]
            problems.append(f"forks after {len(flops)} flops into {', '.join(names)}")
            break
        kind, target, step = targets[0]
        parity ^= step
        if kind == "port":
            if target != f"{SCAN_OUT}[{number}]":
                problems.append(f"ends at {target}")
            break
        if target in on_chain:
            problems.append(f"loops back to {design.cells[target][0]}")
            break
        on_chain.add(target)
        flops.append(target)
        path, cell, base, connections, _ = design.cells[target]

        clock = clock_of(design, connections.get("CLK", -1), gates, cache)
        if clock[0] is None:
            problems.append(f"{path} has a clock that does not come from a port")
        clocks.add(clock)
        if source_port(design, connections.get("SE", -1)) != SCAN_ENABLE:
            problems.append(f"{path} takes SE from elsewhere than {SCAN_ENABLE}")

        if "QN" in connections:
            net = connections["QN"]
            parity ^= 1
        elif "Q" in connections:
            net = connections["Q"]
        else:
            problems.append(f"{path} drives nothing")
            break
    if len(clocks) > 1:
        names = sorted(clock_name(clock) for clock in clocks)
        problems.append(f"mixes clocks {', '.join(names)}")
    return flops, parity, clocks, problems


def clock_name(clock):
    root, gate = clock
    if root is None:
        return "unknown"
    return f"{root} via {gate}" if gate else root


# simulation

def model_text(kit_modules, kit_primitives, cells):
    texts = []
    for cell in sorted(cells):
        regular = kit_model(kit_modules, cell)
        text = kit_modules[regular]
        text = re.sub(rf"^module\s+{regular}\b", f"module {cell}", text, count=1, flags=re.M)

        # Icarus checks no timing, so the timing part goes, which nearly
        # halves the run time. Its timing checks drove the delayed inputs,
        # which now follow the pins directly.
        if "// Timing" in text:
            text = text[:text.index("// Timing")]
            pins = re.findall(r"^\s*input\s+([^;]*);", text, re.M)
            pins = [pin.strip() for names in pins for pin in names.split(",")]
            pins = [pin for pin in pins if re.search(rf"\bdelayed_{pin}\b", text)]
            text += "".join(f"assign delayed_{pin} = {pin};\n" for pin in pins) + "endmodule"
        if "altos_dff" in text:
            text, count = re.subn(r"^(\s*)buf\s*\((Q|QN)\s*,", rf"\1buf #{FLOP_DELAY_NS} (\2,", text, flags=re.M)
            if count == 0:
                raise ScanError(f"{cell}: no output buffer found to delay")
        texts.append(text)
    used = "\n".join(texts)
    for name, text in sorted(kit_primitives.items()):
        if re.search(rf"^\s*{name}\s*\(", used, re.M):
            texts.append(text)
    return "`timescale 1ns / 10ps\n\n" + "\n\n".join(texts) + "\n"


def stub_text(stubs):
    texts = []
    for cell, pins in sorted(stubs.items()):
        declarations = "".join(
            f"  input {'' if width == 1 else f'[{width - 1}:0] '}{pin};\n" for pin, width in sorted(pins.items())
        )
        texts.append(f"module {cell} ({', '.join(sorted(pins))});\n{declarations}endmodule\n")
    return "`timescale 1ns / 10ps\n\n" + "\n".join(texts)


def bench_text(top, design_name, clocks, chains, patterns, cycles):
    lines = ["`timescale 1ns / 10ps", "", "module scan_shift_bench;", ""]
    connections = []
    holds = []
    for port in top.ports:
        direction = top.directions[port]
        width = "" if port not in top.ranges else "[{}:{}] ".format(*top.ranges[port])
        name = f"port_{port}"
        if direction == "input":
            lines.append(f"  reg {width}{name};")
            if port in clocks:
                holds.append(f"    {name} = 1'b0;")
            elif port in (TEST_MODE, SCAN_ENABLE) or re.search(r"(rst|reset)_n$", port):
                holds.append(f"    {name} = '1;")
            elif port != SCAN_IN:
                holds.append(f"    {name} = '0;")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f"    .{port}({name})")
    lines += ["", f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;", ""]
    lines += [f"  {design_name} dut (", ",\n".join(connections), "  );", ""]
    for port in sorted(clocks):
        lines.append(f"  always #{PERIOD_NS / 2} port_{port} = ~port_{port};")
    lines += ["", "  initial begin"]
    for cycle, value in enumerate(patterns):
        lines.append(f"    pattern[{cycle}] = {chains}'h{value:x};")
    lines += holds
    lines += [
        f"    port_{SCAN_IN} = '0;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      $display(\"SCAN %0d %b\", cycle, port_{SCAN_OUT});",
        f"      port_{SCAN_IN} = pattern[cycle];",
        f"      #{PERIOD_NS};",
        "    end",
        "    $display(\"SCAN END\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# Only the cells that can reach a chain flop's SI, SE or CLK pin or a
# scan_out port are kept. With SE at 1 the flop's D pin and the clock gate's
# ENA pin are masked in the kit models, so their cones cannot change the
# shift. Leaving them out halves the run time of a lane.
def shift_cone(design, chains):
    flops = {flop for chain in chains for flop in chain["flops"]}
    stack = [design.ports[f"{SCAN_OUT}[{chain['number']}]"][1] for chain in chains]
    for flop in flops:
        connections = design.cells[flop][3]
        stack += [connections[pin] for pin in ("SI", "SE", "CLK") if pin in connections]
    keep = set(flops)
    nets = set()
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        for index, _ in design.drivers.get(net, []):
            if index in keep and index not in flops:
                continue
            keep.add(index)
            path, cell, base, connections, directions = design.cells[index]
            for pin, source in connections.items():
                if directions.get(pin) != "input":
                    continue
                if (SCAN_FLOP.match(base) and pin == "D") or (CLOCK_GATE.match(base) and pin == "ENA"):
                    continue
                stack.append(source)
    return sorted(keep)


def cone_text(design, keep):
    top = design.top
    lines = [f"module scan_shift_design ({', '.join(top.ports)});"]
    for port in top.ports:
        width = "" if port not in top.ranges else "[{}:{}] ".format(*top.ranges[port])
        lines.append(f"  {top.directions[port]} {width}{port};")

    def name(net):
        return {0: "1'b0", 1: "1'b1"}.get(net, f"n{net}")

    nets = set()
    instances = []
    for index in keep:
        path, cell, base, connections, directions = design.cells[index]
        skip = {"D"} if SCAN_FLOP.match(base) else {"ENA"} if CLOCK_GATE.match(base) else set()
        pins = [f".{pin}({name(net)})" for pin, net in sorted(connections.items()) if pin not in skip]
        nets |= {net for pin, net in connections.items() if pin not in skip and net > 1}
        instances.append(f"  {cell} cell_{index} ({', '.join(pins)});  // {path}")
    lines += [f"  wire n{net};" for net in sorted(nets)]

    driven = set()
    for bit, (direction, net) in design.ports.items():
        if net not in nets:
            continue
        if direction == "input" and net not in driven:
            lines.append(f"  assign n{net} = {bit};")
            driven.add(net)
        elif direction == "output":
            lines.append(f"  assign {bit} = {name(net)};")
    return "`timescale 1ns / 10ps\n\n" + "\n".join(lines + instances + ["endmodule", ""])


def write_netlist(database, folder, seconds):
    # a level and its blocks may all be called 3_place.odb, say
    stem = database.stem
    number = 1
    while (folder / (stem + ".v")).exists():
        number += 1
        stem = f"{database.stem}_{number}"
    target = folder / (stem + ".v")
    script = folder / (stem + "_write.tcl")
    script.write_text(f"read_db {{{database.resolve()}}}\nwrite_verilog {{{target}}}\n")
    result = run(["openroad", "-no_init", "-exit", "-threads", "4", str(script)], seconds)
    if result.returncode != 0 or not target.is_file():
        log = (result.stdout + result.stderr).splitlines()
        raise ScanError(f"openroad could not write the netlist of {database}: {' | '.join(log[-3:])}")
    return target


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a placed or routed level.")
    parser.add_argument("design", type=Path, help="database (.odb) or gate netlist (.v) of the level")
    parser.add_argument("--block", type=Path, action="append", default=[],
                        help="database or netlist of a hardened block that the level instantiates")
    parser.add_argument("--top", help="top module, by default the one that no other module instantiates")
    parser.add_argument("--chains", default="",
                        help="expected clock of each chain as in SCAN_CHAINS, a port or a clock gate instance with its count")
    parser.add_argument("--first-chain", type=int, default=0, help="scan_in bit of the first chain in --chains")
    parser.add_argument("--full", action="store_true", help="simulate every cell of the netlists, not the shift cone alone")
    parser.add_argument("--jobs", type=int, default=4, help="simulations run at once, each on a share of the chains")
    parser.add_argument("--seconds", type=int, default=900, help="time limit of the simulation")
    parser.add_argument("--work", type=Path, help="keep the netlists, models and bench in this folder")
    arguments = parser.parse_args()
    start = time.monotonic()

    try:
        with tempfile.TemporaryDirectory(prefix="scan_shift_") as temporary:
            work = Path(temporary)
            if arguments.work:
                work = arguments.work.resolve()
                work.mkdir(parents=True, exist_ok=True)
            failed = shift(arguments, work, start)
    except ScanError as error:
        fail(str(error))
    sys.exit(1 if failed else 0)


def shift(arguments, work, start):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ScanError("FLOW_HOME is not set")
    kit_modules, kit_primitives, kit_pins = read_kit(flow_home)

    # netlists
    netlists = []
    for path in [arguments.design] + arguments.block:
        if not path.is_file():
            raise ScanError(f"{path} not found")
        if path.suffix == ".odb":
            netlists.append(write_netlist(path, work, 300))
        elif path.suffix in (".v", ".sv"):
            netlists.append(path.resolve())
        else:
            raise ScanError(f"{path} is neither a database nor a netlist")

    modules = {}
    for path in netlists:
        for module in Parser(tokens(path.read_text(errors="replace"), path.name), path.name).modules():
            if module.name in modules:
                raise ScanError(f"module {module.name} is defined twice")
            modules[module.name] = module
    if arguments.top:
        top = arguments.top
        if top not in modules:
            raise ScanError(f"no module {top}")
    else:
        used = {instance[0] for module in modules.values() for instance in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ScanError(f"cannot tell the top module among {', '.join(tops) or 'none'}")
        top = tops[0]
    design = Design(modules, top, kit_pins, kit_modules)
    cell_count = len(design.cells)
    print(f"scan_shift: {top} from {', '.join(path.name for path in netlists)}, {cell_count} cells")

    # expected clocks
    expected = {}
    words = arguments.chains.split()
    if len(words) % 2:
        raise ScanError("--chains needs a count after each clock")
    number = arguments.first_chain
    for key, count in zip(words[0::2], words[1::2]):
        for _ in range(int(count)):
            expected[number] = key
            number += 1
    gates = [key for key in set(expected.values()) if key not in design.top.directions]

    # chains
    if SCAN_IN not in design.top.directions or SCAN_OUT not in design.top.directions:
        raise ScanError(f"{top} has no {SCAN_IN} or {SCAN_OUT} port")
    chain_count = len(port_bits(design.top, SCAN_IN))
    if len(port_bits(design.top, SCAN_OUT)) != chain_count:
        raise ScanError(f"{SCAN_IN} and {SCAN_OUT} differ in width")
    if any(number >= chain_count for number in expected):
        raise ScanError(f"--chains names more chains than {SCAN_IN} has")
    cache = {}
    chains = []
    for number in range(chain_count):
        flops, parity, clocks, problems = trace_chain(design, number, gates, cache)
        clock = clock_name(next(iter(clocks))) if len(clocks) == 1 else "mixed" if clocks else "none"
        if not flops and not problems:
            problems.append("holds no flop")
        key = expected.get(number)
        if key and not problems:
            root, gate = next(iter(clocks))
            if key != gate and (key != root or gate is not None):
                problems.append(f"is on {clock}, where {key} is expected")
        chains.append({"number": number, "flops": flops, "parity": parity, "clock": clock, "problems": problems})

    scan_flops = {index for index, cell in enumerate(design.cells) if SCAN_FLOP.match(cell[2])}
    stitched = {flop for chain in chains for flop in chain["flops"]}
    stray = sorted(scan_flops - stitched)
    if not scan_flops:
        raise ScanError("the netlist has no scan flop")

    # clock ports: every input port that a clock pin traces back to
    clock_ports = set()
    for path, cell, base, connections, directions in design.cells:
        if "CLK" in connections and directions.get("CLK") == "input":
            root = clock_of(design, connections["CLK"], gates, cache)[0]
            if root is not None:
                clock_ports.add(re.sub(r"\[\d+\]$", "", root))
    clock_ports |= {port for port in design.top.ports
                    if design.top.directions[port] == "input" and re.search(r"(^|_)clk$", port)}

    # patterns
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + PATTERN_MARGIN + 1
    generator = random.Random(SEED)
    patterns = [generator.getrandbits(chain_count) for _ in range(cycles)]

    # simulation
    # The chains are shared out among several runs of balanced flop count,
    # each on its own cone. A full run takes every cell in one.
    groups = [[] for _ in range(1 if arguments.full else max(1, min(arguments.jobs, chain_count)))]
    for chain in sorted(chains, key=lambda chain: -len(chain["flops"])):
        min(groups, key=lambda group: sum(len(member["flops"]) for member in group)).append(chain)
    groups = [group for group in groups if group]

    images = []
    simulated_cells = 0
    for number, group in enumerate(groups):
        folder = work / f"run{number}"
        folder.mkdir(exist_ok=True)
        if arguments.full:
            cells = range(len(design.cells))
            sources = [folder / "stubs.v"] + netlists
            (folder / "stubs.v").write_text(stub_text(design.stubs))
        else:
            cells = shift_cone(design, group)
            sources = [folder / "cone.v"]
            (folder / "cone.v").write_text(cone_text(design, cells))
        simulated_cells += len(cells)
        used_cells = {design.cells[index][1] for index in cells if kit_model(kit_modules, design.cells[index][1])}
        (folder / "cells.v").write_text(model_text(kit_modules, kit_primitives, used_cells))
        design_name = design.top.name if arguments.full else "scan_shift_design"
        (folder / "bench.v").write_text(bench_text(design.top, design_name, clock_ports, chain_count, patterns, cycles))
        image = folder / "scan_shift.vvp"
        sources = [folder / "bench.v", folder / "cells.v"] + sources
        result = run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_bench"] + [str(path) for path in sources],
                     600)
        log = result.stdout + result.stderr
        if result.returncode != 0 or not image.is_file():
            errors = [line for line in log.splitlines() if "error" in line.lower()][:5]
            raise ScanError("iverilog failed: " + " | ".join(errors or log.splitlines()[-5:]))
        images.append(image)
    print(f"scan_shift: simulating {simulated_cells} cells of {cell_count} in {len(groups)} run{'s' if len(groups) > 1 else ''}")
    built = time.monotonic()

    processes = [subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                  text=True) for image in images]
    samples = {}
    try:
        for group, process in zip(groups, processes):
            remaining = max(1.0, arguments.seconds - (time.monotonic() - built))
            output = process.communicate(timeout=remaining)[0]
            seen = {}
            finished = False
            for line in output.splitlines():
                fields = line.split()
                if len(fields) == 3 and fields[0] == "SCAN":
                    seen[int(fields[1])] = fields[2]
                elif line.strip() == "SCAN END":
                    finished = True
            if process.returncode != 0 or not finished or len(seen) != cycles:
                raise ScanError(f"vvp did not finish the {cycles} cycles: {' | '.join(output.splitlines()[-3:])}")
            for chain in group:
                samples[chain["number"]] = [seen[cycle][chain_count - 1 - chain["number"]] for cycle in range(cycles)]
    except subprocess.TimeoutExpired:
        raise ScanError(f"vvp ran past {arguments.seconds} s")
    finally:
        for process in processes:
            if process.poll() is None:
                process.kill()
                process.wait()
    simulated = time.monotonic()

    # judge
    failures = 0
    for chain in chains:
        number = chain["number"]
        length = len(chain["flops"])
        seen = samples[number]
        sent = [str((value >> number) & 1) for value in patterns]
        verdict = "PASS"
        if chain["problems"]:
            verdict = "FAIL"
        elif length:
            # The bit sent before edge n leaves the last flop at edge
            # n + length - 1 and is sampled before edge n + length.
            window = cycles - length
            wrong = sum(1 for n in range(window) if seen[n + length] != str(int(sent[n]) ^ chain["parity"]))
            if wrong:
                verdict = "FAIL"
                unknown = sum(1 for n in range(window) if seen[n + length] not in "01")
                chain["problems"].append(f"{wrong} of {window} bits wrong, {unknown} of them unknown")
        if verdict == "FAIL":
            failures += 1
            lag = observed_lag(seen, sent, longest + PATTERN_MARGIN)
            if lag:
                chain["problems"].append(f"the pattern comes back after {lag[0]} cycles, {lag[1]}")
            elif set(seen[longest:]) <= set("xz"):
                chain["problems"].append(f"{SCAN_OUT}[{number}] stays unknown")
        inversion = "inverting" if chain["parity"] else "not inverting"
        print(f"chain {number:2d}  {chain['clock']:<28}  {length:5d} flops  {inversion:<13}  {verdict}")
        for problem in chain["problems"]:
            print(f"  chain {number} {problem}")

    chain_failures = failures
    if stray:
        failures += 1
        names = ", ".join(design.cells[index][0] for index in stray[:3])
        print(f"  {len(stray)} scan flops are on no chain, for example {names}")
    if design.stubs:
        print(f"scan_shift: simulated as empty modules: {', '.join(sorted(design.stubs))}")

    seconds = time.monotonic() - start
    summary = (f"{chain_count} chains, {len(stitched)} flops, {cycles} cycles of {PERIOD_NS} ns "
               f"(build {built - start:.0f} s, simulation {simulated - built:.0f} s)")
    if failures:
        what = f"{chain_failures} of {chain_count} chains failed" + (", scan flops left off the chains" if stray else "")
        print(f"SCAN SHIFT FAIL: {what}; {summary}")
        return True
    print(f"SCAN SHIFT PASS: {summary}")
    return False


# the lag and inversion at which scan_out repeats the pattern, for a report
def observed_lag(seen, sent, window):
    for lag in range(1, len(seen) - window + 1):
        for inversion in (0, 1):
            if all(seen[n + lag] == str(int(sent[n]) ^ inversion) for n in range(window)):
                return lag, "inverted" if inversion else "not inverted"
    return None


if __name__ == "__main__":
    main()
