#!/usr/bin/env python3
# Stage margins against the extracted slack

import argparse
import csv
import datetime
import os
import re
import subprocess
import sys

STAGES = [("place", "3_place"), ("cts", "4_cts"), ("route", "5_route")]
LIMIT_PS = 30.0
RUNS_NEEDED = 3
FIELDS = (["commit", "date"]
          + [f"{stage}_{kind}" for stage, _ in STAGES for kind in ("wns", "margin")]
          + ["extracted_wns"]
          + [f"{stage}_difference" for stage, _ in STAGES])


def fail(text):
    print(f"stage_margins: FAIL {text}")
    sys.exit(1)


def report_wns(path, pattern):
    if not os.path.exists(path):
        fail(f"no {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(pattern, line.strip())
            if match:
                return float(match.group(1)), number
    fail(f"{path} has no line matching '{pattern}'")


def stage_wns(path):
    # the second line of a stage's timing report
    wns, number = report_wns(path, r"setup WNS (-?[0-9.]+)")
    if number != 2:
        fail(f"{path} gives the setup WNS on line {number}, not on line 2")
    return wns


def setup_margins(path):
    with open(path) as handle:
        text = handle.read()
    margins = {}
    for stage, _ in STAGES:
        match = re.search(r"^set block\(margin," + stage + r"\) \{([^}]*)\}", text, re.M)
        if not match:
            fail(f"{path} sets no block(margin,{stage})")
        values = match.group(1).split()
        if len(values) % 2 or "setup" not in values[0::2]:
            fail(f"block(margin,{stage}) in {path} gives no setup margin: {match.group(1)}")
        margins[stage] = float(values[values.index("setup") + 1])
    return margins


def read_rows(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            fail(f"{path} has the columns {reader.fieldnames}, expected {FIELDS}")
        rows = list(reader)
    for row in rows:
        for field in FIELDS[2:]:
            try:
                float(row[field])
            except ValueError:
                fail(f"{path}: run {row['commit']} of {row['date']} has '{row[field]}' for {field}")
    return rows


def measure(build, setup):
    reports = os.path.join(build, "reports")
    paths = [os.path.join(reports, f"{name}_timing.txt") for _, name in STAGES]
    correlation = os.path.join(reports, "correlation.txt")

    # Take the extracted WNS from the correlation check, which extracts the
    # final database at the slow corner. Refuse figures older than the route.
    for earlier, later in zip(paths, paths[1:] + [correlation]):
        if os.path.exists(earlier) and os.path.exists(later) and os.path.getmtime(later) < os.path.getmtime(earlier):
            fail(f"{later} is older than {earlier}, so the figures are not from one run")
    margins = setup_margins(setup)
    extracted, _ = report_wns(correlation, r"extracted setup WNS (-?[0-9.]+) ps")

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if commit.returncode:
        fail(f"git rev-parse failed: {commit.stderr.strip()}")
    row = {
        "commit": commit.stdout.strip(),
        "date": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
        "extracted_wns": f"{extracted:.1f}",
    }
    for (stage, _), path in zip(STAGES, paths):
        wns = stage_wns(path)
        row[f"{stage}_wns"] = f"{wns:.1f}"
        row[f"{stage}_margin"] = f"{margins[stage]:.1f}"
        row[f"{stage}_difference"] = f"{wns - margins[stage] - extracted:.1f}"
        print(f"stage_margins: {stage} WNS {wns:.1f} ps, margin {margins[stage]:.1f} ps, "
              f"extracted WNS {extracted:.1f} ps, difference {row[f'{stage}_difference']} ps")
    return row


def main():
    parser = argparse.ArgumentParser(description="Record a full run's stage margins and judge the last three runs.")
    parser.add_argument("--check", action="store_true", help="judge the recorded runs without appending this one")
    parser.add_argument("--build", default="build/pdsc", help="build folder of the flow")
    parser.add_argument("--setup", default="flow/pdsc/setup.tcl", help="block settings with the stage margins")
    parser.add_argument("--csv", default="runs/stage_margins.csv", help="table of recorded runs")
    args = parser.parse_args()

    # record this run unless it is the last row already
    rows = read_rows(args.csv)
    if not args.check:
        row = measure(args.build, args.setup)
        last = rows[-1] if rows else None
        if last and all(last[field] == row[field] for field in FIELDS if field != "date"):
            print(f"stage_margins: run {row['commit']} is the last row of {args.csv} already, not appended")
        else:
            new_file = not os.path.exists(args.csv)
            with open(args.csv, "a", newline="") as handle:
                writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
                if new_file:
                    writer.writeheader()
                writer.writerow(row)
            rows.append(row)
            print(f"stage_margins: appended run {row['commit']} to {args.csv}")

    # judge the last three runs
    if len(rows) < RUNS_NEEDED:
        runs = "1 full run" if len(rows) == 1 else f"{len(rows)} full runs"
        fail(f"{args.csv} holds {runs}, {RUNS_NEEDED} are needed")
    misses = []
    for row in rows[-RUNS_NEEDED:]:
        for stage, _ in STAGES:
            difference = float(row[f"{stage}_difference"])
            if abs(difference) > LIMIT_PS:
                misses.append(f"{stage} {difference:+.1f} ps in run {row['commit']} of {row['date']}")
    worst = max(abs(float(row[f"{stage}_difference"])) for row in rows[-RUNS_NEEDED:] for stage, _ in STAGES)
    if misses:
        fail(f"stage WNS - margin - extracted WNS beyond {LIMIT_PS:.0f} ps: {', '.join(misses)}")
    print(f"stage_margins: PASS the last {RUNS_NEEDED} of {len(rows)} runs are within {LIMIT_PS:.0f} ps "
          f"(largest {worst:.1f} ps)")


if __name__ == "__main__":
    main()
