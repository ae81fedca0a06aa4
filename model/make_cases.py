#!/usr/bin/env python3
# Pohang-DSC test case generator

import argparse
import dataclasses
import math
import shutil
import sys
import textwrap
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pdsc_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
GENERATOR = "model/make_cases.py"
UNITS_PER_PIXEL = 52.7
NORMAL_GAP = 0x400
FAST_GAP = 0x100
CENTRE_GAP = 0x90
BACK_TO_BACK = 0x80
RING_UPDATE_CYCLES = 10 * (104 + 40)
STATUS_READ_CYCLES = 10 * (104 + 40 + 50)
OPEN_TIMEOUT = 0xFFFF


# Raster settings

def raster(width, r_min, rho_max):
    return {
        "w8": width // 8,
        "r0": round(r_min * UNITS_PER_PIXEL),
        "dscale": round(511 * 65536 / ((rho_max - r_min) * UNITS_PER_PIXEL)),
    }


def rule_r_pix(lines, table_rate=1):
    return math.ceil(table_rate * lines / 97 - 0.5)


def even_stamps(s0, count, length=model.TURN):
    return [(s0 + round(j * length / count)) % model.TURN for j in range(count)]


# Tissue samples

class Tissue:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.phases = self.rng.uniform(0.0, 2.0 * math.pi, 8)
        self.depth = np.arange(model.SAMPLES, dtype=np.float64)

        # Draw the angular texture of each layer
        harmonics = np.arange(1, 41, dtype=np.float64)
        self.harmonics = harmonics
        self.texture = self.rng.normal(0.0, 1.0, (3, harmonics.size)) / np.sqrt(harmonics)
        self.texture_phases = self.rng.uniform(0.0, 2.0 * math.pi, (3, harmonics.size))
        self.texture_scale = 1.0 / np.sqrt((self.texture ** 2).sum(axis=1) / 2.0)

    def layer_gains(self, angle):
        waves = np.sin(self.harmonics * angle + self.texture_phases) * self.texture
        return np.clip(1.0 + 0.35 * self.texture_scale * waves.sum(axis=1), 0.2, 1.8)

    def mean_scan(self, turns):
        z = self.depth
        phase = self.phases
        angle = 2.0 * math.pi * turns
        gain = self.layer_gains(angle)

        # Place the wall and its layers
        wall = 72.0 + 24.0 * math.sin(2.0 * angle + phase[0]) + 10.0 * math.sin(5.0 * angle + phase[1])
        wall += 6.0 * math.sin(11.0 * angle + phase[2])
        inside = 1.0 / (1.0 + np.exp(-(z - wall) / 2.0))
        tissue = 40000.0 - 52.0 * np.maximum(z - wall, 0.0)
        tissue += gain[0] * 11000.0 * np.exp(-((z - wall - 6.0) / 5.0) ** 2)
        tissue -= gain[1] * 8000.0 * np.exp(-((z - wall - 38.0 - 6.0 * math.sin(3.0 * angle + phase[3])) / 9.0) ** 2)
        tissue += gain[2] * 9000.0 * np.exp(-((z - wall - 90.0) / 16.0) ** 2)
        level = 7000.0 + inside * (np.maximum(tissue, 9000.0) - 7000.0)

        # Add the sheath and the guide-wire shadow
        level += 14000.0 * np.exp(-((z - 12.0) / 2.5) ** 2)
        wire = 0.5 * (1.0 + math.cos(angle - phase[6]))
        if wire > 0.995:
            level = np.where(z > 40.0, 7500.0, level)
            level += 30000.0 * np.exp(-((z - 38.0) / 3.0) ** 2)
        return level, inside

    def scan(self, turns):
        level, inside = self.mean_scan(turns)
        speckle = self.rng.normal(0.0, 1.0, model.SAMPLES) * (900.0 + 1400.0 * inside)
        return np.clip(np.rint(level + speckle), 0, 65535).astype(np.int64)


class Haze:
    def __init__(self, seed, base):
        self.rng = np.random.default_rng(seed)
        self.base = base
        self.phase = self.rng.uniform(0.0, 2.0 * math.pi)
        self.depth = np.arange(model.SAMPLES, dtype=np.float64)

    def scan(self, turns):
        z = self.depth
        angle = 2.0 * math.pi * turns

        # Lay the bands a few hundred units above the base
        level = self.base + 200.0 + 260.0 * np.sin(2.0 * math.pi * z / 96.0)
        level += 30.0 * np.sin(angle + self.phase) + 420.0 * np.exp(-((z - 300.0) / 6.0) ** 2)

        # Grow the speckle with depth so that the variance sweeps its whole byte
        spread = 6.0 + 30.0 * z / model.SAMPLES
        speckle = self.rng.normal(0.0, 1.0, model.SAMPLES) * spread
        return np.clip(np.rint(level + speckle), 0, 65535).astype(np.int64)


def lag_bump(first_sector, sectors, amplitude):
    start = first_sector * model.SECTOR_SIZE
    length = sectors * model.SECTOR_SIZE

    def lag(stamp):
        offset = (stamp - start) % model.TURN
        if offset >= length:
            return 0.0
        return amplitude * math.sin(math.pi * offset / length) ** 2
    return lag


# Case builder

class Case:
    def __init__(self, name, summary, seed, tissue=None, final_status=True):
        self.name = name
        self.summary = summary
        self.tissue = tissue or Tissue(seed)
        self.rng = np.random.default_rng(seed + 1000)
        self.final_status = final_status
        self.commands = []
        self.notes = []

    def configure(self, config):
        self.commands.append(model.ConfigCommand(config.word()))

    def ascan(self, stamp, mark=False, gap=FAST_GAP, kind="good", beats=None, lag=None):
        offset = lag(stamp) if lag else 0.0
        samples = self.tissue.scan(((stamp - offset) % model.TURN) / model.TURN)
        data = samples.reshape(model.BEATS, 4)
        tlast_at = model.BEATS - 1
        if kind == "short":
            data = data[:beats]
            tlast_at = beats - 1
        elif kind == "long":
            tail = self.rng.integers(0, 65536, size=(beats - model.BEATS, 4))
            data = np.concatenate([data, tail])
            tlast_at = beats - 1
        self.commands.append(model.AScanCommand(stamp, int(mark), tlast_at, gap, data))

    def rotation(self, stamps, gap=FAST_GAP, lag=None, mark=True):
        for j, stamp in enumerate(stamps):
            self.ascan(stamp, mark=mark and j == 0, gap=gap, lag=lag)

    def wait_frames(self, count):
        self.commands.append(model.FramesCommand(count))

    def read_status(self):
        self.commands.append(model.StatusCommand())

    def finish(self):
        if self.final_status:
            self.commands.append(model.StatusCommand())
        self.commands.append(model.EndCommand())


def case_config(**fields):
    fields.setdefault("timeout", OPEN_TIMEOUT)
    return model.Config(**fields)


# Cases

def workload():
    case = Case("workload", "Throughput workload: one frame of 64 lines on a 512 x 512 raster "
                "followed by the first line of the next frame, A-scans 1,024 cycles apart.", 11)
    case.configure(case_config(w8=64, r_pix=1))
    case.rotation(even_stamps(0x1234, 64), gap=NORMAL_GAP)
    case.ascan(0x1234, mark=True, gap=NORMAL_GAP)
    case.wait_frames(1)
    case.notes.append("TIMEOUT is set to 0xffff so that the open second frame is not closed while "
                      "the status is read.")
    return case


def backpressure():
    case = Case("backpressure", "Three frames of 32 lines on a 64 x 64 raster and the next line 0, "
                "for random back-pressure on m_axis. The second rotation lags the encoder in "
                "sectors 8 to 11, and ROT_EN is 0 at the mark of the third frame, so the third frame "
                "is drawn with a zero table although its lags are not zero.", 12)
    config = case_config(r_pix=1, **raster(64, 0, 32))
    case.configure(config)
    stamps = even_stamps(0x0A00, 32)
    case.rotation(stamps)
    case.rotation(stamps, lag=lag_bump(8, 4, 2600))
    case.configure(dataclasses.replace(config, rot_en=0))
    case.rotation(stamps)
    case.ascan(0x0A00, mark=True)
    case.wait_frames(3)
    return case


def rotation():
    case = Case("rotation", "Rotation correction and frame switch: the second rotation lags the "
                "encoder in sectors 4 to 7, so the third frame is drawn with a non-zero table. "
                "W8, R0 and DSCALE change in the middle of the second frame and take effect at the "
                "third. The third rotation has 70 lines and ends 16 units short of a turn. Every "
                "frame starts near stamp 0x0400, so the start ray cuts tiles, and stamps wrap past "
                "2^16 inside each frame.", 13)
    first = case_config(r_pix=1, **raster(64, 0, 32))
    second = case_config(r_pix=1, **raster(80, 2, 40))
    case.configure(first)
    case.rotation(even_stamps(0x0400, 64))

    lagging = even_stamps(0x0400, 64)
    lag = lag_bump(4, 4, 3000)
    for j, stamp in enumerate(lagging):
        if j == 41:
            case.configure(second)
        case.ascan(stamp, mark=j == 0, lag=lag)

    case.rotation(even_stamps(0x0400, 70, model.TURN - 16))
    case.rotation(even_stamps(0x03F0, 64))
    case.ascan(0x03F0, mark=True)
    case.wait_frames(4)
    return case


def framing():
    case = Case("framing", "Framing errors on a 32 x 32 raster: short A-scans of 1, 64 and 127 "
                "beats, long A-scans of 129, 160 and 200 beats, a marked short A-scan whose mark "
                "starts the first frame on the next A-scan, a marked long A-scan, and a marked "
                "short A-scan followed by a long one, whose mark reaches the next good A-scan.", 14)
    case.configure(case_config(r_pix=1, **raster(32, 0, 16)))
    errors = {
        2: ("short", 64, True), 8: ("short", 1, False), 12: ("long", 200, False),
        14: ("short", 127, False), 15: ("long", 129, False), 19: ("long", 160, True),
        28: ("short", 64, False), 29: ("short", 64, False), 35: ("short", 1, True),
        36: ("long", 200, False),
    }
    for index in range(38):
        stamp = (0x0800 + 4096 * index) % model.TURN
        if index in errors:
            kind, beats, mark = errors[index]
            case.ascan(stamp, mark=mark, kind=kind, beats=beats)
        else:
            case.ascan(stamp)
    case.wait_frames(2)
    return case


def centre():
    lines = 1000
    r_pix = rule_r_pix(lines)
    config = case_config(r_pix=r_pix, **raster(96, 2, 48))

    # Move the start until no tile has an inner pixel outside its corner span across a line
    skipped = []
    for s0 in range(0x0C00, 0x0C40):
        stamps = even_stamps(s0, lines)
        if not model.check_frame(model.frame_from_stamps(config, stamps, s0)):
            break
        skipped.append(f"{s0:04x}")
    case = Case("centre", f"Centre drawing with {lines:,} lines a turn on a 96 x 96 raster, "
                f"R_PIX = {r_pix}, a catheter radius of 2 pixels, two frames and the next line 0, "
                "A-scans 144 cycles apart.", 15)
    case.notes.append(f"R_PIX = {r_pix} is what the specification's rule gives for a zero table, "
                      "which both frames have as the first two after reset. The rule for a steep table "
                      f"would ask for {rule_r_pix(lines, 2)}. With R_PIX = {r_pix - 1} the tiles of "
                      f"ring {r_pix} need 17 lines and the walk can stall on the 16 slots of the line "
                      "memory.")
    if skipped:
        case.notes.append(f"The frames start at stamp {s0:04x}. A start at {' or '.join(skipped)} puts a "
                          "line boundary between the CORDIC angle of a tile's inner pixel and the span "
                          "of its corner pixels, so that pixel could read a line that the walk has "
                          "already let go.")
    case.configure(config)
    case.rotation(stamps, gap=CENTRE_GAP)
    case.rotation(stamps, gap=CENTRE_GAP)
    case.ascan(s0, mark=True, gap=CENTRE_GAP)
    case.wait_frames(2)
    return case


def close():
    case = Case("close", "Frame close by the timer: one frame of 16 lines on a 256 x 256 raster "
                "with no following line 0 and TIMEOUT = 1,024. A-scans come 1,024 cycles apart, "
                "except that line 8 starts 2,560 cycles after line 7, while earlier lines are still "
                "being drawn. Only the pixels after line 15 are dropped, and the zero pixels inside "
                "the catheter radius stay zero without the dropped bit.", 16)
    case.notes.append("Line 1 starts 512 cycles after line 0, because nothing can be drawn before "
                      "line 1 is stored and a full 1,024-cycle interval would leave the timer little "
                      "margin.")
    case.configure(model.Config(r_pix=1, timeout=1024, **raster(256, 4, 190)))
    gaps = {0: 0x200, 7: 0xA00}
    for j, stamp in enumerate(even_stamps(0x2A00, 16)):
        case.ascan(stamp, mark=j == 0, gap=gaps.get(j, NORMAL_GAP))
    case.wait_frames(1)
    return case


def depth_boundaries(width, r_min, rho_max):
    x, y = model.pixel_centres(width)
    _, radius = model.cordic(x, y)
    radius = np.unique(radius)
    r0 = int(radius[np.argmin(np.abs(radius - r_min * UNITS_PER_PIXEL))])
    outer = int(radius[np.argmin(np.abs(radius - rho_max * UNITS_PER_PIXEL))])
    dscale = -(-(model.DEPTH_LIMIT << 16) // (outer - r0))
    return r0, outer, dscale


def depth():
    width = 64
    r0, outer, dscale = depth_boundaries(width, 6.3, 27.7)
    case = Case("depth", f"Depth limits on a 64 x 64 raster: R0 = {r0} equals the CORDIC radius of "
                f"some pixels, which are drawn from depth 0, and DSCALE = {dscale} puts depth 511 "
                f"exactly at radius {outer}, whose pixels are zero. One frame of 32 lines and the "
                "next line 0.", 17)
    case.configure(case_config(w8=width // 8, r_pix=1, r0=r0, dscale=dscale))
    case.rotation(even_stamps(0x5600, 32))
    case.ascan(0x5600, mark=True)
    case.wait_frames(1)
    return case


def small_run(case, stamps_start=0x3000):
    stamps = even_stamps(stamps_start, 16)
    case.rotation(stamps)
    case.rotation(stamps)
    case.ascan(stamps_start, mark=True)
    case.wait_frames(2)
    return case


RESET_CONFIG = case_config(r_pix=1, **raster(32, 1, 16))
FIRST_UPDATE = case_config(r_pix=2, mean_offset=6000, mean_shift=7, var_shift=15, **raster(40, 0, 20))
SECOND_UPDATE = case_config(r_pix=0, mean_shift=9, var_offset=0x4000, var_shift=14, **raster(32, 3, 15))


def resets():
    case = Case("resets", "Small run for reset tests: two frames of 16 lines on a 32 x 32 raster "
                "and the next line 0.", 18)
    case.configure(RESET_CONFIG)
    return small_run(case)


def ring_one():
    case = Case("ring_one", "The run of the resets case after one ring update with a word that "
                "differs from the ring's reset values and from the resets case (W = 40, R_PIX = 2, "
                "other compounding settings). A reset of either domain after the update must "
                "leave the frames as given here.", 18)
    case.configure(FIRST_UPDATE)
    return small_run(case)


def ring_two():
    case = Case("ring_two", "The run of the resets case after two ring updates, the word of "
                "ring_one and then a second word (W = 32, R_PIX = 0, R0 of 3 pixels). A reset of "
                "either domain after the updates must leave the frames as given here, which "
                "follow the second word.", 18)
    case.configure(FIRST_UPDATE)
    case.configure(SECOND_UPDATE)
    return small_run(case)


def power_order():
    case = Case("power_order", "Start of the core_reset run with +power_up=power_order. Both resets "
                "are low from power-up, the core is released after 8 clk cycles while the ring is "
                "still held, and the ring after 4 rclk cycles. A rotation of 16 lines is drawn with "
                "the reset values (W = 512). The ring's first update carries the word of ring_one "
                "and comes before the next marked line, and the status read back through the ring "
                "before that line is zero.", 18, final_status=False)
    case.notes.append("The testbench checks the first 4,096 beats of frame 0 and then cuts the frame "
                      "with a core reset, because the whole frame would take about 270,000 cycles. "
                      "The run goes on with the ring_one case, whose frames use the word of the first "
                      "update. The cycle estimate below is for the whole frame.")
    case.rotation(even_stamps(0x3000, 16))
    case.configure(FIRST_UPDATE)
    case.read_status()
    case.ascan(0x3000, mark=True)
    return case


def ring_first():
    case = Case("ring_first", "Start of the ring_reset run with +power_up=ring_first. The ring "
                "leaves reset alone at power-up and the core is reset for the first time about 1 us "
                "later. The ring's first update then carries the second word of ring_two, and the "
                "status read back through the ring is zero. The run goes on with the ring_two case.", 18)
    case.configure(SECOND_UPDATE)
    return case


HAZE_BASE = 0x5000


def contrast():
    case = Case("contrast", "Low-contrast compounding on a 48 x 48 raster: two frames of 16 lines "
                "and the next line 0, with samples from about 200 units below to 900 units above "
                f"{HAZE_BASE:#06x}. The first frame uses MEAN_SHIFT = 1 and VAR_SHIFT = 2, the "
                "second MEAN_SHIFT = 0 and VAR_SHIFT = 0, so the low bits of the mean and the "
                "variance reach the pixels. Both frames start at stamp 0xa000, so the start "
                "search of rings 5 and 6 ends past element 16.", 19, tissue=Haze(19, HAZE_BASE))
    first = case_config(r_pix=1, mean_offset=HAZE_BASE, mean_shift=1, var_offset=48, var_shift=2,
                        **raster(48, 1, 24))
    second = dataclasses.replace(first, mean_offset=HAZE_BASE + 100, mean_shift=0, var_offset=100,
                                 var_shift=0)
    stamps = even_stamps(0xA000, 16)
    case.configure(first)
    case.rotation(stamps)
    case.configure(second)
    case.rotation(stamps)
    case.ascan(0xA000, mark=True)
    case.wait_frames(2)
    return case


def plateau():
    case = Case("plateau", "A 16 x 16 frame of 32 lines, a frame of 17 lines whose profiles match "
                "the previous rotation at one line late near stamp 0xf000 and one line early at "
                "0x0002, and a 128 x 128 frame of 32 lines from stamp 0x0000. The resulting table "
                "runs from -2046 in sector 0 to +2047 in sector 15, so the corrected angle is flat "
                "across the +X axis, and the last tile of each of rings 11 to 18 has the frame "
                "angle of element 0. The start search must count these tiles as past the start "
                "ray, so that they are drawn at the start of their walk and not after line 0 has "
                "been released.", 20)
    small = case_config(r_pix=1, **raster(16, 0, 12))
    large = case_config(r_pix=1, **raster(128, 0, 64))
    case.configure(small)
    case.rotation(even_stamps(0x8004, 32))

    # Shift three profiles by one line, so that their best lag is one line
    offsets = {0xF004: -2048, 0xF804: -2048, 0x0002: 2046}
    stamps = even_stamps(0x8004, 16, model.TURN // 2) + [0x0002]
    for j, stamp in enumerate(stamps):
        offset = offsets.get(stamp)
        case.ascan(stamp, mark=j == 0, lag=(lambda _, offset=offset: offset) if offset else None)
    case.configure(large)
    case.rotation(even_stamps(0x0000, 32))
    case.ascan(0x0000, mark=True)
    case.wait_frames(3)
    return case


def steep_rise():
    case = Case("steep_rise", "Two 16 x 16 frames of 32 and 5 lines, and a third of 100 lines from "
                "stamp 0x0000 drawn with a table of -2047 in sector 2 and +2047 in sector 3. The "
                "second rotation's profiles match the first at one line early in sector 2 and one line "
                "late in sector 3. Between the two sector centres the corrected angle rises at twice "
                "the raster angle, so a tile of ring 2 spans more than 14 line intervals. Its piece "
                "needs more lines than the 16 slots hold.", 27)
    case.notes.append(f"R_PIX = 1 meets the specification's rule for a zero table at 100 lines, but "
                      f"the rule for a steep table asks for R_PIX = {rule_r_pix(100, 2)}, so the third "
                      "frame breaks it on purpose.")
    case.notes.append("On its exact span the piece still needs 17 lines, so the sequencer issues it "
                      "as dropped. The expected third frame holds its 16 dropped pixels, the walk "
                      "checks still report its span, and the run time estimate leaves out the stall.")
    config = case_config(r_pix=1, **raster(16, 0, 12))
    case.configure(config)
    case.rotation(even_stamps(0xA000, 32))

    # Shift the profiles of sectors 2 and 3 by one line each way
    offsets = {0x2000: 2048, 0x2800: 2048, 0x3000: -2048, 0x3800: -2048}
    for j, stamp in enumerate(range(0x1800, 0x4000, 0x800)):
        offset = offsets.get(stamp)
        case.ascan(stamp, mark=j == 0, lag=(lambda _, offset=offset: offset) if offset else None)
    case.rotation(even_stamps(0x0000, 100))
    case.ascan(0x0000, mark=True)
    case.wait_frames(3)
    return case


def one_frame(case, width, rho_max, s0, lines):
    case.configure(case_config(r_pix=1, **raster(width, 0, rho_max)))
    case.rotation(even_stamps(s0, lines))
    case.ascan(s0, mark=True)
    case.wait_frames(1)
    return case


def corner_gap():
    case = Case("corner_gap", "One 88 x 88 frame of 16 lines from stamp 0x1f82 with a zero table, and "
                "the next line 0. The CORDIC puts an edge pixel of four tiles of ring 11, near the "
                "axes, up to 8 units past the angles of the tile's corners, and lines 2, 6, 10 and 14 "
                "start between the corners and that pixel. The pixel then needs the line after the "
                "one that lets its tile issue, which the widening of the span by 64 covers.", 21)
    return one_frame(case, 88, 44, 0x1F82, 16)


def late_split():
    case = Case("late_split", "One 16 x 16 frame of 68 lines from stamp 0x1714 with a zero table, and "
                "the next line 0. The start ray cuts the last tile of ring 2 so that its part past "
                "the ray starts 570 units after the first corner of the next tile, which is past "
                "line 1. The ring's first piece then needs line 1 onwards and its second needs line "
                "0, which the ring holds until its second piece is decided.", 22)
    return one_frame(case, 16, 12, 0x1714, 68)


def ray_gap():
    case = Case("ray_gap", "One 88 x 88 frame of 17 lines from stamp 0xff7e with a zero table, and "
                "the next line 0. The start ray passes between the corners of the last tile of ring "
                "11 and one of its edge pixels, which the CORDIC puts 8 units past them. The corners "
                "span less than half a turn but lie within 64 of the ray, so the tile must be split, "
                "and that pixel drawn at the start of the walk while lines 0 and 1 are held.", 23)
    return one_frame(case, 88, 44, 0xFF7E, 17)


def ray_gap_mirror():
    case = Case("ray_gap_mirror", "One 88 x 88 frame of 17 lines from stamp 0x0088 with a zero table, "
                "and the next line 0. The start ray passes between the corners of the first tile of "
                "ring 11 and one of its edge pixels, which the CORDIC puts before the ray while the "
                "corners lie past it. The tile must be split, so that the pixel is drawn at the end "
                "of the walk, once line 17 is stored.", 24)
    return one_frame(case, 88, 44, 0x0088, 17)


def window_hold():
    case = Case("window_hold", "One 16 x 16 frame of 96 lines from stamp 0x32c0 with a zero table, and "
                "the next line 0. The second piece of ring 2, the tile after the start ray, needs lines "
                "6 to 16 on its exact span, and the ring still holds line 0 for it. With lines 0 to 15 "
                "stored, the window is full while the ring is at step 1. Judged on the exact spans, the "
                "ring's hold moves to line 6, the wedge of that piece, so lines 0 to 5 are released, "
                "line 16 is stored and the piece is drawn.", 28)
    case.notes.append("The expected frame has no dropped pixel. Had the ring kept line 0 through the "
                      "full window, the deadlock rule would have dropped the 16 pixels of that piece.")
    return one_frame(case, 16, 12, 0x32C0, 96)


def short_turn():
    width, lines, short, s0 = 48, 18, 2000, 0x2400
    length = model.TURN - short
    case = Case("short_turn", f"One {width} x {width} frame of {lines} lines from stamp {s0:04x} with a zero "
                f"table, R_PIX = W8 = {width // 8}, and the next line 0. The turn ends {short:,} units "
                "short of 65,536, so the pixels with a >= r_N use lines N-1 and N with f = 255. A-scans "
                "come back to back, and the lanes set the pace, so the slots hold lines N-15 to N when "
                "these pixels are issued.", 29)
    case.notes.append("The expected frame has no dropped pixel.")
    config = case_config(r_pix=width // 8, **raster(width, 0, width // 2))
    case.configure(config)
    case.rotation(even_stamps(s0, lines, length), gap=BACK_TO_BACK)
    case.ascan((s0 + length) % model.TURN, mark=True, gap=BACK_TO_BACK)
    case.wait_frames(1)
    return case


def exact_hold():
    width, lines, s0, jitter = 104, 1000, 0x4855, 10
    r_pix = rule_r_pix(lines)
    case = Case("exact_hold", f"One {width} x {width} frame of {lines:,} lines from stamp {s0:04x} with a zero "
                f"table, R_PIX = {r_pix}, and the next line 0, with A-scans back to back. The stamps are "
                f"{model.TURN / lines} units apart with up to {jitter} units of jitter. Some tiles of rings 11 "
                "to 13 need 17 or 18 lines, so the window fills and the pieces are judged on their exact "
                "spans. A ring's hold then moves to the wedge of the exact a_lo of its next piece, and "
                "after the next line is stored the widened span of that piece starts one wedge earlier. "
                "The hold must not move back, and it must not move past the lines that the piece needs "
                "when the oldest of them is released as the piece is judged.", 30)
    case.notes.append("The expected frame has no dropped pixel. The turn is exactly 65,536 units, so no "
                      "pixel lies at or past r_N.")
    jitters = np.random.default_rng(1).integers(0, jitter + 1, lines)
    stamps = [(s0 + round(j * model.TURN / lines) + (int(jitters[j]) if j else 0)) % model.TURN
              for j in range(lines)]
    case.configure(case_config(r_pix=r_pix, **raster(width, 0, width // 2)))
    case.rotation(stamps, gap=BACK_TO_BACK)
    case.ascan(s0, mark=True, gap=BACK_TO_BACK)
    case.wait_frames(1)
    return case


# Frame close against an A-scan start

RACE_CONFIG = model.Config(w8=3, r_pix=1, var_shift=21, timeout=382)
RACE_STAMPS = (0x1C58, 0x3C58, 0x5C58)
RACE_LINE = 0x7C58
RACE_NEXT = (0x9C58, 0xBC58)


def race(name, first, summary):
    case = Case(name, summary, 29)
    case.notes.append("The testbench sends the fourth A-scan at each offset of a window after the "
                      "frame's last output beat before the close, with a core reset between offsets, "
                      "and expects the frames of close_race or close_race_open, by whether the close "
                      "or the A-scan came first.")
    case.configure(RACE_CONFIG)
    for j, stamp in enumerate(RACE_STAMPS):
        case.ascan(stamp, mark=j == 0)
    if first == "close":
        case.wait_frames(1)
        case.ascan(RACE_LINE)
    else:
        case.ascan(RACE_LINE)
        case.wait_frames(1)
    for j, stamp in enumerate(RACE_NEXT):
        case.ascan(stamp, mark=j == 0)
    case.wait_frames(2)
    return case


def close_race():
    return race("close_race", "close", "A 24 x 24 frame of three lines with TIMEOUT = 382, closed by "
                "the timer before a fourth, unmarked A-scan starts. The fourth line then belongs to no "
                "frame, and a frame of two lines from the next marked A-scan follows, also closed by "
                "the timer.")


def close_race_open():
    return race("close_race_open", "open", "The A-scans of close_race, with the fourth A-scan started "
                "before the timer closes the frame. The timer restarts, the frame keeps the fourth "
                "line and is closed with four lines, and the frame of two lines follows.")


# Configuration update against a held first beat

HELD_FIRST = case_config(r_pix=2, mean_shift=7, var_shift=18, timeout=4000, **raster(64, 0, 32))
HELD_SECOND = case_config(r_pix=3, mean_shift=8, var_shift=23, **raster(24, 0, 12))


def held_update():
    case = Case("held_update", "A 64 x 64 frame of six lines, a one-line frame from the marked A-scan "
                "that ends the turn, and a second marked A-scan sent back to back with it, so that "
                "its first beat waits in the holding register for the frame switch. A ring update "
                "to W = 24, R_PIX = 3, MEAN_SHIFT = 8 and VAR_SHIFT = 23 is committed while that beat "
                "waits. The held A-scan and its frame of six lines keep the configuration of its "
                "first beat, and the new word applies from the next marked A-scan, whose frame of "
                "four lines follows.", 30)
    case.notes.append("The stimulus lists the update after the held A-scan, where the model applies "
                      "it. The testbench shifts the word in beforehand and pulses ring_upd once beat 1 "
                      "of the held A-scan waits with s_axis_tready low, and fails unless the A-scan is "
                      "taken up more than 200 cycles after that.")
    case.configure(HELD_FIRST)
    case.rotation(even_stamps(0x1000, 6))
    case.ascan(0x1000, mark=True, gap=0)
    case.ascan(0x9000, mark=True)
    case.configure(HELD_SECOND)
    for stamp in even_stamps(0x9000, 6)[1:]:
        case.ascan(stamp)
    case.rotation(even_stamps(0x9000, 4))
    case.ascan(0x9000, mark=True)
    case.wait_frames(4)
    return case


BUILDERS = (workload, backpressure, rotation, framing, centre, close, depth, resets, ring_one, ring_two,
            power_order, ring_first, contrast, plateau, steep_rise, corner_gap, late_split,
            ray_gap, ray_gap_mirror, window_hold, short_turn, exact_hold, close_race, close_race_open,
            held_update)

# Cases whose walk checks fail, either on a setting that breaks the R_PIX rule
# or on a check that is stricter than the sequencer (Pohang-DSC design review,
# R6-2). They are written despite their walk problems, which are printed and not
# counted.
KNOWN_MISSES = ("steep_rise", "corner_gap", "late_split")


# Cycle estimate

STORE_LATENCY = 20
OUTPUT_LATENCY = 20


class FramePlan:
    def __init__(self, frame):
        _, walks = model.frame_walk(frame)
        self.frame = frame
        self.groups = {}
        last_needed = [0] * frame.n
        for span in model.piece_lines(frame, walks):
            pixels, beats = self.groups.get(span.enabling, (0, 0))
            self.groups[span.enabling] = (pixels + span.piece.pixels.size,
                                          beats + model.piece_beats(span.piece, frame.width))
            need = frame.n if span.enabling is None else span.enabling
            last_needed[span.first] = max(last_needed[span.first], need)
        for j in range(1, frame.n):
            last_needed[j] = max(last_needed[j], last_needed[j - 1])
        self.release_after = last_needed


def estimate_cycles(commands, core, stalls=False):
    plans = {frame.number: FramePlan(frame) for frame in core.finished_frames()}
    membership = {}
    for frame in core.finished_frames():
        for j, line in enumerate(frame.lines[:frame.n]):
            membership[line.count] = (frame, j)
        if frame.state == "complete":
            membership.setdefault(frame.lines[-1].count, None)

    released = {}
    drawn = {}
    lane_time = 0.0
    bench_time = 0.0
    input_open = 0.0
    last_start, last_gap, last_end = -1e12, 0, -1e12
    line_count = 0

    def draw(frame, key, ready):
        nonlocal lane_time
        pixels, beats = plans[frame.number].groups.get(key, (0, 0))
        lane_time = max(lane_time, ready) + max(pixels / model.N_LANES, beats)
        drawn[(frame.number, key)] = lane_time
        plan = plans[frame.number]
        for j, need in enumerate(plan.release_after):
            if need == (frame.n if key is None else key):
                released[frame.lines[j].count] = lane_time + OUTPUT_LATENCY

    for command in commands:
        if isinstance(command, model.ConfigCommand):
            bench_time += RING_UPDATE_CYCLES
        elif isinstance(command, model.WaitCommand):
            bench_time += command.cycles
        elif isinstance(command, model.StatusCommand):
            bench_time += STATUS_READ_CYCLES
        elif isinstance(command, model.FramesCommand):
            for frame in core.finished_frames()[:command.count]:
                if frame.state == "closed" and (frame.number, None) not in drawn:
                    draw(frame, None, max(bench_time, lane_time) + frame.config.timeout)
            bench_time = max(bench_time, lane_time + OUTPUT_LATENCY)
        elif isinstance(command, model.AScanCommand):
            start = max(bench_time, last_start + last_gap, last_end + 2, input_open)
            good = command.beats == model.BEATS and command.tlast_at == model.BEATS - 1
            if good and line_count >= model.SLOTS:
                oldest = line_count - model.SLOTS
                if oldest not in released and not stalls:
                    raise model.ModelError(f"estimate: line {line_count} waits on line {oldest}, "
                                           "which no piece lets go")
                start = max(start, released.get(oldest, start))
            end = start + command.beats
            last_start, last_gap, last_end = start, command.gap, end
            bench_time = end
            if not good:
                continue

            # Draw what the new line makes ready
            stored = end + STORE_LATENCY
            entry = membership.get(line_count)
            frame_start = next((frame for frame in core.frames if frame.lines[0].count == line_count), None)
            if frame_start is not None and frame_start.number > 0:
                prior = core.frames[frame_start.number - 1]
                if prior.state == "complete":
                    draw(prior, prior.n, stored)
                    input_open = lane_time
            if entry is None and frame_start is None:
                released[line_count] = stored
            elif entry is not None:
                frame, j = entry
                if j > 0:
                    draw(frame, j, stored)
            line_count += 1
    return int(max(bench_time, lane_time))


# Output

def fill_status(case, core):
    statuses = iter(core.statuses)
    for command in case.commands:
        if isinstance(command, model.StatusCommand):
            command.value = next(statuses).word()


def case_text(case, core, cycles):
    frames = core.finished_frames()
    text = [
        f"Case {case.name}",
        "",
        f"The files in this folder are generated by {GENERATOR}. Do not edit them.",
        "",
    ]
    for paragraph in [case.summary] + case.notes:
        text += textwrap.wrap(paragraph, 88) + [""]
    text.append("Configuration words in stim.txt order:")
    for command in case.commands:
        if isinstance(command, model.ConfigCommand):
            config = model.Config.from_word(command.word)
            fields = ", ".join(f"{name.upper()} {getattr(config, name)}" for name, _, _ in model.CONFIG_FIELDS)
            text.append(f"  {command.word:026x}  {fields}")
    text.append("")
    text.append("Frames (frames.txt gives k, W and the dropped count in decimal):")
    for frame in frames:
        figures = model.frame_figures(frame)
        table = " ".join(str(value) for value in frame.table)
        text.append(f"  frame {frame.number}: {figures['state']}, W {figures['width']}, N {figures['lines']}, "
                    f"s0 {frame.s0:04x}, {figures['zero']} zero, {figures['dropped']} dropped, "
                    f"{figures['pieces']} pieces, {figures['beats']} beats, table [{table}]")
    text.append("")
    text.append(f"Expected status: {core.statuses[-1].hex()}")
    text.append(f"Estimated run time with m_axis_tready high: {cycles} clk cycles")
    return "\n".join(text) + "\n"


def write_case(case, core, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    (folder / "stim.txt").write_text(model.format_stim(case.commands))
    rows = []
    for frame in core.finished_frames():
        image = model.draw_frame(frame)
        (folder / f"frame{frame.number}.hex").write_text(model.frame_hex(image))
        rows.append(f"{frame.number} {frame.width} {int(image.dropped.sum())}\n")
    (folder / "frames.txt").write_text("".join(rows))
    (folder / "status.txt").write_text(core.statuses[-1].hex() + "\n")


def folder_size(folder):
    return sum(path.stat().st_size for path in folder.rglob("*") if path.is_file())


def index_text(summaries):
    text = [
        "Pohang-DSC test cases",
        "",
        f"Every folder here is generated by {GENERATOR} from the reference model in model/.",
        f"Regenerate them with 'python3 {GENERATOR}' and check them with 'python3 {GENERATOR} --check'.",
        "",
        f"{'case':<14}{'frames':>7}{'A-scans':>9}{'bytes':>11}{'cycles':>10}",
    ]
    for name, frames, ascans, size, cycles in summaries:
        text.append(f"{name:<14}{frames:>7}{ascans:>9}{size:>11}{cycles:>10}")
    return "\n".join(text) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the Pohang-DSC test cases into tests/cases.")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--check", action="store_true", help="compare the written cases with the model")
    parser.add_argument("--out", default=str(CASES), help="folder of the cases")
    arguments = parser.parse_args(argv)

    out = Path(arguments.out)
    builders = [builder for builder in BUILDERS if not arguments.cases or builder.__name__ in arguments.cases]
    if arguments.cases and len(builders) != len(arguments.cases):
        parser.error("unknown case name")

    # Check written cases against a fresh model run
    if arguments.check:
        failures = 0
        for builder in builders:
            folder = out / builder.__name__
            started = time.time()
            core = model.run_stim(folder / "stim.txt")
            problems = model.compare_case(folder, core)
            walk = []
            for frame in core.finished_frames():
                walk += [f"frame {frame.number}: {problem}" for problem in model.check_frame(frame)]
            if builder.__name__ in KNOWN_MISSES:
                for problem in walk:
                    print(f"make_cases: {builder.__name__}: known miss: {problem}")
                if not walk:
                    problems.append("listed as a known miss, but its walk checks pass")
            else:
                problems += walk
            for problem in problems:
                print(f"make_cases: {builder.__name__}: {problem}")
            verdict = "FAILED" if problems else "ok"
            print(f"make_cases: {builder.__name__}: {verdict} ({time.time() - started:.1f} s)")
            failures += bool(problems)
        print(f"make_cases: {len(builders) - failures} passed, {failures} failed")
        return 1 if failures else 0

    # Build, run and write every case
    summaries = []
    for builder in builders:
        started = time.time()
        case = builder()
        case.finish()
        core = model.Core().run(case.commands)
        problems = []
        for frame in core.finished_frames():
            problems += [f"frame {frame.number}: {problem}" for problem in model.check_frame(frame)]
        if problems and case.name in KNOWN_MISSES:
            for problem in problems:
                print(f"make_cases: {case.name}: known miss: {problem}")
        elif problems:
            for problem in problems:
                print(f"make_cases: {case.name}: {problem}")
            print(f"make_cases: {case.name}: walk checks failed, case not written")
            return 1
        fill_status(case, core)
        cycles = estimate_cycles(case.commands, core, stalls=case.name in KNOWN_MISSES)
        folder = out / case.name
        write_case(case, core, folder)
        (folder / "case.txt").write_text(case_text(case, core, cycles))
        ascans = sum(isinstance(command, model.AScanCommand) for command in case.commands)
        size = folder_size(folder)
        summaries.append((case.name, len(core.finished_frames()), ascans, size, cycles))
        print(f"make_cases: {case.name}: {len(core.finished_frames())} frames, {ascans} A-scans, "
              f"{size} bytes, about {cycles} cycles, status {core.statuses[-1].hex()} "
              f"({time.time() - started:.1f} s)")

    # Write the index of all cases
    if not arguments.cases:
        (out / "README.txt").write_text(index_text(summaries))
    total = sum(folder_size(out / name) for name, *_ in summaries)
    print(f"make_cases: wrote {len(summaries)} cases, {total} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
