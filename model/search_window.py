#!/usr/bin/env python3
# Pohang-DSC line-window search

import argparse
import math
import multiprocessing
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pdsc_model as model


def tables():
    yield None, model.ZERO_TABLE
    for sector in range(model.SECTORS):
        table = [0] * model.SECTORS
        table[sector] = -model.CORRECTION_LIMIT
        table[(sector + 1) % model.SECTORS] = model.CORRECTION_LIMIT
        yield sector, tuple(table)


def settings(starts, seed):
    rng = np.random.default_rng(seed)
    for w8 in range(2, 9):
        for lines in range(17, 251):
            rule = math.ceil(lines / 97 - 0.5)
            for r_pix in (rule, rule + 1):
                if r_pix > w8:
                    continue
                for sector, table in tables():
                    for _ in range(starts):
                        # Put the start ray across the steep stretch, which runs over two sectors
                        if sector is None:
                            s0 = int(rng.integers(0, model.TURN))
                        else:
                            offset = int(rng.integers(0, 2 * model.SECTOR_SIZE))
                            s0 = (sector * model.SECTOR_SIZE + offset) % model.TURN
                        yield w8, lines, r_pix, sector, table, s0


def judge(setting):
    w8, lines, r_pix, sector, table, s0 = setting
    stamps = [(s0 + round(j * model.TURN / lines)) % model.TURN for j in range(lines)]
    frame = model.frame_from_stamps(model.Config(w8=w8, r_pix=r_pix), stamps, s0, table)
    _, walks = model.frame_walk(frame)

    # Walk with line 0 held through a full window, and note the steps of the rings that hold it
    fills = []
    held = model.issue_pieces(frame, walks, release_at_full=False, fills=fills)
    steps = {step for fill in fills for step in fill}
    result = {"setting": setting, "full": bool(fills), "steps": steps}
    if not steps:
        return result

    # Walk again with the hold let go, as the sequencer does
    released = model.issue_pieces(frame, walks)
    result["held_drops"] = sum(issue.dropped for issue in held)
    result["released_drops"] = sum(issue.dropped for issue in released)
    result["lost"] = model.check_held_lines(frame, walks)
    return result


def main(argv=None):
    parser = argparse.ArgumentParser(description="Search the line window of the Pohang-DSC model for "
                                     "frames that fill it while a tile ring holds line 0.")
    parser.add_argument("--starts", type=int, default=2, help="start stamps per setting and table")
    parser.add_argument("--seed", type=int, default=61)
    parser.add_argument("--jobs", type=int, default=6)
    arguments = parser.parse_args(argv)

    started = time.time()
    frames = 0
    full = 0
    counts = {0: 0, 1: 0}
    fewer = same = more = 0
    lost = []
    with multiprocessing.Pool(arguments.jobs) as pool:
        for result in pool.imap_unordered(judge, settings(arguments.starts, arguments.seed), chunksize=64):
            frames += 1
            full += result["full"]
            for step in result["steps"]:
                counts[step] += 1
            if result["steps"]:
                fewer += result["released_drops"] < result["held_drops"]
                same += result["released_drops"] == result["held_drops"]
                more += result["released_drops"] > result["held_drops"]
                if result["lost"]:
                    lost.append(result)
            if frames % 10000 == 0:
                print(f"search_window: {frames} frames, {counts[1]} full at step 1 "
                      f"({time.time() - started:.0f} s)", flush=True)

    # Report the totals
    print(f"search_window: {frames} frames, {full} fill the window")
    print(f"search_window: {counts[0]} fill it while a tile ring is at step 0, {counts[1]} at step 1")
    print(f"search_window: released hold drops fewer pieces in {fewer}, as many in {same}, more in {more}")
    for result in lost[:20]:
        w8, lines, r_pix, sector, _, s0 = result["setting"]
        print(f"search_window: W8 {w8}, N {lines}, R_PIX {r_pix}, steep sector {sector}, s0 {s0:04x}: "
              f"{result['lost'][0]}")
    print(f"search_window: {len(lost)} frames lose a pixel with the hold let go "
          f"({time.time() - started:.0f} s)")
    return 1 if lost else 0


if __name__ == "__main__":
    sys.exit(main())
