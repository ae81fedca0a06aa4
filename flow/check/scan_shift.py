#!/usr/bin/env python3
"""Scan shift simulation through every chain"""

import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "scan_shift"
DEFAULT_DB = ROOT / "build" / "pdsc" / "6_final.odb"
DEFAULT_CHAINS = ROOT / "build" / "pdsc" / "reports" / "scan_chains.txt"
PLATFORM = ROOT / "build" / "tech" / "platform.tcl"
NETLIST_TCL = ROOT / "flow" / "check" / "scan_shift_netlist.tcl"
MACRO_MODELS = sorted((ROOT / "tb" / "macros").glob("*.sv"))

TOP = "pdsc"
# shift mode: these inputs at 1, the clocks pulsed, every other input at 0
SHIFT_HIGH = ("scan_mode", "scan_en", "rst_n", "rrst_n")
CLOCKS = ("clk", "rclk")
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"

SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_(L|R|SL)$")
LATCH = re.compile(r"^DLLx\w*_ASAP7_75t_(L|R|SL)$")
SUPPLY = re.compile(r"^(VDD|VSS|VPWR|VGND|VNW|VPW|vdd|vss)$")
CACHE_KEEP = 4

# the model of a latch_posedge_precontrol clock gate, which read_liberty
# leaves out: the latch holds ENA | SE while CLK is low and gates CLK
CLOCK_GATE_MODEL = """module NAME (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg IQ;
  always @* if (!CLK) IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule
"""
MODEL_VERSION = "1"

T0 = time.monotonic()


def say(text):
    print(f"scan_shift: [{time.monotonic() - T0:6.1f} s] {text}", flush=True)


class CheckError(Exception):
    """A fault in the inputs that stops the check before simulation."""


def rel(path):
    """A path as seen from the top of the repository, where it is inside."""
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    return str(path) if relative.startswith("..") else relative


def absolute(path):
    """An absolute path that keeps symbolic links, such as build/."""
    return Path(os.path.abspath(path))


def net_key(expression):
    """A connection as written, without white space, to compare nets by."""
    return re.sub(r"\s+", "", expression) if not expression.startswith("\\") else expression.split()[0]


def plain(name):
    """An instance or net name without Verilog escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"        # skipped
    r"|(\\\S+)"                                   # 1 escaped identifier
    r"|([A-Za-z_][A-Za-z0-9_$]*)"                 # 2 identifier
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"  # 3 number
    r"|(.)",                                      # 4 punctuation
    re.S)


def tokens(text):
    """(kind, text, start, end), kind one of id, num, op."""
    for match in TOKEN.finditer(text):
        if match.group(1) is not None:
            yield "id", match.group(1), match.start(), match.end()
        elif match.group(2) is not None:
            yield "id", match.group(2), match.start(), match.end()
        elif match.group(3) is not None:
            yield "num", match.group(3), match.start(), match.end()
        elif match.group(4) is not None:
            yield "op", match.group(4), match.start(), match.end()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # names in header order
        self.dirs = {}             # name -> input/output/inout
        self.widths = {}           # name -> (msb, lsb) or None
        self.instances = []        # Instance
        self.assigns = {}          # net -> net that drives it
        self.wires = set()         # declared nets, as written
        self.instance_names = {}   # instance name as written -> its offset


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}             # pin -> (expression text, start, end)


def parse_netlist(text):
    """The modules of a structural netlist as written by OpenROAD."""
    modules = {}
    stream = tokens(text)
    module = None
    statement = []
    for token in stream:
        kind, value, start, end = token
        if module is None:
            if kind == "id" and value == "module":
                name = next(stream)[1]
                module = Module(name)
                # header port list up to ';'
                for header in stream:
                    if header[1] == ";":
                        break
                    if header[0] == "id":
                        module.ports.append(header[1])
                statement = []
            continue
        if kind == "id" and value == "endmodule" and not statement:
            modules[module.name] = module
            module = None
            continue
        statement.append(token)
        if value == ";" and kind == "op":
            parse_statement(module, statement, text)
            statement = []
    if module is not None:
        raise CheckError(f"netlist: module {module.name} has no endmodule")
    return modules


def parse_statement(module, statement, text):
    head = statement[0][1]
    if head in ("input", "output", "inout"):
        width = None
        names = []
        index = 1
        if statement[index][1] in ("wire", "reg"):
            index += 1
        if statement[index][1] == "[":
            msb = int(statement[index + 1][1])
            lsb = int(statement[index + 3][1])
            width = (msb, lsb)
            index += 5
        for token in statement[index:]:
            if token[0] == "id":
                names.append(token[1])
        for name in names:
            module.dirs[name] = head
            module.widths[name] = width
        return
    if head == "assign":
        equals = [index for index, token in enumerate(statement) if token[1] == "="]
        if len(equals) != 1:
            raise CheckError(f"netlist: cannot read the assignment at offset {statement[0][2]}")
        left = text[statement[1][2]:statement[equals[0] - 1][3]]
        right = text[statement[equals[0] + 1][2]:statement[-2][3]]
        module.assigns[net_key(left)] = net_key(right)
        return
    if head in ("wire", "reg", "supply0", "supply1", "tri", "wand", "wor"):
        if head in ("supply0", "supply1"):
            raise CheckError(f"netlist: module {module.name} declares a supply net ({head})")
        depth = 0
        for token in statement[1:]:
            if token[1] == "[":
                depth += 1
            elif token[1] == "]":
                depth -= 1
            elif token[0] == "id" and not depth:
                module.wires.add(token[1])
        return
    # an instance: CELL [#(...)] NAME ( .PIN(expr), ... );
    cell = head
    index = 1
    if statement[index][1] == "#":
        depth = 0
        while True:
            index += 1
            if statement[index][1] == "(":
                depth += 1
            elif statement[index][1] == ")":
                depth -= 1
                if depth == 0:
                    index += 1
                    break
    name = statement[index][1]
    instance = Instance(cell, plain(name))
    module.instance_names[name] = statement[index][2]
    index += 1
    if statement[index][1] != "(":
        raise CheckError(f"netlist: cannot read the statement at {cell} {name}")
    index += 1
    while index < len(statement):
        token = statement[index]
        if token[1] == ".":
            pin = statement[index + 1][1]
            if statement[index + 2][1] != "(":
                raise CheckError(f"netlist: cannot read pin {pin} of {name}")
            depth = 1
            first = index + 3
            index += 3
            while depth:
                if statement[index][1] == "(":
                    depth += 1
                elif statement[index][1] == ")":
                    depth -= 1
                index += 1
            last = index - 2      # the token before the closing parenthesis
            if last < first:
                instance.pins[pin] = ("", None, None)
            else:
                span_start = statement[first][2]
                span_end = statement[last][3]
                instance.pins[pin] = (text[span_start:span_end], span_start, span_end)
            continue
        if token[0] in ("id", "num") and token[1] != ")":
            raise CheckError(f"netlist: instance {name} connects pins by position")
        index += 1
    module.instances.append(instance)


def read_netlist(path):
    say(f"reading {rel(path)}")
    text = Path(path).read_text()
    modules = parse_netlist(text)
    if TOP not in modules:
        raise CheckError(f"netlist: no module {TOP} in {rel(path)}")
    if len(modules) != 1:
        raise CheckError(f"netlist: expected one flat module {TOP}, found {', '.join(sorted(modules))}")
    top = modules[TOP]
    for port in top.ports:
        if SUPPLY.match(port):
            raise CheckError(f"netlist: supply port {port} is written")
    supply_pins = 0
    for instance in top.instances:
        for pin in instance.pins:
            if SUPPLY.match(pin):
                supply_pins += 1
    if supply_pins:
        raise CheckError(f"netlist: {supply_pins} supply pins are written")
    say(f"netlist has {len(top.instances)} cells of {len({i.cell for i in top.instances})} kinds, "
        f"{len(top.ports)} ports, no supply pins")
    return text, top


def legal_copy(text, top, path):
    """A copy of the netlist in which no net shares an instance's name.

    Verilog keeps instances and nets in one name space, so Verilator and
    Icarus refuse a net named like an instance; the net is renamed here.
    Returns the names renamed."""
    clashes = top.wires & set(top.instance_names)
    if not clashes:
        return []
    keep = {top.instance_names[name] for name in clashes}
    taken = top.wires | set(top.instance_names)
    new_names = {}
    for name in clashes:
        new = name + "__net"
        while new in taken:
            new += "_"
        new_names[name] = new
    pieces = []
    last = 0
    for kind, value, start, end in tokens(text):
        if kind == "id" and value in new_names and start not in keep:
            pieces.append(text[last:start])
            pieces.append(new_names[value])
            last = end
    pieces.append(text[last:])
    path.write_text("".join(pieces))
    return sorted(clashes)


def write_netlist(db, netlist):
    """The netlist of a database, written by OpenROAD."""
    if not PLATFORM.exists():
        raise CheckError(f"no {rel(PLATFORM)}: run make tech")
    netlist.parent.mkdir(parents=True, exist_ok=True)
    log = netlist.with_suffix(".log")
    say(f"writing the netlist of {rel(db)} with OpenROAD (log {rel(log)})")
    if netlist.exists():
        netlist.unlink()
    env = dict(os.environ, SCAN_SHIFT_DB=rel(db), SCAN_SHIFT_NETLIST=rel(netlist))
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", str(NETLIST_TCL)], cwd=ROOT,
                                env=env, stdout=handle, stderr=subprocess.STDOUT)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("scan_shift_netlist:") and not line.startswith("scan_shift_netlist: physical-only "):
            say(line.split(":", 1)[1].strip())
    if result.returncode or not netlist.exists() or any(line.startswith("[ERROR") for line in lines):
        raise CheckError(f"OpenROAD failed to write the netlist, see {rel(log)}")


# ---------------------------------------------------------------------------
# Chain list
# ---------------------------------------------------------------------------

class Chains:
    def __init__(self):
        self.cells = {}            # chain -> [(position, instance, clock)]
        self.faults = []

    def flops(self, chain):
        return [entry for entry in self.cells[chain] if entry[2] != "lockup"]


def read_chains(path):
    chains = Chains()
    seen = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            chains.faults.append(f"line {number} is not 'CHAIN POSITION INSTANCE CLOCK': {line}")
            continue
        chain, position, instance, clock = int(fields[0]), int(fields[1]), plain(fields[2]), fields[3]
        if clock not in CLOCKS and clock != "lockup":
            chains.faults.append(f"line {number}: unknown clock {clock}")
        if instance in seen:
            chains.faults.append(f"line {number}: {instance} is listed again (first on line {seen[instance]})")
        seen.setdefault(instance, number)
        chains.cells.setdefault(chain, []).append((position, instance, clock))
    if not chains.cells:
        chains.faults.append("the chain list is empty")
    for chain in sorted(chains.cells):
        entries = sorted(chains.cells[chain])
        chains.cells[chain] = entries
        positions = [entry[0] for entry in entries]
        if positions != list(range(len(entries))):
            chains.faults.append(f"chain {chain}: positions are not 0 to {len(entries) - 1}, each once")
    if chains.cells and sorted(chains.cells) != list(range(len(chains.cells))):
        chains.faults.append(f"chains are numbered {sorted(chains.cells)}, not from 0 up")
    return chains


def check_chain_list(chains, top):
    """Faults of the chain list against the netlist."""
    faults = list(chains.faults)
    cells = {instance.name: instance for instance in top.instances}
    scan_flops = {instance.name for instance in top.instances if SCAN_FLOP.match(instance.cell)}
    listed = set()
    lockups = 0
    for chain, entries in sorted(chains.cells.items()):
        for position, name, clock in entries:
            listed.add(name)
            instance = cells.get(name)
            if instance is None:
                faults.append(f"chain {chain} position {position}: {name} is not in the netlist")
            elif clock == "lockup":
                lockups += 1
                if not LATCH.match(instance.cell):
                    faults.append(f"chain {chain} position {position}: lockup {name} is a {instance.cell}, not a latch")
            elif not SCAN_FLOP.match(instance.cell):
                faults.append(f"chain {chain} position {position}: {name} is a {instance.cell}, not a scan flop")
    missing = sorted(scan_flops - listed)
    for name in missing[:10]:
        faults.append(f"scan flop {name} ({cells[name].cell}) is on no chain of the list")
    if len(missing) > 10:
        faults.append(f"... {len(missing) - 10} more scan flops are on no chain of the list")
    # a chain that passes from one clock's flops to another's does so
    # behind a lockup latch
    for chain, entries in sorted(chains.cells.items()):
        previous = None
        latch = False
        for position, name, clock in entries:
            if clock == "lockup":
                latch = True
                continue
            if previous and clock != previous[1] and not latch:
                faults.append(f"chain {chain} position {position}: the chain passes from {previous[1]} flop "
                              f"{previous[0]} to {clock} flop {name} without a lockup latch")
            previous = (name, clock)
            latch = False
    # every scan flop has its shift pins connected
    unconnected = []
    for name in sorted(scan_flops):
        for pin in ("CLK", "SI", "SE", "QN"):
            if not cells[name].pins.get(pin, ("",))[0]:
                unconnected.append(f"{name}/{pin}")
    for pin in unconnected[:10]:
        faults.append(f"scan flop pin {pin} is unconnected")
    if len(unconnected) > 10:
        faults.append(f"... {len(unconnected) - 10} more scan flop pins are unconnected")
    say(f"chain list: {len(chains.cells)} chains, {sum(len(chains.flops(c)) for c in chains.cells)} flops "
        f"and {lockups} lockup latch; netlist: {len(scan_flops)} scan flops, {len(missing)} of them unlisted")
    return faults


def check_ports(top, chain_count):
    """Faults of the ports that shift mode needs."""
    faults = []
    for name in SHIFT_HIGH + CLOCKS:
        if top.dirs.get(name) != "input":
            faults.append(f"input {name} is missing from the netlist")
        elif top.widths.get(name):
            faults.append(f"input {name} is a bus")
    for name, direction in ((SCAN_IN, "input"), (SCAN_OUT, "output")):
        width = top.widths.get(name)
        if top.dirs.get(name) != direction:
            faults.append(f"{direction} {name} is missing from the netlist")
        elif chain_count != (abs(width[0] - width[1]) + 1 if width else 1):
            faults.append(f"{name} has {abs(width[0] - width[1]) + 1 if width else 1} bits "
                          f"for the {chain_count} chains of the list")
        elif width and width[1] != 0:
            faults.append(f"{name} is not declared [{chain_count - 1}:0]")
    for name in top.ports:
        if name not in top.dirs:
            faults.append(f"port {name} has no direction")
        elif top.dirs[name] == "inout":
            faults.append(f"port {name} is an inout, which the bench cannot hold at 0")
    return faults


# ---------------------------------------------------------------------------
# Chain order in the netlist
# ---------------------------------------------------------------------------

PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b(?:\s+(?:logic|wire|reg))?(?:\s*\[[^\]]*\])?\s*"
    r"([A-Za-z_]\w*(?:\s*,\s*[A-Za-z_]\w*)*)")


def pin_directions(files):
    """cell -> {pin: direction}, from the model files."""
    directions = {}
    for path in files:
        module = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = directions.setdefault(match.group(1), {})
            if module is None:
                continue
            for match in PORT_DECLARATION.finditer(line):
                for pin in match.group(2).split(","):
                    module[pin.strip()] = match.group(1)
    return directions


def buffer_kind(cell):
    """buf or inv for a one-input buffer or inverter, else None."""
    if re.match(r"^(BUF|HB\d)", cell):
        return "buf"
    if re.match(r"^(INV|CKINV)", cell):
        return "inv"
    return None


class Netlist:
    """Drivers of the nets of the top module, for tracing."""

    def __init__(self, top, directions):
        self.top = top
        self.cells = {instance.name: instance for instance in top.instances}
        self.inputs = set()
        for name in top.ports:
            if top.dirs.get(name) == "input":
                width = top.widths.get(name)
                if width:
                    low, high = sorted(width)
                    self.inputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    self.inputs.add(name)
        self.drivers = {}
        self.multiple = set()
        for instance in top.instances:
            pins = directions.get(instance.cell, {})
            for pin, (expression, _, _) in instance.pins.items():
                if pins.get(pin) != "output" or not expression or expression.startswith("{"):
                    continue
                key = net_key(expression)
                if key in self.drivers:
                    self.multiple.add(key)
                self.drivers[key] = (instance, pin)

    def source(self, net, clock=False):
        """Trace a net back through buffers, inverters and assignments.

        Returns (kind, what, inversions, cells passed), kind being port,
        cell (what is (instance, pin)) or undriven. A clock is traced
        through any cell's CLK or A input, as flow/lib/stitch.tcl does."""
        inversions = 0
        passed = []
        for _ in range(200):
            if net in self.top.assigns:
                net = self.top.assigns[net]
                continue
            if net in self.inputs:
                return "port", net, inversions, passed
            if net in self.multiple:
                return "multiple", net, inversions, passed
            driver = self.drivers.get(net)
            if driver is None:
                return "undriven", net, inversions, passed
            instance, pin = driver
            kind = buffer_kind(instance.cell)
            if clock:
                through = "CLK" if "CLK" in instance.pins else "A" if "A" in instance.pins else None
            else:
                through = "A" if kind else None
            if through is None or not instance.pins[through][0]:
                return "cell", driver, inversions, passed
            inversions += kind == "inv"
            passed.append(instance.name)
            net = net_key(instance.pins[through][0])
        return "loop", net, inversions, passed


def describe(found):
    kind, what, _, passed = found
    text = {"port": f"port {what}", "cell": f"{what[0].name}/{what[1]} ({what[0].cell})" if kind == "cell" else "",
            "undriven": f"undriven net {what}", "multiple": f"net {what} with several drivers",
            "loop": f"a loop at net {what}"}[kind]
    return text + (f" through {len(passed)} buffers" if passed else "")


def check_order(chains, netlist):
    """Faults where the netlist's scan path or clocks differ from the list."""
    faults = []
    for chain, entries in sorted(chains.cells.items()):
        chain_faults = []
        expected = ("port", f"{SCAN_IN}[{chain}]")
        launching = None          # the clock of the flop before
        for position, name, clock in entries:
            instance = netlist.cells.get(name)
            if instance is None:
                expected = None
                continue
            lockup = clock == "lockup"
            data = instance.pins.get("D" if lockup else "SI", ("",))[0]
            if expected is not None and data:
                found = netlist.source(net_key(data))
                kind, what, inversions, _ = found
                if expected[0] == "port":
                    good = kind == "port" and what == expected[1]
                    before = f"port {expected[1]}"
                else:
                    good = kind == "cell" and what[0].name == expected[1] and what[1] == expected[2]
                    before = f"{expected[1]}/{expected[2]}"
                if not good:
                    chain_faults.append(f"chain {chain} position {position}: {'D' if lockup else 'SI'} of {name} "
                                        f"comes from {describe(found)}, the list puts {before} before it")
                elif inversions % 2:
                    chain_faults.append(f"chain {chain} position {position}: the scan path into {name} "
                                        f"passes {inversions} inverters")
            expected = ("cell", name, "Q" if lockup else "QN")
            if instance.pins.get("CLK", ("",))[0]:
                root = netlist.source(net_key(instance.pins["CLK"][0]), clock=True)
                if root[0] != "port" or root[1] not in CLOCKS:
                    chain_faults.append(f"chain {chain} position {position}: the clock of {name} comes from "
                                        f"{describe(root)}, not a clock port")
                elif not lockup and root[1] != clock:
                    chain_faults.append(f"chain {chain} position {position}: {name} is clocked by {root[1]}, "
                                        f"the list says {clock}")
                elif lockup and launching and root[1] != launching:
                    chain_faults.append(f"chain {chain} position {position}: lockup latch {name} is clocked by "
                                        f"{root[1]}, not by {launching} of the flop before it")
            if not lockup:
                launching = clock
        if expected is not None:
            found = netlist.source(f"{SCAN_OUT}[{chain}]")
            kind, what, inversions, _ = found
            if not (kind == "cell" and what[0].name == expected[1] and what[1] == expected[2]):
                chain_faults.append(f"chain {chain}: port {SCAN_OUT}[{chain}] comes from {describe(found)}, "
                                    f"the list ends on {expected[1]}/{expected[2]}")
            elif inversions % 2:
                chain_faults.append(f"chain {chain}: the path to port {SCAN_OUT}[{chain}] passes {inversions} inverters")
        faults += chain_faults[:5]
        if len(chain_faults) > 5:
            faults.append(f"chain {chain}: ... {len(chain_faults) - 5} more faults of order or clock")
    say(f"chain order and clocks in the netlist: {len(faults)} faults")
    return faults


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

def tech_libs():
    """The slow corner's Liberty files, from build/tech/platform.tcl."""
    if not PLATFORM.exists():
        raise CheckError(f"no {rel(PLATFORM)}: run make tech")
    result = subprocess.run(["tclsh"], input=f"source {{{PLATFORM}}}\nputs $tech(libs,slow)\n",
                            capture_output=True, text=True)
    libs = result.stdout.split()
    if result.returncode or not libs:
        raise CheckError(f"cannot read tech(libs,slow) from {rel(PLATFORM)}: {result.stderr.strip()}")
    for lib in libs:
        if not Path(lib).exists():
            raise CheckError(f"Liberty file {lib} is missing")
    return libs


def liberty_text(path):
    if path.endswith(".gz"):
        import gzip
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def clock_gate_cells(libs):
    """Integrated clock gates of the Liberty files: name -> gating type."""
    gates = {}
    for lib in libs:
        text = liberty_text(lib)
        if "clock_gating_integrated_cell" not in text:
            continue
        cell = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)", line)
            if match and cell:
                gates[cell] = match.group(1)
    return gates


def build_models(models_dir, used_cells):
    """Verilog models of the standard cells, made from the Liberty files."""
    libs = tech_libs()
    key = hashlib.sha256((MODEL_VERSION + CLOCK_GATE_MODEL).encode())
    for lib in libs:
        stat = Path(lib).stat()
        key.update(f"{lib} {stat.st_size} {stat.st_mtime_ns}\n".encode())
    key = key.hexdigest()[:16]
    models = models_dir / f"cells_{key}.v"
    if not models.exists():
        models_dir.mkdir(parents=True, exist_ok=True)
        say(f"building cell models from {len(libs)} Liberty files with Yosys")
        liberty = models_dir / f"liberty_{key}.v"
        script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libs)
        script += f" write_verilog -noattr {liberty}"
        log = models_dir / f"yosys_{key}.log"
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
        if result.returncode or not liberty.exists():
            raise CheckError(f"Yosys failed to build cell models, see {rel(log)}")
        # clock gates, which read_liberty leaves out, from their kind
        gates = clock_gate_cells(libs)
        known = set(re.findall(r"^module\s+(\w+)", liberty.read_text(), re.M))
        lines = [f"// Cell models from {len(libs)} Liberty files (Yosys read_liberty) and the clock",
                 "// gates' statetables; written by flow/check/scan_shift.py",
                 liberty.read_text()]
        for name, kind in sorted(gates.items()):
            if name in known:
                continue
            if kind != "latch_posedge_precontrol":
                lines.append(f"// {name}: clock gate of kind {kind} has no model")
                continue
            lines.append(CLOCK_GATE_MODEL.replace("NAME", name))
        tmp = models.with_suffix(".tmp")
        tmp.write_text("\n".join(lines))
        tmp.rename(models)
        liberty.unlink()
        for old in models_dir.iterdir():
            if old.name.startswith(("cells_", "yosys_")) and key not in old.name:
                old.unlink()
    defined = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    for macro in MACRO_MODELS:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", macro.read_text(), re.M))
    missing = sorted(set(used_cells) - defined)
    if missing:
        raise CheckError(f"no simulation model for {len(missing)} cells of the netlist: {' '.join(missing[:10])}")
    say(f"cell models: {rel(models)}, and {', '.join(rel(m) for m in MACRO_MODELS)}")
    return models


# ---------------------------------------------------------------------------
# Bench and simulation
# ---------------------------------------------------------------------------

def write_bench(path, top, chain_count):
    """The shift-mode bench around the netlist's top module."""
    declarations = []
    connections = []
    for name in top.ports:
        width = top.widths.get(name)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if top.dirs[name] == "input":
            if name in CLOCKS or name == SCAN_IN:
                declarations.append(f"  reg {vector}{name};")
            elif name in SHIFT_HIGH:
                declarations.append(f"  reg {vector}{name} = 1'b1;")
            else:
                declarations.append(f"  reg {vector}{name} = '0;")
        else:
            declarations.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    path.write_text(f"""// Scan shift bench, written by flow/check/scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;
{chr(10).join(declarations)}

  {TOP} dut (
{(',' + chr(10)).join(connections)}
  );

  localparam CHAINS = {chain_count};
  reg [CHAINS-1:0] stimulus [0:1048575];
  string stimulus_file, response_file;
  integer cycles, cycle, response, progress;

  initial begin
    clk = 1'b0;
    rclk = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file)) begin
      $display("scan_shift_tb: needs +cycles=N +stimulus=FILE +response=FILE");
      $fatal(1);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("scan_shift_tb: cannot write the response file");
      $fatal(1);
    end
    progress = cycles / 8;
    // shift mode settles with both clocks low, which opens the clock gates
    #20;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in[CHAINS-1:0] = stimulus[cycle];
      #4;
      // the chains as the first cycle rising edges left them
      $fdisplay(response, "%b", scan_out[CHAINS-1:0]);
      #1;
      clk = 1'b1;
      rclk = 1'b1;
      #5;
      clk = 1'b0;
      rclk = 1'b0;
      if (progress > 0 && (cycle + 1) % progress == 0) begin
        $display("scan_shift_tb: %0d of %0d cycles, %0d ns", cycle + 1, cycles, $time);
        $fflush();
      end
    end
    $fclose(response);
    $display("scan_shift_tb: done");
    $finish;
  end
endmodule
""")


SIM_FLAGS = {
    "verilator": ["--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
                  "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY", "--timescale", "1ns/1ps",
                  "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1"],
    "icarus": ["-g2012"],
}


def digest(paths, extra=""):
    key = hashlib.sha256(extra.encode())
    for path in paths:
        key.update(Path(path).read_bytes())
    return key.hexdigest()[:16]


def prune_cache(cache):
    entries = sorted((p for p in cache.iterdir() if p.is_dir()), key=lambda p: p.stat().st_mtime, reverse=True)
    for old in entries[CACHE_KEEP:]:
        shutil.rmtree(old, ignore_errors=True)


def run_logged(command, log, cwd, stream_prefix=None, heartbeat=None):
    """Run a command into a log, echoing lines that start with a prefix and,
    every 30 s, the heartbeat text."""
    start = time.monotonic()
    done = threading.Event()

    def beat():
        while not done.wait(30):
            say(f"{heartbeat}, {time.monotonic() - start:.0f} s so far")

    if heartbeat:
        threading.Thread(target=beat, daemon=True).start()
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True)
            for line in process.stdout:
                handle.write(line)
                if stream_prefix and line.startswith(stream_prefix):
                    say(line.rstrip())
            return process.wait()
    finally:
        done.set()


def compile_sim(simulator, netlist, models, bench, cache_root, jobs):
    """The simulator binary for a netlist, built once per content."""
    sources = [bench, models, netlist, *MACRO_MODELS]
    key = digest(sources, extra=simulator + " ".join(SIM_FLAGS[simulator]))
    cache = cache_root / f"{simulator}_{key}"
    done = cache / "built"
    if done.exists():
        say(f"reusing the {simulator} build {rel(cache)}")
        os.utime(cache)
        return cache
    shutil.rmtree(cache, ignore_errors=True)
    cache.mkdir(parents=True)
    log = cache / "compile.log"
    start = time.monotonic()
    say(f"compiling with {simulator} (log {rel(log)})"
        + ("; Verilator takes about a minute and a half on this block" if simulator == "verilator" else ""))
    if simulator == "verilator":
        command = ["verilator", "--binary", "-j", str(jobs), "--top-module", "scan_shift_tb",
                   "--Mdir", str(cache / "obj"), "-o", "sim", *SIM_FLAGS[simulator], *map(str, sources)]
    else:
        command = ["iverilog", *SIM_FLAGS[simulator], "-o", str(cache / "sim.vvp"), "-s", "scan_shift_tb",
                   *map(str, sources)]
    code = run_logged(command, log, cache, heartbeat=f"still compiling with {simulator}")
    if code:
        tail = log.read_text().splitlines()[-15:]
        raise CheckError(f"{simulator} failed to compile (exit {code}), see {rel(log)}:\n    " + "\n    ".join(tail))
    if simulator == "verilator":
        # keep the binary only: the objects take some 200 MB
        (cache / "obj" / "sim").rename(cache / "sim")
        shutil.rmtree(cache / "obj")
    done.write_text(f"{time.monotonic() - start:.1f}\n")
    say(f"compiled in {time.monotonic() - start:.0f} s")
    prune_cache(cache_root)
    return cache


def simulate(simulator, cache, cycles, stimulus, response, work, init_seed):
    """One run of the bench; init_seed randomises Verilator's initial state."""
    log = work / f"{response.stem}.log"
    plusargs = [f"+cycles={cycles}", f"+stimulus={stimulus}", f"+response={response}"]
    if simulator == "verilator":
        command = [str(cache / "sim"), *plusargs, f"+verilator+seed+{init_seed}", "+verilator+rand+reset+2"]
    else:
        command = ["vvp", "-n", str(cache / "sim.vvp"), *plusargs]
    say(f"simulating {cycles} shift cycles with {simulator}"
        + (f", initial state from seed {init_seed}" if simulator == "verilator" else "") + f" (log {rel(log)})")
    start = time.monotonic()
    if response.exists():
        response.unlink()
    code = run_logged(command, log, work, stream_prefix="scan_shift_tb:")
    if code or not response.exists():
        tail = log.read_text().splitlines()[-15:]
        raise CheckError(f"the simulation failed (exit {code}), see {rel(log)}:\n    " + "\n    ".join(tail))
    say(f"simulated in {time.monotonic() - start:.0f} s")


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def streams(lines, chain_count):
    """Per chain: bits as an int (bit t is cycle t) and unknowns as a mask."""
    values = [0] * chain_count
    unknown = [0] * chain_count
    for cycle, line in enumerate(lines):
        line = line.strip()
        if len(line) != chain_count:
            raise CheckError(f"response line {cycle + 1} is '{line}', expected {chain_count} bits")
        for chain in range(chain_count):
            bit = line[chain_count - 1 - chain]
            if bit == "1":
                values[chain] |= 1 << cycle
            elif bit != "0":
                unknown[chain] |= 1 << cycle
    return values, unknown


def compare(stim, out, unknown, cycles, length):
    """Mismatches and unknown bits when out[t] = stim[t - length] ^ (length odd)."""
    window = cycles - length
    if window <= 0:
        return None, None
    mask = (1 << window) - 1
    got = out >> length
    bad_x = (unknown >> length) & mask
    expected = stim & mask
    if length % 2:
        expected ^= mask
    mismatches = ((got ^ expected) & mask) & ~bad_x
    return mismatches.bit_count(), bad_x.bit_count()


def measure(stim, out, unknown, cycles, min_window):
    """The delay and polarity at which the output follows the input exactly.

    Returns (delay, invert, errors); errors is 0 when a delay fits every
    bit of its window, else the closest fit is returned."""
    best = None
    for delay in range(0, cycles - min_window + 1):
        mask = (1 << (cycles - delay)) - 1
        diff = (out >> delay) ^ stim
        unknowns = unknown >> delay
        for invert in (0, 1):
            errors = ((((diff ^ mask) if invert else diff) | unknowns) & mask).bit_count()
            if errors == 0:
                return delay, invert, 0
            if best is None or errors < best[2]:
                best = (delay, invert, errors)
    return best


def run_check(netlist, chains_path, work, simulator, seed, margin, jobs):
    """The whole check on one netlist and chain list: its faults, none when
    it passes. Writes work/report.txt, also when the check stops early."""
    work.mkdir(parents=True, exist_ok=True)
    report_path = work / "report.txt"
    report_path.write_text(f"scan shift check of {rel(netlist)} with {rel(chains_path)}\n")

    def report(text):
        with open(report_path, "a") as handle:
            handle.write(text + "\n")
        say(text)

    try:
        faults = check_body(netlist, chains_path, work, simulator, seed, margin, jobs, report)
    except CheckError as error:
        report(f"FAIL: {error}")
        faults = [str(error)]
    say(f"report {rel(report_path)}")
    return faults


def check_body(netlist, chains_path, work, simulator, seed, margin, jobs, report):

    if not Path(chains_path).exists():
        raise CheckError(f"no chain list {rel(chains_path)}")
    text, top = read_netlist(netlist)
    clashes = legal_copy(text, top, work / "netlist_for_simulation.v")
    del text
    if clashes:
        report(f"WARNING {len(clashes)} nets share the name of an instance, which is not legal Verilog, "
               f"for example {plain(clashes[0])}; simulating a copy with those nets renamed")
        sim_netlist = work / "netlist_for_simulation.v"
    else:
        sim_netlist = netlist
    chains = read_chains(chains_path)
    faults = check_chain_list(chains, top)
    chain_count = len(chains.cells)
    port_faults = check_ports(top, chain_count)
    if port_faults or not chain_count:
        for fault in faults + port_faults:
            report(f"FAULT {fault}")
        raise CheckError("the netlist lacks the ports of shift mode or the chain list is empty")

    models = build_models(BUILD / "models", {instance.cell for instance in top.instances})
    netlist_graph = Netlist(top, pin_directions([models, *MACRO_MODELS]))
    faults += check_order(chains, netlist_graph)
    del netlist_graph
    bench = work / "scan_shift_tb.sv"
    write_bench(bench, top, chain_count)
    cache = compile_sim(simulator, sim_netlist, models, bench, BUILD / "sim", jobs)

    lengths = {chain: len(chains.flops(chain)) for chain in chains.cells}
    cycles = max(lengths.values()) + margin
    rng = random.Random(seed)
    stim_words = [rng.getrandbits(chain_count) for _ in range(cycles)]
    stimulus = work / "stimulus.txt"
    stimulus.write_text("".join(f"{word:0{chain_count}b}\n" for word in stim_words))

    # Icarus runs once and marks unknown bits. Verilator has two states, so
    # it runs from two random initial states, and a bit on which the two
    # runs differ stands for an unknown one.
    runs = 1 if simulator == "icarus" else 2
    results = []
    for run in range(runs):
        response = work / ("response.txt" if run == 0 else f"response_{run + 1}.txt")
        simulate(simulator, cache, cycles, stimulus, response, work, init_seed=seed * 1000 + run + 1)
        lines = response.read_text().splitlines()
        if len(lines) != cycles:
            raise CheckError(f"{rel(response)} has {len(lines)} cycles, expected {cycles}")
        results.append(streams(lines, chain_count))
    out, unknown = results[0]
    for other, other_unknown in results[1:]:
        unknown = [mask | other_mask | (value ^ other_value)
                   for mask, other_mask, value, other_value in zip(unknown, other_unknown, out, other)]
    four_state = simulator == "icarus"
    report(f"{cycles} cycles, seed {seed}, {simulator} "
           + ("(four-state: an unknown bit in the compared window fails)" if four_state else
              "(two-state: a compared bit that differs between two random initial states counts as unknown and fails)"))
    report(f"{'chain':>5} {'listed':>7} {'measured':>19} {'polarity':>9} {'compared':>9} {'mismatches':>11} {'unknown':>8}  verdict")
    stims = [0] * chain_count
    for cycle, word in enumerate(stim_words):
        for chain in range(chain_count):
            if word >> chain & 1:
                stims[chain] |= 1 << cycle
    min_window = margin // 2
    for chain in sorted(chains.cells):
        stim = stims[chain]
        length = lengths[chain]
        mismatches, unknowns = compare(stim, out[chain], unknown[chain], cycles, length)
        delay, invert, errors = measure(stim, out[chain], unknown[chain], cycles, min_window)
        source = chain
        if errors:
            # the output may follow the input of another chain
            for other in range(chain_count):
                if other != chain:
                    found = measure(stims[other], out[chain], unknown[chain], cycles, min_window)
                    if found[2] == 0:
                        source, (delay, invert, errors) = other, found
                        break
        measured = ("none" if errors else f"{delay}") + ("" if source == chain else f" of scan_in[{source}]")
        polarity = ("inverting" if invert else "same") if errors == 0 else "-"
        verdict = []
        if errors:
            verdict.append(f"no delay of at most {cycles - min_window} cycles fits (closest {delay} with {errors} errors)")
        elif source != chain:
            verdict.append(f"scan_out[{chain}] follows scan_in[{source}] {delay} cycles later")
        elif delay != length:
            verdict.append(f"length {delay} differs from the listed {length}")
        elif invert != length % 2:
            verdict.append("polarity does not follow the flop count")
        if mismatches:
            verdict.append(f"{mismatches} mismatches")
        if unknowns:
            verdict.append(f"{unknowns} unknown bits")
        if verdict:
            faults.append(f"chain {chain}: " + "; ".join(verdict))
        report(f"{chain:>5} {length:>7} {measured:>19} {polarity:>9} {cycles - length:>9} {mismatches:>11} "
               f"{unknowns:>8}  {'pass' if not verdict else 'FAIL: ' + '; '.join(verdict)}")
    for fault in faults:
        report(f"FAULT {fault}")
    report(f"{'FAIL' if faults else 'PASS'}: {chain_count} chains, {sum(lengths.values())} flops, "
           f"{len(faults)} faults ({rel(netlist)}, {rel(chains_path)})")
    return faults


# ---------------------------------------------------------------------------
# Bad inputs for the self-test
# ---------------------------------------------------------------------------

def swap_si(netlist, chains_path, bad):
    """A netlist copy with the SI pins of two flops in different chains swapped."""
    text, top = read_netlist(netlist)
    chains = read_chains(chains_path)
    ids = sorted(chains.cells)
    first, second = ids[1 % len(ids)], ids[-2 if len(ids) > 2 else -1]
    # near the middle of each chain, so that both outputs stay measurable
    a = chains.flops(first)[len(chains.flops(first)) // 2][1]
    b = chains.flops(second)[len(chains.flops(second)) // 2 + 10][1]
    cells = {instance.name: instance for instance in top.instances}
    pin_a, pin_b = cells[a].pins["SI"], cells[b].pins["SI"]
    spans = sorted([(pin_a[1], pin_a[2], pin_b[0]), (pin_b[1], pin_b[2], pin_a[0])])
    out = text[:spans[0][0]] + spans[0][2] + text[spans[0][1]:spans[1][0]] + spans[1][2] + text[spans[1][1]:]
    bad.parent.mkdir(parents=True, exist_ok=True)
    bad.write_text(out)
    say(f"bad netlist {rel(bad)}: SI of {a} (chain {first}) and of {b} (chain {second}) swapped")
    # the faults that the check must report
    return [f"SI of {a} comes from", f"SI of {b} comes from", f"chain {first}: scan_out[{first}] follows",
            f"chain {second}: scan_out[{second}] follows"]


def drop_flop(chains_path, bad):
    """A chain list copy with one flop removed and the chain renumbered."""
    chains = read_chains(chains_path)
    chain = sorted(chains.cells)[len(chains.cells) // 2]
    entries = chains.cells[chain]
    flops = [entry for entry in entries if entry[2] != "lockup"]
    dropped = flops[len(flops) // 2]
    lines = ["# flow/check/scan_shift.py --selftest: chain list with one flop removed"]
    for number in sorted(chains.cells):
        position = 0
        for _, name, clock in chains.cells[number]:
            if name == dropped[1]:
                continue
            lines.append(f"{number} {position} {name} {clock}")
            position += 1
    bad.parent.mkdir(parents=True, exist_ok=True)
    bad.write_text("\n".join(lines) + "\n")
    say(f"bad chain list {rel(bad)}: {dropped[1]} removed from chain {chain}")
    # the faults that the check must report
    return [f"scan flop {dropped[1]} (", f"chain {chain}: length {len(flops)} differs from the listed {len(flops) - 1}"]


# ---------------------------------------------------------------------------

def netlist_of(source, work):
    source = Path(source)
    if not source.exists():
        raise CheckError(f"no {rel(source)}")
    if source.suffix == ".odb":
        netlist = work / f"{source.stem}.v"
        write_netlist(source, netlist)
        return netlist
    return source


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("source", nargs="?", default=str(DEFAULT_DB), help="database (.odb) or Verilog netlist")
    parser.add_argument("chains", nargs="?", default=str(DEFAULT_CHAINS), help="chain list (scan_chains.txt)")
    parser.add_argument("--sim", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shifted sequence")
    parser.add_argument("--margin", type=int, default=1024, help="cycles shifted beyond the longest chain")
    parser.add_argument("--work", help="folder of this run, by default build/scan_shift/<source name>")
    parser.add_argument("--jobs", type=int, default=4,
                        help="parallel jobs of the Verilator build")
    parser.add_argument("--selftest", action="store_true",
                        help="check the good inputs, then bad copies that must fail")
    args = parser.parse_args()
    if args.margin < 64:
        parser.error("--margin must be at least 64")
    source = absolute(args.source)
    chains_path = absolute(args.chains)

    if not args.selftest:
        work = absolute(args.work) if args.work else BUILD / source.stem
        try:
            if not chains_path.exists():
                raise CheckError(f"no chain list {rel(chains_path)}")
            netlist = netlist_of(source, work)
        except CheckError as error:
            say(f"FAIL: {error}")
            return 1
        faults = run_check(netlist, chains_path, work, args.sim, args.seed, args.margin, args.jobs)
        return 1 if faults else 0
    return selftest(source, chains_path, args)


def selftest(source, chains_path, args):
    """The check on the good inputs and on two bad copies, which must fail
    with the faults that their fault calls for."""
    base = absolute(args.work) if args.work else BUILD / "selftest"
    options = (args.sim, args.seed, args.margin, args.jobs)
    results = []
    try:
        if not chains_path.exists():
            raise CheckError(f"no chain list {rel(chains_path)}")
        netlist = netlist_of(source, base)
        say("selftest 1 of 3: the good inputs must pass")
        faults = run_check(netlist, chains_path, base / "good", *options)
        results.append(("good inputs", not faults, "passed" if not faults else f"failed with {len(faults)} faults"))

        say("selftest 2 of 3: a netlist with two SI pins swapped must fail")
        bad_netlist = base / "swap_si" / "pdsc.v"
        expected = swap_si(netlist, chains_path, bad_netlist)
        faults = run_check(bad_netlist, chains_path, base / "swap_si", *options)
        results.append(("swapped SI pins", *expected_faults(faults, expected)))

        say("selftest 3 of 3: a chain list with one flop removed must fail")
        bad_chains = base / "drop_flop" / "scan_chains.txt"
        expected = drop_flop(chains_path, bad_chains)
        faults = run_check(netlist, bad_chains, base / "drop_flop", *options)
        results.append(("flop removed from the list", *expected_faults(faults, expected)))
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1
    for label, ok, text in results:
        say(f"selftest: {label}: {text}, {'as it should' if ok else 'WRONG'}")
    wrong = sum(not ok for _, ok, _ in results)
    say(f"selftest {'PASS' if not wrong else 'FAIL'}: {len(results) - wrong} of {len(results)} cases as expected")
    return 1 if wrong else 0


def expected_faults(faults, expected):
    """(ok, text): a bad input must fail with every expected fault."""
    missing = [text for text in expected if not any(text in fault for fault in faults)]
    if not faults:
        return False, "passed"
    if missing:
        return False, f"failed, but without the fault '{missing[0]}'"
    return True, f"failed with {len(faults)} faults, among them the {len(expected)} expected ones"


if __name__ == "__main__":
    sys.exit(main())
