#!/usr/bin/env python3
# Four-state simulation of the synthesised netlist

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fourstate_trace as trace  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "fourstate"
CHECK = ROOT / "flow" / "check"
TESTBENCH = CHECK / "fourstate_tb.v"
MACROS = CHECK / "fourstate_macros.v"
DEFAULT_NETLIST = ROOT / "build" / "pdsc" / "synth.v"
SYNTH_LOG = ROOT / "build" / "pdsc" / "logs" / "synth.log"

CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")
FAILURE = re.compile(r"^fourstate: FAIL at ([\d.]+) ns, cycle (\d+): (\S+) is unknown")

# Both resets are held from time zero. With the specification's minimum lengths
# the core leaves reset at 8 ns, before the ring reset has acted at its third
# rclk edge, so the core starts while the ring's flops still hold their
# power-up values. The second order holds the core until the ring is out.
SCENARIOS = {
    "minimum": ("rst_n for 8 clk and rrst_n for 4 rclk cycles, the core out first", ["+core_reset=8", "+ring_reset=4"]),
    "ring_first": ("rst_n for 48 clk and rrst_n for 4 rclk cycles, the ring out first",
                   ["+core_reset=48", "+ring_reset=4"]),
}
RESET_PASS_NS = 64
RESOLVE_ROUNDS = 8
TRACE_WINDOW_NS = 600

# Flop outputs change this long after the clock edge. The netlist has no
# delays, and its gated clocks reach their flops a few delta cycles after the
# free-running ones, so a flop with zero clock-to-output time would race the
# flops that capture it.
CLOCK_TO_Q_NS = 0.010


def say(message):
    print(f"fourstate: {message}", flush=True)


def fail(message):
    print(f"fourstate: FAIL {message}", flush=True)
    sys.exit(1)


def kit_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    if not sorted(folder.glob("asap7sc7p5t_*.v")):
        fail(f"no ASAP7 cell models in {folder}")
    return folder


def read_netlist(path):
    if not path.is_file():
        fail(f"netlist {path} does not exist")
    text = path.read_text()
    if not re.search(r"^module pdsc\(", text, re.M) or not text.rstrip().endswith("endmodule"):
        fail(f"{path} is not a complete netlist of pdsc")
    return text


# Instantiated types that the netlist does not define itself.
def used_cells(text):
    defined = set(re.findall(r"^module\s+(\\\S+|\w+)", text, re.M))
    instance = re.compile(r"^\s+(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", re.M)
    types = {match.group(1) for match in instance.finditer(text)}
    return sorted(types - defined)


def kit_models(folder):
    modules = {}
    primitives = {}
    for path in sorted(folder.glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), (match.group(2), match.group(3)))
    return modules, primitives


def port_directions(name, header, body):
    ports = [port.strip() for port in header.split(",")]
    directions = {}
    for match in re.finditer(r"^\s*(input|output)\s+([\w\s,]+);", body, re.M):
        for port in match.group(2).split(","):
            directions[port.strip()] = match.group(1)
    missing = [port for port in ports if port not in directions]
    if missing:
        fail(f"kit model {name} declares no direction for {', '.join(missing)}")
    return [(port, directions[port]) for port in ports]


# Renamed copies of the kit models, one wrapper per name in the netlist.
def write_cell_models(cells, folder, out):
    modules, primitives = kit_models(folder)
    macros = set(re.findall(r"^module\s+(\w+)", MACROS.read_text(), re.M))
    copies = []
    wrappers = []
    needed_primitives = set()
    bases = {}
    for cell in cells:
        if cell in macros:
            continue
        match = CELL_NAME.match(cell)
        if not match:
            fail(f"cell {cell} is neither an ASAP7 standard cell nor a modelled macro")
        base = match.group(1)
        kit_name = f"{base}_ASAP7_75t_R"
        if kit_name not in modules:
            fail(f"no kit model {kit_name} for {cell}")
        header, body = modules[kit_name]
        ports = port_directions(kit_name, header, body)
        if base not in bases:
            bases[base] = kit_name
            copies.append(f"`celldefine\nmodule kit_{base} ({header});{body}endmodule\n`endcelldefine\n")
            needed_primitives.update(re.findall(r"\b(altos_\w+)\s*\(", body))

        # delay the outputs of flops and latches, never a clock gate's
        sequential = "altos_dff" in body or ("altos_latch" in body and not base.startswith("ICG"))
        lines = [f"module {cell} ({', '.join(port for port, _ in ports)});"]
        for port, direction in ports:
            lines.append(f"  {direction} {port};")
        connections = []
        for port, direction in ports:
            if sequential and direction == "output":
                lines.append(f"  wire {port}_kit;")
                lines.append(f"  assign #{CLOCK_TO_Q_NS} {port} = {port}_kit;")
                connections.append(f".{port}({port}_kit)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  kit_{base} model ({', '.join(connections)});")
        lines.append("endmodule\n")
        wrappers.append("\n".join(lines))

    missing = needed_primitives - set(primitives)
    if missing:
        fail(f"the kit models use primitives that the kit does not define: {', '.join(sorted(missing))}")
    banner = (f"// Generated by flow/check/fourstate.py from the ASAP7 models in {folder}.\n"
              "// Cells are renamed kit_<cell>, and each netlist name wraps one of them.\n\n")
    path = out / "cells.v"
    path.write_text(banner + "`timescale 1ns/10ps\n\n"
                    + "\n".join(primitives[name] for name in sorted(needed_primitives)) + "\n\n"
                    + "\n".join(copies) + "\n`timescale 1ns/1ps\n\n" + "\n".join(wrappers))
    return path, len(bases), len(wrappers)


def run_tool(command, log, limit_s, echo):
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n\n")
        handle.flush()
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, errors="replace")
        except OSError as error:
            fail(f"cannot start {command[0]}: {error}")
        lines = []
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if echo and line.startswith("fourstate:") and (echo == "all" or "FAIL" not in line):
                print(line, end="", flush=True)
            if time.time() - started > limit_s:
                process.kill()
                process.wait()
                fail(f"{command[0]} took longer than {limit_s} s, log {log}")
        process.wait()
    return process.returncode, lines, time.time() - started


def verilog_name(graph, bit):
    scope, name, index = bit
    parts = ["fourstate_tb"] + graph.scope_parts[scope] + [name]
    escaped = [part if re.fullmatch(r"[A-Za-z_]\w*", part) else f"\\{part} " for part in parts]
    return ".".join(escaped) + (f"[{index}]" if index is not None else "")


class Bench:
    """One netlist and macro model set, compiled with the forces found so far."""

    def __init__(self, netlist, macros, out, args, kit_path):
        self.netlist = netlist
        self.macros = macros
        self.out = out
        self.args = args
        self.forces = []
        out.mkdir(parents=True, exist_ok=True)
        text = read_netlist(netlist)
        self.cell_file, kit_count, wrapper_count = write_cell_models(used_cells(text), kit_path, out)
        shown = netlist.relative_to(ROOT) if netlist.is_relative_to(ROOT) else netlist
        say(f"{shown}: {wrapper_count} cell names on {kit_count} kit models")
        self.kit = trace.Kit(kit_path)
        self.graph = trace.Netlist(netlist, self.kit)
        self.graph.finish()
        self.image = None

    # Force each proven value onto its D or ENA net from 2 ps before to 1 ps after the one clock
    # edge it was proven for, so that nothing else sees it.
    def compile(self):
        lines = [f"// Generated by flow/check/fourstate.py: {len(self.forces)} values proven at reset edges",
                 "`timescale 1ns/1ps", "", "module fourstate_forces;", ""]
        for bit, edge, value, _ in self.forces:
            name = verilog_name(self.graph, bit)
            lines += ["  initial begin",
                      f"    #{edge / 1000 - 0.002:.3f};",
                      f"    force {name} = 1'b{value};",
                      "    #0.003;",
                      f"    release {name};",
                      "  end", ""]
        lines.append("endmodule")
        forces_file = self.out / "forces.v"
        forces_file.write_text("\n".join(lines) + "\n")
        self.image = self.out / "fourstate.vvp"
        if self.image.exists():
            self.image.unlink()
        command = ["iverilog", "-g2005", "-s", "fourstate_tb", "-s", "fourstate_forces", "-o", self.image,
                   TESTBENCH, self.macros, self.cell_file, forces_file, self.netlist]
        status, lines, seconds = run_tool(command, self.out / "compile.log", self.args.compile_limit, False)
        if status != 0 or not self.image.exists():
            errors = [line for line in lines if "error" in line.lower()][:5]
            fail(f"iverilog failed with status {status} ({'; '.join(errors)}), log {self.out / 'compile.log'}")
        return seconds

    def run(self, plusargs, log, echo):
        command = ["vvp", "-n", self.image, f"+lines={self.args.lines}", f"+rotations={self.args.rotations}",
                   f"+seed={self.args.seed}"] + plusargs
        status, lines, seconds = run_tool(command, self.out / log, self.args.run_limit, echo)
        return status, lines, seconds


def release_times(lines):
    times = {}
    for line in lines:
        match = re.match(r"^fourstate: (core|ring) reset released at ([\d.]+) ns", line)
        if match:
            times["clk" if match.group(1) == "core" else "rclk"] = int(round(float(match.group(2)) * 1000))
    return times


# Yosys folds each synchronous reset into the logic in front of its flop. Where that logic also
# reads the flop's own output, the unknown start value survives the reset in four-state
# simulation. A flop whose D is proven known at one of its reset edges, for every value of the
# unknown inputs, is forced to that value for that one edge, and the round is repeated until no
# more are found. Every forced flop is listed in resolved_<scenario>.txt.
def resolve_reset(bench, scenario_args):
    for round_number in range(1, RESOLVE_ROUNDS + 1):
        bench.compile()
        dump = bench.out / "reset.vcd"
        status, lines, _ = bench.run(scenario_args + [f"+max_cycles={RESET_PASS_NS}", "+max_reports=1000000",
                                                      f"+dump={dump}", f"+dump_reset_ns={RESET_PASS_NS}"],
                                     "reset.log", False)
        until = release_times(lines)
        if set(until) != {"clk", "rclk"} or not dump.is_file():
            fail(f"the reset pass did not release both resets, log {bench.out / 'reset.log'}")
        waves = trace.Waves(dump, bench.graph)
        tracer = trace.Tracer(bench.graph, bench.kit, waves)
        found, checked = trace.census(bench.graph, bench.kit, waves, tracer, until)
        dump.unlink()
        say(f"reset round {round_number}: {checked} flops and clock gates unknown at the end of reset, "
            f"{len(found)} of them provably known")
        if not found:
            return
        for cell, data, edge, value, unknown in found:
            bench.forces.append((data, edge, value, cell["path"]))
    fail(f"reset pessimism still resolving after {RESOLVE_ROUNDS} rounds")


def trace_failure(bench, scenario_args, failure, release):
    time_ns, cycle, port = failure
    dump = bench.out / "trace.vcd"
    reset_ns = max(release.values()) / 1000 + 5
    start_ns = max(reset_ns, time_ns - bench.args.trace_window)
    bench.run(scenario_args + [f"+max_cycles={cycle + 2}", f"+dump={dump}", f"+dump_reset_ns={reset_ns:.3f}",
                               f"+dump_from_ns={start_ns:.3f}", f"+dump_to_ns={time_ns + 0.5:.3f}"],
              "trace.log", False)
    if not dump.is_file():
        return ["no dump was written, so the unknown value was not traced"]
    waves = trace.Waves(dump, bench.graph)
    tracer = trace.Tracer(bench.graph, bench.kit, waves)
    bits = [bit for bit in bench.graph.drivers if bit[0] == "dut" and bit[1] == port]
    bits = [bit for bit in bits if waves.value(bit, int(time_ns * 1000)) not in "01"] or \
        [bench.graph.find(("dut", port, None))]
    tracer.trace(bits[-1], int(round(time_ns * 1000)))
    dump.unlink()
    return tracer.lines + [f"origin: {tracer.verdicts[-1] if tracer.verdicts else 'not found'}"]


def check_scenario(bench, name, echo, traced=True):
    description, scenario_args = SCENARIOS[name]
    say(f"scenario {name}: {description}")
    bench.forces = []
    if not bench.args.strict:
        resolve_reset(bench, scenario_args)
        resolved = bench.out / f"resolved_{name}.txt"
        resolved.write_text("".join(f"{cell} D ({trace.bit_name(bit)}) forced to {value} at the edge at "
                                    f"{edge / 1000:.3f} ns\n" for bit, edge, value, cell in bench.forces))
    bench.compile()
    status, lines, seconds = bench.run(scenario_args + [f"+max_cycles={bench.args.max_cycles}"],
                                       f"simulate_{name}.log", echo)
    verdicts = [line for line in lines if line.startswith("FOURSTATE ")]
    failures = [line for line in lines if line.startswith("fourstate: FAIL")]
    summary = [line for line in lines if re.match(r"^fourstate: \d+ cycles", line)]
    if status != 0 or not verdicts:
        return "crash", [f"vvp ended with status {status} and no verdict"] + failures[:3], seconds, len(bench.forces)
    if verdicts[-1] == "FOURSTATE PASS" and not failures:
        return "pass", summary[-1:], seconds, len(bench.forces)
    detail = failures[:3]
    first = next((FAILURE.match(line) for line in failures if FAILURE.match(line)), None)
    if first and traced:
        failure = (float(first.group(1)), int(first.group(2)), first.group(3))
        detail += [f"trace: {line}" for line in trace_failure(bench, scenario_args, failure, release_times(lines))]
    return "fail", detail, seconds, len(bench.forces)


# Netlist copy whose core reset synchroniser takes an unknown value.
def bad_synchroniser(netlist, out):
    text = read_netlist(netlist)
    pattern = re.compile(r"(\\u_rst_sync\.meta\S*\s*\(\s*(?:\.\w+\([^()]*\),\s*)*?\.D\()([^()]*)(\))")
    matches = pattern.findall(text)
    if len(matches) != 1:
        fail(f"expected one first flop of the core reset synchroniser in {netlist}, found {len(matches)}")
    out.mkdir(parents=True, exist_ok=True)
    copy = out / "synth_sync_x.v"
    copy.write_text(pattern.sub(lambda match: match.group(1) + "1'bx" + match.group(3), text))
    return copy


# Macro model copy whose line-memory banks return unknown words.
def bad_memory(out):
    text = MACROS.read_text()
    old = "        rd_out <= mem[addr_in];\n"
    if text.count(old) != 1:
        fail(f"the read of fakeram_256x128 in {MACROS} has changed, so the bad model cannot be made")
    out.mkdir(parents=True, exist_ok=True)
    copy = out / "macros_ram_x.v"
    copy.write_text(text.replace(old, "        rd_out <= {128{1'bx}};\n"))
    return copy


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the synthesised netlist in Icarus")
    parser.add_argument("--netlist", type=Path, default=DEFAULT_NETLIST)
    parser.add_argument("--out", type=Path, default=BUILD / "run")
    parser.add_argument("--scenario", choices=sorted(SCENARIOS), action="append",
                        help="reset order to run, all by default")
    parser.add_argument("--lines", type=int, default=20, help="lines per rotation")
    parser.add_argument("--rotations", type=int, default=3)
    parser.add_argument("--max-cycles", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--strict", action="store_true",
                        help="leave reset pessimism unresolved, so that every unknown value counts")
    parser.add_argument("--trace-window", type=float, default=TRACE_WINDOW_NS,
                        help="ns of waveform before the first unknown output that the trace can follow")
    parser.add_argument("--compile-limit", type=int, default=900, help="seconds")
    parser.add_argument("--run-limit", type=int, default=3600, help="seconds")
    parser.add_argument("--selftest", action="store_true",
                        help="run on two bad inputs, and pass only if the check fails on each")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp", "z3"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on the PATH")
    for path in (TESTBENCH, MACROS):
        if not path.is_file():
            fail(f"{path} does not exist")
    netlist = args.netlist.absolute()
    if netlist == DEFAULT_NETLIST and not SYNTH_LOG.is_file():
        fail(f"{SYNTH_LOG} does not exist, so the netlist may be incomplete")
    kit_path = kit_folder()
    started = time.time()

    if not args.selftest:
        bench = Bench(netlist, MACROS, args.out.absolute(), args, kit_path)
        results = {}
        for name in args.scenario or list(SCENARIOS):
            verdict, detail, seconds, resolved = check_scenario(bench, name, "all")
            results[name] = (verdict, resolved)
            note = f"{resolved} flops resolved at reset" if not args.strict else "strict"
            say(f"scenario {name}: {verdict.upper()} in {seconds:.0f} s of simulation, {note}")
            for line in detail:
                say(f"  {line.removeprefix('fourstate: ')}")
        missed = [name for name, (verdict, _) in results.items() if verdict != "pass"]
        elapsed = time.time() - started
        if missed:
            fail(f"unknown control outputs in {', '.join(missed)} ({len(missed)} of {len(results)} reset orders), "
                 f"{elapsed:.0f} s")
        say(f"PASS no unknown control output after reset in {len(results)} reset orders, {elapsed:.0f} s")
        return

    # each bad input must fail, and for the reason it was made
    cases = [
        ("sync", "netlist with the core reset synchroniser's first flop fed X", "not low in reset",
         lambda out: (bad_synchroniser(netlist, out), MACROS)),
        ("memory", "line-memory banks that read X", "m_axis_tdata is unknown",
         lambda out: (netlist, bad_memory(out))),
    ]
    missed = []
    for name, description, reason, make in cases:
        out = args.out.absolute().parent / "selftest" / name
        bad_netlist, bad_macros = make(out)
        say(f"selftest {name}: {description}")
        bench = Bench(bad_netlist, bad_macros, out, args, kit_path)
        verdict, detail, seconds, _ = check_scenario(bench, "ring_first", "progress", traced=False)
        caught = verdict == "fail" and any(reason in line for line in detail[:3])
        say(f"selftest {name}: {verdict} in {seconds:.0f} s" + (f", first: {detail[0]}" if detail else ""))
        if not caught:
            missed.append(name)
    if missed:
        fail(f"selftest: the check did not fail as expected on {', '.join(missed)}")
    say(f"PASS selftest, the check failed on each of {len(cases)} bad inputs, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
