#!/usr/bin/env python3
# Source of an unknown value in the four-state simulation

import argparse
import random
import re
import shutil
import subprocess
import sys
from array import array
from bisect import bisect_right
from collections import defaultdict
from pathlib import Path

# A cone that gives one value on every random draw is proven constant by full
# enumeration of up to ENUMERATE_LIMIT unknown cut points, and by z3 above that.
ENUMERATE_LIMIT = 10
SAMPLES = 64
SENSITIVITY_DRAWS = 8
CLOCK_TO_Q_PS = 10


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[\d+(?::\d+)?\]|\d+'[bhd][0-9a-fA-FxXzZ]+|[{},]")


class Netlist:
    """Bit-level connectivity of a hierarchical Yosys netlist."""

    def __init__(self, path, kit):
        self.kit = kit
        self.modules = {}
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
            self.modules[match.group(1).lstrip("\\")] = self.parse_module(match.group(3))
        self.parent = {}
        self.drivers = {}
        self.cells = {}
        self.top_inputs = set()
        self.scope_parts = {"dut": ["dut"]}
        self.flatten("pdsc", "dut", True)

    @staticmethod
    def parse_module(body):
        widths = {}
        directions = {}
        for match in re.finditer(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
            kind, high, low, name = match.groups()
            name = name.lstrip("\\")
            widths[name] = (int(high), int(low)) if high is not None else None
            if kind != "wire":
                directions[name] = kind
        instances = []
        pattern = re.compile(r"^\s+(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\n(.*?)\n\s*\);", re.M | re.S)
        for match in pattern.finditer(body):
            pins = re.findall(r"^\s*\.(\w+)\((.*?)\),?\s*$", match.group(3), re.M)
            instances.append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\"), pins))
        return {"widths": widths, "directions": directions, "instances": instances}

    def bits(self, scope, module, expression):
        result = []
        tokens = TOKEN.findall(expression)
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token in "{},":
                continue
            if "'" in token:
                width, value = token.split("'")
                base, digits = value[0].lower(), value[1:].lower()
                if base == "h":
                    digits = "".join(char * 4 if char in "xz" else format(int(char, 16), "04b") for char in digits)
                elif base == "d":
                    digits = format(int(digits), "b")
                digits = digits.rjust(int(width), digits[0] if digits[0] in "xz" else "0")[-int(width):]
                result.extend(("const", int(bit) if bit in "01" else None) for bit in digits)
                continue
            name = token.lstrip("\\")
            select = None
            if index < len(tokens) and tokens[index].startswith("[") and not token.startswith("\\"):
                select = tokens[index]
                index += 1
            span = module["widths"].get(name)
            if select:
                parts = [int(part) for part in select[1:-1].split(":")]
                high, low = (parts[0], parts[-1])
                result.extend((scope, name, bit) for bit in range(high, low - 1, -1))
            elif span:
                result.extend((scope, name, bit) for bit in range(span[0], span[1] - 1, -1))
            else:
                result.append((scope, name, None))
        return result

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def flatten(self, module_name, scope, top=False):
        module = self.modules[module_name]
        if top:
            for name, direction in module["directions"].items():
                if direction == "input":
                    for bit in self.bits(scope, module, name):
                        self.top_inputs.add(bit)
        for cell_type, instance, pins in module["instances"]:
            if cell_type in self.modules:
                child = self.modules[cell_type]
                child_scope = f"{scope}.{instance}"
                self.scope_parts[child_scope] = self.scope_parts[scope] + [instance]
                for pin, expression in pins:
                    outer = self.bits(scope, module, expression)
                    inner = self.bits(child_scope, child, pin)
                    for outer_bit, inner_bit in zip(outer, inner):
                        self.join(outer_bit, inner_bit)
                self.flatten(cell_type, child_scope)
                continue
            path = f"{scope}.{instance}"
            outputs = self.kit.outputs(cell_type)
            cell = {"type": cell_type, "path": path, "inputs": {}, "outputs": {}}
            for pin, expression in pins:
                pin_bits = self.bits(scope, module, expression)
                if pin in outputs:
                    cell["outputs"][pin] = pin_bits
                else:
                    cell["inputs"][pin] = pin_bits
            self.cells[path] = cell

    def finish(self):
        for cell in self.cells.values():
            for pin, pin_bits in cell["outputs"].items():
                for position, bit in enumerate(pin_bits):
                    self.drivers[self.find(bit)] = (cell, pin, position)


# cell functions from the kit models

GATES = {
    "and": lambda values: int(all(values)),
    "or": lambda values: int(any(values)),
    "nand": lambda values: 1 - int(all(values)),
    "nor": lambda values: 1 - int(any(values)),
    "xor": lambda values: sum(values) % 2,
    "xnor": lambda values: 1 - sum(values) % 2,
    "not": lambda values: 1 - values[0],
    "buf": lambda values: values[0],
}

MACRO_OUTPUTS = {"fakeram_256x128": {"rd_out"}, "fakeregfile_128x64": {"rdata_out"}}


class Kit:
    """Gate lists of the kit's combinational cells, by the names used in the netlist."""

    def __init__(self, folder):
        self.models = {}
        for path in sorted(Path(folder).glob("asap7sc7p5t_*.v")):
            text = path.read_text()
            for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
                base, body = match.group(1), match.group(3).split("specify")[0]
                outputs = set()
                for declared in re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M):
                    outputs.update(port.strip() for port in declared.split(","))
                gates = []
                sequential = False
                for gate, ports in re.findall(r"^\s*(\w+)\s*\(([^;]*)\);", body, re.M):
                    if gate.startswith("altos_"):
                        sequential = True
                    elif gate in GATES:
                        names = [port.strip() for port in ports.split(",")]
                        gates.append((gate, names[0], names[1:]))
                self.models.setdefault(base, {"outputs": outputs, "gates": gates, "sequential": sequential})

    def model(self, cell_type):
        match = re.match(r"^(\w+)_ASAP7_75t_(?:L|SL|R)$", cell_type)
        return self.models.get(match.group(1)) if match else None

    def outputs(self, cell_type):
        if cell_type in MACRO_OUTPUTS:
            return MACRO_OUTPUTS[cell_type]
        model = self.model(cell_type)
        return model["outputs"] if model else set()

    def combinational(self, cell_type):
        model = self.model(cell_type)
        return model is not None and not model["sequential"]

    def evaluate(self, cell_type, inputs):
        values = {name.replace("delayed_", ""): value for name, value in inputs.items()}
        values["1'b0"] = 0
        values["1'b1"] = 1
        for gate, output, names in self.model(cell_type)["gates"]:
            values[output] = GATES[gate]([values[name.replace("delayed_", "")] for name in names])
        return values


# waveform

class Waves:
    """Value changes of every dumped net, looked up by netlist bit."""

    def __init__(self, path, netlist):
        self.scale = 1
        self.gaps = []
        self.times = defaultdict(lambda: array("q"))
        self.values = defaultdict(list)
        self.where = {}
        codes = defaultdict(list)
        scopes = []
        with open(path) as handle:
            for line in handle:
                parts = line.split()
                if not parts:
                    continue
                if parts[0] == "$timescale":
                    unit = " ".join(parts[1:]) if len(parts) > 1 else next(handle).strip()
                    unit = unit.replace("$end", "").replace(" ", "")
                    self.scale = {"1fs": 0.001, "1ps": 1, "10ps": 10, "100ps": 100, "1ns": 1000}.get(unit, 1)
                elif parts[0] == "$scope":
                    scopes.append(parts[2])
                elif parts[0] == "$upscope":
                    scopes.pop()
                elif parts[0] == "$var":
                    span = parts[5] if len(parts) > 6 and parts[5].startswith("[") else None
                    codes[parts[3]].append((".".join(scopes[1:]), parts[4].lstrip("\\"), int(parts[2]), span))
                elif parts[0] == "$enddefinitions":
                    break
            time = 0
            skipping = False
            for line in handle:
                first = line[0]
                if first == "#":
                    time = int(int(line[1:]) * self.scale)
                elif first == "$":
                    if line.startswith("$dumpoff"):
                        skipping = True
                        self.gaps.append(time)
                    elif line.startswith("$end"):
                        skipping = False
                elif skipping:
                    continue
                elif first in "01xzXZ":
                    code = line[1:].strip()
                    self.times[code].append(time)
                    self.values[code].append(first.lower())
                elif first == "b":
                    value, code = line[1:].split()
                    self.times[code].append(time)
                    self.values[code].append(value.lower())
        self.start = min((times[0] for times in self.times.values() if times), default=0)
        for code, entries in codes.items():
            if code not in self.times:
                continue
            for scope, name, width, span in entries:
                if span:
                    bounds = [int(part) for part in span[1:-1].split(":")]
                    high, low = bounds[0], bounds[-1]
                else:
                    high, low = width - 1, 0
                if width == 1:
                    self.where[netlist.find((scope, name, None))] = (code, 0, 1)
                for position, bit in enumerate(range(high, low - 1, -1)):
                    self.where[netlist.find((scope, name, bit))] = (code, position, width)

    def bit_value(self, code, index, position, width):
        value = self.values[code][index]
        if width == 1:
            return value
        return value.rjust(width, value[0] if value[0] in "xz" else "0")[position]

    def value(self, bit, time):
        if bit[0] == "const":
            return "x" if bit[1] is None else str(bit[1])
        place = self.where.get(bit)
        if place is None:
            return "?"
        code, position, width = place
        index = bisect_right(self.times[code], time) - 1
        return self.bit_value(code, index, position, width) if index >= 0 else "?"

    def unknown_since(self, bit, time):
        """Time from which the bit has been unknown up to time, or None if it is known then."""
        place = self.where.get(bit)
        if place is None:
            return None
        code, position, width = place
        index = bisect_right(self.times[code], time) - 1
        since = None
        while index >= 0 and self.bit_value(code, index, position, width) in "xz":
            since = self.times[code][index]
            index -= 1
        return since

    def history(self, bit):
        place = self.where.get(bit)
        if place is None:
            return []
        code, position, width = place
        return [(when, self.bit_value(code, index, position, width)) for index, when in enumerate(self.times[code])]


# tracing

def bit_name(bit):
    if bit[0] == "const":
        return f"constant {bit[1]}"
    scope, name, index = bit
    scope = scope.removeprefix("dut").lstrip(".")
    text = f"{scope}.{name}" if scope else name
    return f"{text}[{index}]" if index is not None else text


class Tracer:
    def __init__(self, netlist, kit, waves):
        self.netlist = netlist
        self.kit = kit
        self.waves = waves
        self.lines = []
        self.verdicts = []
        self.visited = set()

    def say(self, depth, text):
        self.lines.append("  " * depth + text)

    def cone(self, bit):
        """Combinational cells and cut points behind a bit, in evaluation order."""
        order = []
        cuts = []
        seen = set()
        stack = [(self.netlist.find(bit), False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(self.netlist.drivers[current][0])
                continue
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.drivers.get(current)
            if current[0] == "const" or driver is None or not self.kit.combinational(driver[0]["type"]):
                cuts.append(current)
                continue
            stack.append((current, True))
            for pin_bits in driver[0]["inputs"].values():
                for input_bit in pin_bits:
                    stack.append((self.netlist.find(input_bit) if input_bit[0] != "const" else input_bit, False))
        unique = []
        listed = set()
        for cell in order:
            if cell["path"] not in listed:
                listed.add(cell["path"])
                unique.append(cell)
        return unique, cuts

    def evaluate(self, bit, cells, assignment):
        values = dict(assignment)
        for cell in cells:
            inputs = {}
            for pin, pin_bits in cell["inputs"].items():
                source = pin_bits[0]
                source = source if source[0] == "const" else self.netlist.find(source)
                inputs[pin] = source[1] if source[0] == "const" and source[1] is not None else values[source]
            outputs = self.kit.evaluate(cell["type"], inputs)
            for pin, pin_bits in cell["outputs"].items():
                values[self.netlist.find(pin_bits[0])] = outputs[pin]
        return values[self.netlist.find(bit)]

    def prove(self, bit, cells, known, unknown, value):
        """Ask z3 whether any value of the unknown cut points moves the bit off value."""
        if shutil.which("z3") is None:
            return None
        names = {}

        # An unknown constant may stand for different values at each pin, so prove nothing behind one.
        if ("const", None) in unknown:
            return None

        def term(source):
            if source[0] == "const":
                return "true" if source[1] else "false"
            source = self.netlist.find(source)
            if source in known:
                return "true" if known[source] else "false"
            return names[source]

        lines = []
        for position, cut in enumerate(unknown):
            names[cut] = f"u{position}"
            lines.append(f"(declare-const u{position} Bool)")
        operators = {"and": "and", "or": "or", "xor": "xor", "buf": "", "not": "not",
                     "nand": "and", "nor": "or", "xnor": "xor"}
        for number, cell in enumerate(cells):
            local = {"1'b0": "false", "1'b1": "true"}
            for pin, pin_bits in cell["inputs"].items():
                local[pin] = term(pin_bits[0])
            for index, (gate, output, inputs) in enumerate(self.kit.model(cell["type"])["gates"]):
                arguments = " ".join(local[name.replace("delayed_", "")] for name in inputs)
                expression = f"({operators[gate]} {arguments})" if operators[gate] else arguments
                if gate in ("nand", "nor", "xnor"):
                    expression = f"(not {expression})"
                if gate in ("and", "or", "xor") and len(inputs) == 1:
                    expression = arguments
                name = f"c{number}_{index}"
                lines.append(f"(define-fun {name} () Bool {expression})")
                local[output] = name
            for pin, pin_bits in cell["outputs"].items():
                names[self.netlist.find(pin_bits[0])] = local[pin]
        lines.append(f"(assert (not (= {term(bit)} {'true' if value else 'false'})))")
        lines.append("(check-sat)")
        try:
            result = subprocess.run(["z3", "-in", "-T:120"], input="\n".join(lines), text=True,
                                    capture_output=True, timeout=180)
        except subprocess.TimeoutExpired:
            return None
        answer = result.stdout.strip().splitlines()[:1]
        return {"unsat": True, "sat": False}.get(answer[0] if answer else "", None)

    def classify(self, bit, time):
        """Values a bit can take over the values of its unknown cut points, whether that is proven,
        and the unknown cut points that can change it."""
        cells, cuts = self.cone(bit)
        known = {}
        unknown = []
        for cut in cuts:
            value = self.waves.value(cut, time)
            if value in "01":
                known[cut] = int(value)
            else:
                unknown.append(cut)
        generator = random.Random(1)

        def draw():
            assignment = dict(known)
            for cut in unknown:
                assignment[cut] = generator.randint(0, 1)
            return assignment

        # a few random draws settle most cones that really depend on their unknown inputs
        bases = []
        for _ in range(SAMPLES):
            assignment = draw()
            bases.append((assignment, self.evaluate(bit, cells, assignment)))
        results = {result for _, result in bases}
        proven = len(results) > 1
        if not proven and ("const", None) in unknown:
            pass
        elif not proven and len(unknown) <= ENUMERATE_LIMIT:
            for number in range(1 << len(unknown)):
                assignment = dict(known)
                for position, cut in enumerate(unknown):
                    assignment[cut] = (number >> position) & 1
                result = self.evaluate(bit, cells, assignment)
                if result not in results:
                    results.add(result)
                    bases.append((assignment, result))
                    break
            proven = True
        elif not proven:
            answer = self.prove(bit, cells, known, unknown, next(iter(results)))
            proven = answer is not None
            if answer is False:
                results.add(1 - next(iter(results)))

        # the unknown inputs that flip the bit on one of the draws
        sensitive = []
        if len(results) > 1:
            for cut in unknown:
                for assignment, result in bases[:SENSITIVITY_DRAWS]:
                    flipped = dict(assignment)
                    flipped[cut] = 1 - assignment[cut]
                    if self.evaluate(bit, cells, flipped) != result:
                        sensitive.append(cut)
                        break
        return cells, unknown, results, proven, sensitive

    def trace(self, bit, time, depth=0):
        bit = self.netlist.find(bit)
        if (bit, time) in self.visited or depth > 40:
            return
        self.visited.add((bit, time))
        if time < self.waves.start:
            self.say(depth, f"{bit_name(bit)} was already unknown when the dump began; widen the window")
            self.verdicts.append("window")
            return
        value = self.waves.value(bit, time)
        if value in "01":
            self.say(depth, f"{bit_name(bit)} is {value} at {self.format_time(time)}, not unknown")
            return
        driver = self.netlist.drivers.get(bit)
        if driver is None:
            kind = "input port" if bit in self.netlist.top_inputs else "undriven net"
            self.say(depth, f"{bit_name(bit)} is an unknown {kind}")
            self.verdicts.append("real")
            return
        cell = driver[0]
        if self.kit.combinational(cell["type"]):
            self.trace_cone(bit, time, depth)
        elif cell["type"] in MACRO_OUTPUTS:
            self.trace_macro(bit, cell, time, depth)
        elif cell["type"].startswith("ICG"):
            self.trace_gate(bit, cell, time, depth)
        else:
            self.trace_flop(bit, cell, time, depth)

    def trace_cone(self, bit, time, depth):
        # judge the cone at the moment the bit turned unknown
        since = self.waves.unknown_since(bit, time)
        if since is not None and since > self.waves.start:
            time = since
        cells, unknown, results, proven, sensitive = self.classify(bit, time)
        if len(results) == 1:
            value = results.pop()
            how = "every value" if proven else f"each of {SAMPLES} drawn values (not proven)"
            self.say(depth, f"{bit_name(bit)} is unknown in simulation, but {how} of its {len(unknown)} unknown "
                     f"inputs gives {value} through {len(cells)} cells: X-pessimism of the gate-level netlist")
            if len(cells) == 1:
                self.say(depth + 1, f"within the single cell {cells[0]['path']} ({cells[0]['type']})")
            self.verdicts.append("pessimism" if proven else "pessimism, not proven")
            return
        self.say(depth, f"{bit_name(bit)} depends on {len(sensitive)} of its {len(unknown)} unknown inputs "
                 f"({len(cells)} cells)")
        # follow the input that turned unknown last, which leads toward the origin
        ordered = sorted(sensitive or unknown, key=lambda cut: self.waves.unknown_since(cut, time) or 0, reverse=True)
        for cut in ordered[:3]:
            self.say(depth + 1, f"{bit_name(cut)} unknown since {self.format_time(self.waves.unknown_since(cut, time))}")
        if ordered:
            self.trace(ordered[0], time, depth + 1)

    def trace_flop(self, bit, cell, time, depth):
        since = self.waves.unknown_since(bit, time)
        clock = cell["inputs"].get("CLK", [None])[0]
        data = cell["inputs"].get("D", [None])[0]
        if since is None:
            self.say(depth, f"{bit_name(bit)} ({cell['path']}) is known at {self.format_time(time)}")
            return
        if since > self.waves.start:
            edge = since - CLOCK_TO_Q_PS
            clock_value = self.waves.value(self.netlist.find(clock), edge) if clock else "?"
            self.say(depth, f"{cell['path']} took an unknown value at the clock edge at {self.format_time(edge)}")
            if clock_value not in "01":
                self.say(depth + 1, f"its clock {bit_name(clock)} is {clock_value} at that edge")
                self.trace(clock, edge, depth + 1)
                return
            self.trace(data, edge - 1, depth + 1)
            return

        # Unknown since the start: find the last edge that loaded it, rather than held it.
        output = self.netlist.find(bit)
        history = self.waves.history(self.netlist.find(clock)) if clock else []
        edges = [when for (_, before), (when, after) in zip(history, history[1:])
                 if before == "0" and after == "1" and when < time]
        self.say(depth, f"{cell['path']} has been unknown since the start, through {len(edges)} dumped clock edges")
        for edge in reversed(edges):
            cells, unknown, results, proven, sensitive = self.classify(data, edge - 1)
            if len(results) == 1:
                how = "every value" if proven else f"each of {SAMPLES} drawn values (not proven)"
                self.say(depth + 1, f"at the edge at {self.format_time(edge)} its D is {results.pop()} for {how} of "
                         f"its {len(unknown)} unknown inputs, but the flop stays unknown: X-pessimism of the "
                         "gate-level netlist")
                self.verdicts.append("pessimism" if proven else "pessimism, not proven")
                return
            loaded = [cut for cut in sensitive if cut != output]
            if loaded:
                self.say(depth + 1, f"the edge at {self.format_time(edge)} loaded it from {len(loaded)} unknown inputs")
                latest = max(loaded, key=lambda cut: self.waves.unknown_since(cut, edge - 1) or 0)
                self.trace(latest, edge - 1, depth + 2)
                return
        if any(gap < time for gap in self.waves.gaps):
            self.say(depth + 1, "it only held its own value at the dumped edges; the edge that loaded it lies "
                     "before the dump window, so a wider trace window is needed")
            self.verdicts.append("window")
        else:
            self.say(depth + 1, "it has held its power-up value since time zero: a register without reset, "
                     "or one whose reset has not acted yet")
            self.verdicts.append("real")

    def trace_gate(self, bit, cell, time, depth):
        enable = cell["inputs"]["ENA"][0]
        self.say(depth, f"clock gate {cell['path']} passes an unknown clock, ENA is "
                 f"{self.waves.value(self.netlist.find(enable), time - 1)}")
        self.trace(enable, time - 1, depth + 1)

    def trace_macro(self, bit, cell, time, depth):
        since = self.waves.unknown_since(bit, time) or time
        controls = [pin for pin in ("ce_in", "we_in", "ren_in", "addr_in", "raddr_in") if pin in cell["inputs"]]
        for pin in controls:
            for control in cell["inputs"][pin]:
                if self.waves.value(self.netlist.find(control), since - 1) not in "01":
                    self.say(depth, f"macro {cell['path']} read with {pin} unknown at {self.format_time(since)}")
                    self.trace(control, since - 1, depth + 1)
                    return
        address_pin = "addr_in" if "addr_in" in cell["inputs"] else "raddr_in"
        address = "".join(self.waves.value(self.netlist.find(bit_), since - 1) for bit_ in cell["inputs"][address_pin])
        self.say(depth, f"macro {cell['path']} returned an unknown word from address {int(address, 2)} at "
                 f"{self.format_time(since)}: a word never written, or written unknown")
        self.verdicts.append("memory")

    @staticmethod
    def format_time(time):
        return "the start" if time is None else f"{time / 1000:.3f} ns"


def clock_root(netlist, cell):
    """Top-level clock port behind a cell's clock pin, through clock gates and buffers."""
    bit = cell["inputs"].get("CLK", [None])[0]
    for _ in range(16):
        if bit is None:
            return None
        bit = netlist.find(bit)
        driver = netlist.drivers.get(bit)
        if driver is None:
            return bit[1] if bit[0] == "dut" else None
        inputs = driver[0]["inputs"]
        bit = (inputs.get("CLK") or inputs.get("A") or [None])[0]
    return None


def census(netlist, kit, waves, tracer, until, edges_per_flop=3):
    """Flops and clock gates unknown at the end of their reset whose data input is provably known
    at one of their last clock edges in it. until maps each clock port to the end of its reset."""
    found = []
    checked = 0
    for cell in netlist.cells.values():
        if kit.combinational(cell["type"]) or cell["type"] in MACRO_OUTPUTS:
            continue
        limit = until.get(clock_root(netlist, cell))
        if limit is None:
            continue
        gate = cell["type"].startswith("ICG")
        data = cell["inputs"].get("ENA" if gate else "D", [None])[0]
        clock = cell["inputs"].get("CLK", [None])[0]
        output = next(iter(cell["outputs"].values()))[0]
        if data is None or clock is None:
            continue
        watched = data if gate else output
        if waves.value(netlist.find(watched), limit) in "01":
            continue
        history = waves.history(netlist.find(clock))
        edges = [when for (_, before), (when, after) in zip(history, history[1:])
                 if before == "0" and after == "1" and when <= limit][-edges_per_flop:]
        checked += 1
        cells, cuts = tracer.cone(data)
        for edge in reversed(edges):
            if waves.value(netlist.find(data), edge - 1) in "01":
                continue
            known = {}
            unknown = []
            for cut in cuts:
                value = waves.value(cut, edge - 1)
                if value in "01":
                    known[cut] = int(value)
                else:
                    unknown.append(cut)
            generator = random.Random(edge)
            results = set()
            for _ in range(32):
                assignment = dict(known)
                for cut in unknown:
                    assignment[cut] = generator.randint(0, 1)
                results.add(tracer.evaluate(data, cells, assignment))
                if len(results) > 1:
                    break
            if len(results) > 1:
                continue
            value = results.pop()
            if tracer.prove(data, cells, known, unknown, value) is True:
                found.append((cell, data, edge, value, len(unknown)))
                break
    return found, checked


def main():
    parser = argparse.ArgumentParser(description="Trace an unknown output of the four-state simulation")
    parser.add_argument("netlist")
    parser.add_argument("dump")
    parser.add_argument("port", help="a port of pdsc, or UNIT:NET for a net inside a unit")
    parser.add_argument("time_ns", type=float)
    parser.add_argument("--kit", required=True)
    args = parser.parse_args()

    kit = Kit(args.kit)
    netlist = Netlist(args.netlist, kit)
    netlist.finish()
    waves = Waves(args.dump, netlist)
    tracer = Tracer(netlist, kit, waves)
    time = int(round(args.time_ns * 1000))
    if ":" in args.port:
        scope, name = args.port.split(":", 1)
        args.port = name
        tracer.trace(netlist.find((f"dut.{scope}", name, None)), time)
        for line in tracer.lines:
            print(f"fourstate_trace: {line}")
        print(f"fourstate_trace: origin {tracer.verdicts[-1] if tracer.verdicts else 'unknown'}")
        return
    port = netlist.find(("dut", args.port, None))
    if port not in netlist.drivers:
        bits = [bit for bit in netlist.drivers if bit[0] == "dut" and bit[1] == args.port]
        unknown = [bit for bit in bits if waves.value(bit, time) not in "01"]
        if not unknown:
            print(f"fourstate_trace: no unknown bit of {args.port} at {args.time_ns} ns")
            sys.exit(1)
        port = unknown[-1]
    tracer.trace(port, time)
    for line in tracer.lines:
        print(f"fourstate_trace: {line}")
    verdict = tracer.verdicts[-1] if tracer.verdicts else "unknown"
    print(f"fourstate_trace: origin {verdict}")


if __name__ == "__main__":
    main()
