#!/usr/bin/env python3
"""Idle power against workload power"""

# Usage: idle_power.py WORKLOAD_REPORT IDLE_REPORT [LIMIT_PCT]
# Both reports are sign-off runs on the final netlist: the whole run on the
# workload, and the power check alone on the idle run. Standard-cell power is
# the total less the macros' and pads' own power.

import json
import sys


def standard_cell_mw(path):
    print(f"idle_power: reading {path}")
    with open(path) as handle:
        figures = json.load(handle)["figures"]
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            raise SystemExit(f"idle_power: FAIL, {path} has no figure {name}")
    return figures["power_mw"] - figures["macro_power_mw"] - figures.get("pad_power_mw", 0.0)


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: idle_power.py WORKLOAD_REPORT IDLE_REPORT [LIMIT_PCT]")
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 15.0
    workload = standard_cell_mw(sys.argv[1])
    idle = standard_cell_mw(sys.argv[2])
    if workload <= 0.0:
        raise SystemExit(f"idle_power: FAIL, workload standard-cell power is {workload:.3f} mW")
    share = 100.0 * idle / workload
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"idle_power: workload {workload:.3f} mW, idle {idle:.3f} mW of standard cells")
    print(f"idle_power: {verdict} idle is {share:.1f}% of the workload (limit {limit:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
