#!/usr/bin/env python3
# Pohang-DSC multi-lane workload

import argparse
import json
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DUTY_LIMIT = 90.0
RTL_DEFAULT = "parameter int N_LANES = 1"
BENCH_DEFAULT = "localparam int N_LANES = 1;"
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
            "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]

# The kit's clock gate, as the sign-off command models it from Liberty.
CELLS = """`timescale 1ns/1ps
module ICGx2_ASAP7_75t_L(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
"""


def say(message):
    print(f"lanes: {message}", flush=True)


def replace_once(text, old, new, path):
    if text.count(old) != 1:
        raise RuntimeError(f"{path}: '{old}' found {text.count(old)} times, expected once")
    return text.replace(old, new)


def make_copy(lanes, folder):
    design = json.loads((ROOT / "design.json").read_text())
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)

    # Copy the RTL and the bench with the lane count as their default
    files = []
    for name in design["files"]:
        text = (ROOT / name).read_text()
        if name == "rtl/pdsc.sv":
            text = replace_once(text, RTL_DEFAULT, f"parameter int N_LANES = {lanes}", name)
        target = folder / name
        target.write_text(text)
        files.append(target)
    bench = folder / "pdsc_tb.sv"
    text = (ROOT / "tb/pdsc_tb.sv").read_text()
    bench.write_text(replace_once(text, BENCH_DEFAULT, f"localparam int N_LANES = {lanes};", "tb/pdsc_tb.sv"))

    # Model the macros and the clock gate
    cells = folder / "cells.sv"
    macros = "".join(f'`include "{path}"\n' for path in sorted((ROOT / "tb/macros").glob("*.sv")))
    cells.write_text(macros + CELLS)
    return [cells] + files + [bench]


def build(lanes, folder, files, jobs):
    log = folder / "build.log"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", *WARNINGS,
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "2", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--Mdir", str(folder / "obj"), "--top-module", "pdsc_tb", "-o", "bench",
               "-j", str(jobs), f"-I{ROOT / 'tb'}", *map(str, files)]
    started = time.time()
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    binary = folder / "obj" / "bench"
    if result.returncode != 0 or not binary.exists():
        raise RuntimeError(f"{lanes} lanes: build failed (exit {result.returncode}), see {log}")
    say(f"{lanes} lanes: built in {time.time() - started:.0f} s")
    return binary


def run(lanes, binary, plusargs, timeout, folder):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = folder / f"run.{name}.log"
    say(f"{lanes} lanes: running {plusargs}")
    started = time.time()
    lines = []
    with log.open("w") as handle:
        process = subprocess.Popen([str(binary), *plusargs.split(), "+period_ns=1.0"], cwd=ROOT,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

        # Read in a thread, so that a silent hang still meets the time-out
        def read():
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(("pdsc_tb: cycle", "pdsc_tb: frame", "BENCH", "FIGURE")):
                    print(f"  {line}", end="", flush=True)
        reader = threading.Thread(target=read)
        reader.start()
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            reader.join()
            return [f"time-out after {timeout:g} s"], {}
        reader.join()

    # Judge the run by its own lines
    problems = []
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    bench_lines = [line for line in lines if line.startswith("BENCH")]
    if process.returncode != 0:
        problems.append(f"exit status {process.returncode}")
    if not bench_lines or bench_lines[-1] != "BENCH PASS" or any("FAIL" in line for line in bench_lines):
        problems.append(bench_lines[-1] if bench_lines else "no BENCH line")
    if "pixel_duty_pct" not in figures:
        problems.append("no FIGURE pixel_duty_pct")
    elif figures["pixel_duty_pct"] < DUTY_LIMIT:
        problems.append(f"pixel_duty_pct {figures['pixel_duty_pct']:.2f} is below {DUTY_LIMIT:.0f}")
    if "input_stall_cycles" not in figures:
        problems.append("no FIGURE input_stall_cycles")
    elif figures["input_stall_cycles"] != 0:
        problems.append(f"input_stall_cycles {figures['input_stall_cycles']:.0f} is not 0")
    say(f"{lanes} lanes: {plusargs} took {time.time() - started:.1f} s")
    return problems, figures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the workload with the lane count changed in copies.")
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 3])
    parser.add_argument("--plusargs", nargs="+", default=["+test=workload +progress=50000"])
    parser.add_argument("--out", default="build/lanes")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds per run")
    arguments = parser.parse_args(argv)

    failures = 0
    for lanes in arguments.lanes:
        folder = ROOT / arguments.out / f"lanes{lanes}"
        try:
            binary = build(lanes, folder, make_copy(lanes, folder), arguments.jobs)
        except (RuntimeError, OSError) as error:
            say(f"FAIL {lanes} lanes: {error}")
            failures += len(arguments.plusargs)
            continue
        for plusargs in arguments.plusargs:
            problems, figures = run(lanes, binary, plusargs, arguments.timeout, folder)
            shown = " ".join(f"{key} {value:g}" for key, value in figures.items())
            if problems:
                failures += 1
                say(f"FAIL {lanes} lanes, {plusargs}: {'; '.join(problems)} ({shown or 'no figures'})")
            else:
                say(f"PASS {lanes} lanes, {plusargs}: {shown}")
    total = len(arguments.lanes) * len(arguments.plusargs)
    say(f"{total - failures} of {total} runs passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
