#!/usr/bin/env python3
"""Idle power split by cause"""

# Usage: idle_split.py CLASS_TABLE WORKLOAD_INSTANCES IDLE_INSTANCES
# The class table is written by flow/check/idle_split.tcl from the routed
# database, the two instance reports by the sign-off power check on the same
# block. Macros are left out, as in idle_power.py.

import re
import sys
from collections import Counter, defaultdict

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASS_HEADER = ["instance", "cell", "class", "clock"]
CLASSES = [
    ("tree_on", "always-on tree buffers"),
    ("delay_on", "always-on delay buffers"),
    ("gate", "clock gates"),
    ("tree_gated", "gated tree buffers"),
    ("delay_gated", "gated delay buffers"),
    ("flop_gated", "gated flops"),
    ("flop_on", "ungated flops"),
    ("flop_unclocked", "unclocked flops"),
    ("clock_logic", "logic on a clock"),
    ("logic", "logic and other cells"),
    ("physical", "taps and fill"),
    ("macro", "macros"),
]
LABELS = dict(CLASSES)
CLOCK_CLASSES = ("tree_on", "delay_on", "gate", "tree_gated", "delay_gated")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(text):
    raise SystemExit(f"idle_split: FAIL {text}")


def rows(path, header):
    print(f"idle_split: reading {path}")
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path} line 1 is not the header {' '.join(header)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not line.endswith("\n"):
                fail(f"{path} line {number} unparsed: {line.rstrip()[:80]!r}")
            yield number, fields


def read_classes(path):
    table = {}
    for number, (instance, cell, name, clock) in rows(path, CLASS_HEADER):
        if name not in LABELS:
            fail(f"{path} line {number} has an unknown class {name}")
        if instance in table:
            fail(f"{path} line {number} repeats instance {instance}")
        table[instance] = (cell, name, clock)
    if not table:
        fail(f"{path} has no instances")
    return table


def read_power(path, table):
    power = {}
    for number, fields in rows(path, POWER_HEADER):
        instance, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path} line {number} unparsed: {'  '.join(fields)[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
            fail(f"{path} line {number}: the parts of {instance} do not add up to its total")
        if instance in power:
            fail(f"{path} line {number} repeats instance {instance}")
        if instance not in table:
            fail(f"{path} line {number}: instance {instance} is not in the database")
        if table[instance][0] != cell:
            fail(f"{path} line {number}: {instance} is {cell} here and {table[instance][0]} in the database")
        power[instance] = (internal, switching, leakage)

    # every instance with a function must have a figure
    missing = [name for name, (cell, kind, clock) in table.items() if kind != "physical" and name not in power]
    if missing:
        fail(f"{path} lacks {len(missing)} instances of the database, first {missing[0]}")
    print(f"idle_split: {len(power)} instances of {path} matched")
    return power


def flavour(cell):
    match = re.search(r"_75t_(L|R|SL)$", cell)
    return FLAVOURS[match.group(1)] if match else "none"


def milliwatts(parts):
    return [1e3 * value for value in parts]


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: idle_split.py CLASS_TABLE WORKLOAD_INSTANCES IDLE_INSTANCES")
    table = read_classes(sys.argv[1])
    workload = read_power(sys.argv[2], table)
    idle = read_power(sys.argv[3], table)

    # sum each class, macros apart
    count = Counter()
    idle_sum = defaultdict(lambda: [0.0, 0.0, 0.0])
    workload_sum = defaultdict(float)
    for instance, (cell, kind, clock) in table.items():
        count[kind] += 1
        for index, value in enumerate(idle.get(instance, (0.0, 0.0, 0.0))):
            idle_sum[kind][index] += value
        workload_sum[kind] += sum(workload.get(instance, (0.0, 0.0, 0.0)))
    cells = [kind for kind, _ in CLASSES if kind != "macro"]
    idle_total = sum(sum(idle_sum[kind]) for kind in cells)
    workload_total = sum(workload_sum[kind] for kind in cells)
    if idle_total <= 0.0 or workload_total <= 0.0:
        fail(f"standard-cell power is {1e3 * idle_total:.3f} mW idle and {1e3 * workload_total:.3f} mW on the workload")

    print()
    print(f"{'class':<26} {'count':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'idle':>8} {'share':>6} "
          f"{'workload':>9} {'ratio':>6}")
    for kind in cells + ["macro"]:
        if not count[kind]:
            continue
        internal, switching, leakage = milliwatts(idle_sum[kind])
        total = internal + switching + leakage
        loaded = 1e3 * workload_sum[kind]
        share = "" if kind == "macro" else f"{100.0 * total / (1e3 * idle_total):5.1f}%"
        ratio = f"{100.0 * total / loaded:5.1f}%" if loaded > 0.0 else ""
        print(f"{LABELS[kind]:<26} {count[kind]:>7} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} {total:>8.3f} "
              f"{share:>6} {loaded:>9.3f} {ratio:>6}")
    print(f"idle_split: standard cells {1e3 * idle_total:.3f} mW idle, {1e3 * workload_total:.3f} mW on the workload, "
          f"{100.0 * idle_total / workload_total:.1f}%")

    # cell types of the clock network
    print()
    print(f"{'class':<26} {'cell':<24} {'clock':>6} {'count':>7} {'idle':>8} {'workload':>9}")
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    for instance, (cell, kind, clock) in table.items():
        if kind in CLOCK_CLASSES:
            group = groups[(kind, cell, clock)]
            group[0] += 1
            group[1] += 1e3 * sum(idle[instance])
            group[2] += 1e3 * sum(workload[instance])
    for kind, cell, clock in sorted(groups, key=lambda key: (CLOCK_CLASSES.index(key[0]), key[1], key[2])):
        number, idle_mw, workload_mw = groups[(kind, cell, clock)]
        print(f"{LABELS[kind]:<26} {cell:<24} {clock:>6} {number:>7} {idle_mw:>8.3f} {workload_mw:>9.3f}")

    # leakage by threshold flavour, clock buffers apart
    print()
    print(f"{'leakage':<26} {'count':>7} {'idle':>9} {'workload':>9}")
    leakage = defaultdict(lambda: [0, 0.0, 0.0])
    for instance, (cell, kind, clock) in table.items():
        if kind in ("macro", "physical"):
            continue
        keys = [flavour(cell)]
        if kind in ("tree_on", "delay_on", "tree_gated", "delay_gated"):
            keys.append(f"{flavour(cell)} clock buffers")
        for key in keys:
            leakage[key][0] += 1
            leakage[key][1] += 1e3 * idle[instance][2]
            leakage[key][2] += 1e3 * workload[instance][2]
    for key in sorted(leakage):
        number, idle_mw, workload_mw = leakage[key]
        print(f"{key:<26} {number:>7} {idle_mw:>9.4f} {workload_mw:>9.4f}")
    print("idle_split: PASS every instance of both reports classed")


if __name__ == "__main__":
    main()
