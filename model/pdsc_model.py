# Pohang-DSC reference model

import argparse
import dataclasses
import sys
from pathlib import Path

import numpy as np

TURN = 1 << 16
HALF_TURN = 1 << 15
ACC_MODULUS = 1 << 20
LINE_COUNT_MODULUS = 1 << 12
BEATS = 128
SAMPLES = 4 * BEATS
WORDS = SAMPLES // 8
DEPTH_LIMIT = 511
SLOTS = 16
BANKS = 4
BANK_WORDS = 256
PROFILE_ENTRIES = 1024
BINS = 16
SECTORS = 16
SECTOR_SIZE = TURN // SECTORS
MAX_LAG = 8
CORRECTION_LIMIT = 2047
RECIP_MAX = (1 << 20) - 1
N_LANES = 2
PIXELS_PER_BEAT = 4
RAY_MARGIN = 64
# Keep T[4] = 652 from the specification's table, although its rounding rule gives 651
CORDIC_ATAN = (8192, 4836, 2555, 1297, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1)
LAG_ORDER = (0,) + tuple(lag for step in range(1, MAX_LAG + 1) for lag in (-step, step))


class ModelError(Exception):
    pass


class StimError(Exception):
    pass


# Configuration and status words

CONFIG_BITS = 104
CONFIG_DIGITS = CONFIG_BITS // 4

# field, low bit, width
CONFIG_FIELDS = (
    ("w8", 0, 8),
    ("r_pix", 8, 5),
    ("r0", 13, 17),
    ("dscale", 30, 16),
    ("mean_offset", 46, 16),
    ("mean_shift", 62, 4),
    ("var_offset", 66, 16),
    ("var_shift", 82, 5),
    ("rot_en", 87, 1),
    ("timeout", 88, 16),
)


@dataclasses.dataclass(frozen=True)
class Config:
    w8: int = 64
    r_pix: int = 1
    r0: int = 0
    dscale: int = 2487
    mean_offset: int = 0
    mean_shift: int = 8
    var_offset: int = 0
    var_shift: int = 16
    rot_en: int = 1
    timeout: int = 4096

    @classmethod
    def from_word(cls, word):
        values = {}
        for name, low, width in CONFIG_FIELDS:
            values[name] = (word >> low) & ((1 << width) - 1)
        return cls(**values)

    def word(self):
        word = 0
        for name, low, width in CONFIG_FIELDS:
            value = getattr(self, name)
            if not 0 <= value < 1 << width:
                raise ValueError(f"{name} = {value} does not fit in {width} bits")
            word |= value << low
        return word

    def hex(self):
        return f"{self.word():0{CONFIG_DIGITS}x}"

    @property
    def width(self):
        return 8 * self.w8

    def raster_problem(self):
        if not 2 <= self.w8 <= 128:
            return f"W8 = {self.w8} is outside 2 to 128"
        if self.r_pix > self.w8:
            return f"R_PIX = {self.r_pix} is above W8 = {self.w8}"
        if self.w8 + 3 * self.r_pix > 160:
            return f"W8 + 3*R_PIX = {self.w8 + 3 * self.r_pix} is above 160"
        return None


STATUS_DIGITS = 13


@dataclasses.dataclass
class Status:
    frames: int = 0
    framing_errors: int = 0
    dropped: int = 0
    timeouts: int = 0
    lines: int = 0

    def word(self):
        word = self.frames % 256
        word |= min(self.framing_errors, 255) << 8
        word |= min(self.dropped, 65535) << 16
        word |= min(self.timeouts, 255) << 32
        word |= min(self.lines, 1023) << 40
        return word

    def hex(self):
        return f"{self.word():0{STATUS_DIGITS}x}"


# Stimulus commands

@dataclasses.dataclass
class ConfigCommand:
    word: int


@dataclasses.dataclass
class AScanCommand:
    stamp: int
    mark: int
    tlast_at: int
    gap: int
    data: np.ndarray

    @property
    def beats(self):
        return self.data.shape[0]


@dataclasses.dataclass
class WaitCommand:
    cycles: int


@dataclasses.dataclass
class FramesCommand:
    count: int


@dataclasses.dataclass
class StatusCommand:
    value: int | None = None


@dataclasses.dataclass
class EndCommand:
    pass


def read_stim(path):
    lines = Path(path).read_text().splitlines()
    commands = []
    position = 0
    while position < len(lines):
        fields = lines[position].split()
        position += 1
        if not fields:
            continue
        kind = fields[0]
        if kind == "C":
            commands.append(ConfigCommand(int(fields[1], 16)))
        elif kind == "A":
            stamp, mark, beats, tlast_at, gap = (int(field, 16) for field in fields[1:6])
            rows = lines[position:position + beats]
            position += beats
            if len(rows) != beats or any(not row.startswith("D ") for row in rows):
                raise StimError(f"A-scan at line {position - beats} lacks its {beats} D lines")
            data = np.array([[int(value, 16) for value in row.split()[1:5]] for row in rows],
                            dtype=np.int64).reshape(beats, 4)
            commands.append(AScanCommand(stamp, mark, tlast_at, gap, data))
        elif kind == "W":
            commands.append(WaitCommand(int(fields[1], 16)))
        elif kind == "F":
            commands.append(FramesCommand(int(fields[1], 16)))
        elif kind == "S":
            value = None if fields[1] == "x" else int(fields[1], 16)
            commands.append(StatusCommand(value))
        elif kind == "X":
            commands.append(EndCommand())
        else:
            raise StimError(f"unknown command {kind!r} at line {position}")
    return commands


def format_stim(commands):
    text = []
    for command in commands:
        if isinstance(command, ConfigCommand):
            text.append(f"C {command.word:0{CONFIG_DIGITS}x}")
        elif isinstance(command, AScanCommand):
            text.append(f"A {command.stamp:04x} {command.mark:x} {command.beats:x} "
                        f"{command.tlast_at:x} {command.gap:x}")
            text.extend("D %04x %04x %04x %04x" % tuple(row) for row in command.data.tolist())
        elif isinstance(command, WaitCommand):
            text.append(f"W {command.cycles:x}")
        elif isinstance(command, FramesCommand):
            text.append(f"F {command.count:x}")
        elif isinstance(command, StatusCommand):
            value = "x" if command.value is None else f"{command.value:0{STATUS_DIGITS}x}"
            text.append(f"S {value}")
        elif isinstance(command, EndCommand):
            text.append("X")
    return "\n".join(text) + "\n"


# Input framing

@dataclasses.dataclass
class AScan:
    stamp: int
    mark: bool
    kind: str
    samples: np.ndarray | None
    config: Config


def frame_ascan(command, config):
    # Find the beat that ends the A-scan
    kind = None
    end = None
    for index in range(command.beats):
        last = index == command.tlast_at
        if last and index < BEATS - 1:
            kind, end = "short", index
            break
        if index == BEATS - 1:
            kind, end = ("good" if last else "long"), index
            break
    if kind is None:
        raise StimError("A-scan has neither TLAST nor 128 beats, so it runs into the next command")

    # Check that the command holds exactly one A-scan
    if kind == "long":
        if command.tlast_at != command.beats - 1:
            raise StimError("a long A-scan must carry TLAST on its own last beat")
    elif end != command.beats - 1:
        raise StimError("beats after the end of an A-scan would start another A-scan")

    samples = None
    if kind == "good":
        samples = command.data[:BEATS].reshape(SAMPLES).astype(np.int64)
    return AScan(command.stamp & 0xFFFF, bool(command.mark & 1), kind, samples, config)


# Compounding

def scale_to_byte(value, offset, shift):
    difference = value - offset
    return np.where(difference < 0, 0, np.minimum(difference >> shift, 255))


def compound(current, history, config):
    scans = [current] + history + [current] * (3 - len(history))
    stack = np.stack(scans).astype(np.int64)
    total = stack.sum(axis=0)
    squares = (stack * stack).sum(axis=0)
    mean = total >> 2
    variance = (4 * squares - total * total) >> 4
    m8 = scale_to_byte(mean, config.mean_offset, config.mean_shift)
    v8 = scale_to_byte(variance, config.var_offset, config.var_shift)
    return (v8 << 8) | m8


def line_words(values):
    words = np.zeros(WORDS, dtype=object)
    for word in range(WORDS):
        packed = 0
        for j in range(8):
            packed |= int(values[8 * word + j]) << (16 * j)
        words[word] = packed
    return words


# Rotation correction

def profile_of(samples):
    return samples.reshape(BINS, SAMPLES // BINS).sum(axis=1) >> 13


@dataclasses.dataclass
class Rotation:
    p0: int
    s0: int
    stamps: list

    @property
    def n(self):
        return len(self.stamps)

    def bounds(self):
        relative = [(stamp - self.s0) % TURN for stamp in self.stamps]
        return [sum(1 for value in relative if value < SECTOR_SIZE * k) for k in range(SECTORS + 1)]


@dataclasses.dataclass
class RotationRecord:
    n: int
    p0: int
    s0: int
    bounds: list


def expected_line(stamp, previous):
    u = (stamp - previous.s0) % TURN
    k = u >> 12
    low, high = previous.bounds[k], previous.bounds[k + 1]
    return low + (((u & (SECTOR_SIZE - 1)) * (high - low) + 2048) >> 12)


class ProfileStore:
    def __init__(self):
        self.entries = np.zeros((PROFILE_ENTRIES, BINS), dtype=np.int64)
        self.owner = np.full(PROFILE_ENTRIES, -1, dtype=np.int64)

    def write(self, count, profile):
        self.entries[count % PROFILE_ENTRIES] = profile
        self.owner[count % PROFILE_ENTRIES] = count % LINE_COUNT_MODULUS

    def read(self, count):
        # Stop on a stale entry, because the validity rules promise that none is read
        entry = count % PROFILE_ENTRIES
        if self.owner[entry] != count % LINE_COUNT_MODULUS:
            raise ModelError(f"profile of line {count} was read after it was overwritten")
        return self.entries[entry]


def lag_search(count, stamp, profile, previous, store, expected=expected_line):
    if previous is None:
        return None
    j0 = expected(stamp, previous)
    if not 8 <= j0 <= previous.n - 9:
        return None
    oldest = previous.p0 + j0 - MAX_LAG
    if (count - oldest) % LINE_COUNT_MODULUS >= PROFILE_ENTRIES:
        return None

    best_lag = None
    best_sad = None
    for lag in LAG_ORDER:
        candidate = (previous.p0 + j0 + lag) % LINE_COUNT_MODULUS
        sad = int(np.abs(profile - store.read(candidate)).sum())
        if best_sad is None or sad < best_sad:
            best_lag, best_sad = lag, sad
    return best_lag


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // denominator
    return quotient if numerator >= 0 else -quotient


class SectorTable:
    def __init__(self):
        self.sums = [0] * SECTORS
        self.counts = [0] * SECTORS

    def add(self, stamp, sample):
        sector = stamp >> 12
        self.sums[sector] += sample
        self.counts[sector] += 1
        if not -(1 << 31) <= self.sums[sector] < 1 << 31:
            raise ModelError("sector sum leaves 32 bits")

    def finish(self, enabled):
        table = []
        for total, count in zip(self.sums, self.counts):
            value = 0
            if enabled and count > 0:
                value = divide_toward_zero(total, count)
                value = max(-CORRECTION_LIMIT, min(CORRECTION_LIMIT, value))
            table.append(value)
        return tuple(table)


ZERO_TABLE = (0,) * SECTORS


# Stored lines and frames

def reciprocal(interval):
    if interval == 0:
        return RECIP_MAX
    return min((1 << 24) // interval, RECIP_MAX)


@dataclasses.dataclass
class Line:
    count: int
    stamp: int
    marked: bool
    acc: int
    interval: int
    recip: int
    fid: int
    values: np.ndarray
    profile: np.ndarray
    lag: int | None = None
    sample: int | None = None


@dataclasses.dataclass
class Frame:
    number: int
    config: Config
    table: tuple
    lines: list
    state: str = "open"
    image: object = dataclasses.field(default=None, repr=False, compare=False)

    @property
    def s0(self):
        return self.lines[0].stamp

    @property
    def acc0(self):
        return self.lines[0].acc

    @property
    def n(self):
        if self.state == "complete":
            return len(self.lines) - 1
        return len(self.lines)

    @property
    def width(self):
        return self.config.width


class Core:
    def __init__(self):
        self.config = Config()
        self.capture = None
        self.capture_pending = True
        self.carried_mark = False
        self.history = []
        self.framing_errors = 0
        self.lines = []
        self.fid = 0
        self.store = ProfileStore()
        self.rotation = None
        self.previous = None
        self.expected = expected_line
        self.sectors = SectorTable()
        self.finished_table = ZERO_TABLE
        self.frames = []
        self.statuses = []

    def run(self, commands):
        for command in commands:
            if isinstance(command, ConfigCommand):
                self.config = Config.from_word(command.word)
            elif isinstance(command, AScanCommand):
                self.receive(frame_ascan(command, self.config))
            elif isinstance(command, FramesCommand):
                self.wait_frames(command.count)
            elif isinstance(command, StatusCommand):
                self.statuses.append(self.status())
            elif isinstance(command, EndCommand):
                break
        return self

    def receive(self, ascan):
        # Take the compounding settings at the first beat
        if self.capture_pending or ascan.mark or self.carried_mark:
            self.capture = ascan.config
            self.capture_pending = False

        if ascan.kind != "good":
            self.framing_errors += 1
            self.history = []
            self.carried_mark = self.carried_mark or ascan.mark
            return

        marked = ascan.mark or self.carried_mark
        self.carried_mark = False
        line = self.store_line(ascan, marked)
        self.rotate(line)
        self.draw_line(line, ascan.config)

    def store_line(self, ascan, marked):
        values = compound(ascan.samples, self.history, self.capture)
        self.history = [ascan.samples] + self.history[:2]

        count = len(self.lines)
        if self.lines:
            previous = self.lines[-1]
            interval = (ascan.stamp - previous.stamp) % TURN
            acc = (previous.acc + interval) % ACC_MODULUS
        else:
            interval = 0
            acc = ascan.stamp
        if marked:
            self.fid = (self.fid + 1) % 4

        line = Line(count, ascan.stamp, marked, acc, interval, reciprocal(interval), self.fid,
                    values, profile_of(ascan.samples))
        self.lines.append(line)
        return line

    def rotate(self, line):
        count = line.count % LINE_COUNT_MODULUS

        # Finish the table and the rotation at a marked line
        if line.marked:
            self.finished_table = self.sectors.finish(self.capture.rot_en)
            self.sectors = SectorTable()
            if self.rotation is not None:
                self.previous = RotationRecord(self.rotation.n, self.rotation.p0,
                                               self.rotation.s0, self.rotation.bounds())
            self.rotation = Rotation(count, line.stamp, [])

        # Match the line against the previous rotation
        if self.rotation is not None:
            self.rotation.stamps.append(line.stamp)
            line.lag = lag_search(count, line.stamp, line.profile, self.previous, self.store, self.expected)
            if line.lag is not None:
                line.sample = line.lag * line.interval
                self.sectors.add(line.stamp, line.sample)
        self.store.write(count, line.profile)

    def draw_line(self, line, config):
        frame = self.frames[-1] if self.frames else None
        if line.marked:
            if frame is not None and frame.state == "open":
                frame.lines.append(line)
                frame.state = "complete"
            self.frames.append(Frame(len(self.frames), config, self.finished_table, [line]))
        elif frame is not None and frame.state == "open":
            frame.lines.append(line)

    def wait_frames(self, count):
        finished = [frame for frame in self.frames if frame.state != "open"]
        if len(finished) >= count:
            return
        frame = self.frames[-1] if self.frames else None
        if frame is None or frame.state != "open" or len(finished) + 1 != count:
            raise StimError(f"F {count} waits for a frame that the input never finishes")
        frame.state = "closed"

    def finished_frames(self):
        return [frame for frame in self.frames if frame.state != "open"]

    def status(self):
        finished = self.finished_frames()
        status = Status(frames=len(finished), framing_errors=self.framing_errors)
        for frame in finished:
            status.dropped += int(draw_frame(frame).dropped.sum())
            status.timeouts += frame.state == "closed"
        if finished:
            status.lines = finished[-1].n
        return status


def frame_from_stamps(config, stamps, next_stamp=None, table=ZERO_TABLE, values=None):
    # Build a frame from its stamps alone, for geometry checks without a stimulus
    lines = []
    acc = stamps[0]
    closing = [] if next_stamp is None else [next_stamp]
    for j, stamp in enumerate(stamps + closing):
        interval = (stamp - lines[-1].stamp) % TURN if lines else 0
        acc = (acc + interval) % ACC_MODULUS
        line_values = np.zeros(SAMPLES, dtype=np.int64) if values is None else values[j]
        lines.append(Line(j, stamp, j == 0 or j == len(stamps), acc, interval, reciprocal(interval), 1,
                          line_values, None))
    state = "closed" if next_stamp is None else "complete"
    return Frame(0, config, table, lines, state)


# Line memory

def slot_location(slot, word):
    bank = 2 * (slot % 2) + word % 2
    address = 32 * (slot >> 1) + (word >> 1)
    return bank, address


def line_memory(lines):
    banks = [[0] * BANK_WORDS for _ in range(BANKS)]
    flops = {}
    for line in lines[-SLOTS:]:
        slot = line.count % SLOTS
        for word, packed in enumerate(line_words(line.values)):
            bank, address = slot_location(slot, word)
            banks[bank][address] = packed
        flops[slot] = {"acc": line.acc, "recip": line.recip, "mark": int(line.marked), "fid": line.fid}
    return banks, flops


# Geometry

def cordic(x_coordinate, y_coordinate):
    x_coordinate = np.asarray(x_coordinate, dtype=np.int64)
    y_coordinate = np.asarray(y_coordinate, dtype=np.int64)
    negative = x_coordinate < 0
    x = np.where(negative, -x_coordinate, x_coordinate) << 4
    y = np.where(negative, -y_coordinate, y_coordinate) << 4
    phi = np.where(negative, HALF_TURN, 0)
    for i, step in enumerate(CORDIC_ATAN):
        up = y >= 0
        x_shifted = x >> i
        y_shifted = y >> i
        x, y, phi = (np.where(up, x + y_shifted, x - y_shifted),
                     np.where(up, y - x_shifted, y + x_shifted),
                     np.where(up, phi + step, phi - step))
    return phi % TURN, x


def frame_angle(phi, table, s0):
    table = np.asarray(table, dtype=np.int64)
    v = (phi - 2048) % TURN
    k = v >> 12
    t = v & (SECTOR_SIZE - 1)
    here = table[k]
    after = table[(k + 1) % SECTORS]
    correction = here + (((after - here) * t) >> 12)
    psi = (phi + correction) % TURN
    return (psi - s0) % TURN


def pixel_centres(width):
    coordinate = 2 * np.arange(width, dtype=np.int64) + 1 - width
    y, x = np.meshgrid(coordinate, coordinate, indexing="ij")
    return x, y


def depth(radius, config):
    zero = radius < config.r0
    scaled = ((radius - config.r0) * config.dscale) >> 8
    d = scaled >> 8
    g = scaled & 255
    zero = zero | (d >= DEPTH_LIMIT)
    return zero, np.where(zero, 0, d), np.where(zero, 0, g)


# Stamp search and interpolation

def frame_line_angles(frame):
    angles = np.array([(line.acc - frame.acc0) % ACC_MODULUS for line in frame.lines], dtype=np.int64)
    if np.any(np.diff(angles) <= 0) or angles[-1] >= 1 << 19:
        raise ModelError(f"frame {frame.number}: line angles are not increasing within half the acc range")
    return angles


def wedge_of(a, angles, frame):
    lo = np.searchsorted(angles, a, side="right") - 1
    if frame.state == "complete":
        lo = np.minimum(lo, frame.n - 1)
    return lo


def stamp_search(a, frame, angles):
    recips = np.array([line.recip for line in frame.lines], dtype=np.int64)
    lo = np.searchsorted(angles, a, side="right") - 1
    at_end = (lo == frame.n) if frame.state == "complete" else np.zeros(a.shape, dtype=bool)
    lo = np.where(at_end, frame.n - 1, lo)
    hi = lo + 1
    missing = hi >= len(frame.lines)
    recip_hi = recips[np.minimum(hi, len(frame.lines) - 1)]
    fraction = np.minimum(255, (((a - angles[lo]) % ACC_MODULUS) * recip_hi) >> 16)
    fraction = np.where(at_end, 255, fraction)
    return lo, np.minimum(hi, len(frame.lines) - 1), fraction, missing


def interpolate(values, lo, hi, d, g, f):
    pixel = np.zeros(lo.shape, dtype=np.int64)
    for shift in (0, 8):
        channel = (values >> shift) & 255
        lo_near, lo_far = channel[lo, d], channel[lo, d + 1]
        hi_near, hi_far = channel[hi, d], channel[hi, d + 1]
        p0 = 256 * lo_near + (lo_far - lo_near) * g
        p1 = 256 * hi_near + (hi_far - hi_near) * g
        q = 256 * p0 + (p1 - p0) * f
        pixel |= ((q + 32768) >> 16) << shift
    return pixel


@dataclasses.dataclass
class FrameImage:
    width: int
    values: np.ndarray
    dropped: np.ndarray
    zero: np.ndarray
    a: np.ndarray
    wedge: np.ndarray
    lo: np.ndarray
    hi: np.ndarray


def draw_frame(frame):
    key = (frame.state, len(frame.lines))
    if frame.image is not None and frame.image[0] == key:
        return frame.image[1]
    problem = frame.config.raster_problem()
    if problem:
        raise ModelError(f"frame {frame.number}: {problem}, which gives no defined picture")

    x, y = pixel_centres(frame.width)
    phi, radius = cordic(x, y)
    a = frame_angle(phi, frame.table, frame.s0)
    zero, d, g = depth(radius, frame.config)

    angles = frame_line_angles(frame)
    lo, hi, f, missing = stamp_search(a, frame, angles)
    values = np.stack([line.values for line in frame.lines])
    pixel = interpolate(values, lo, hi, d, g, f)

    dropped = missing & ~zero

    # Drop the pieces that the window cannot hold
    _, walks = frame_walk(frame)
    for issue in issue_pieces(frame, walks):
        if issue.dropped:
            dropped.reshape(-1)[issue.piece.pixels] = True

    pixel = np.where(zero | dropped, 0, pixel)
    image = FrameImage(frame.width, pixel, dropped, zero, a, wedge_of(a, angles, frame), lo, hi)
    frame.image = (key, image)
    return image


# Ring walk

def ring_coordinates(m):
    edge = 2 * m - 1
    points = [(edge, v) for v in range(1, edge + 1, 2)]
    points += [(u, edge) for u in range(edge - 2, -edge - 1, -2)]
    points += [(-edge, v) for v in range(edge - 2, -edge - 1, -2)]
    points += [(u, -edge) for u in range(-edge + 2, edge + 1, 2)]
    points += [(edge, v) for v in range(-edge + 2, 0, 2)]
    return points


@dataclasses.dataclass
class Ring:
    kind: str
    m: int
    centres: np.ndarray
    pixels: list
    corners: list


def frame_rings(width, r_pix):
    rings = []
    for m in range(1, 4 * r_pix + 1):
        points = ring_coordinates(m)
        pixels = [np.array([((v + width - 1) // 2) * width + (u + width - 1) // 2]) for u, v in points]
        rings.append(Ring("pixel", m, np.array(points, dtype=np.int64), pixels, pixels))
    for m in range(r_pix + 1, width // 8 + 1):
        points = ring_coordinates(m)
        pixels, corners = [], []
        for u, v in points:
            column = 4 * ((u + width // 4 - 1) // 2)
            row = 4 * ((v + width // 4 - 1) // 2)
            block = np.add.outer(np.arange(row, row + 4) * width, np.arange(column, column + 4))
            pixels.append(block.reshape(16))
            corners.append(block[[0, 0, 3, 3], [0, 3, 0, 3]])
        rings.append(Ring("tile", m, 4 * np.array(points, dtype=np.int64), pixels, corners))
    return rings


@dataclasses.dataclass
class Piece:
    ring: int
    step: int
    element: int
    pixels: np.ndarray
    a_lo: int
    a_hi: int
    split: bool


def start_element(angles):
    # Count a tie with element 0 in the second half as past the start ray, because a flat stretch
    # across +X gives the last elements of the ring the angle of element 0
    half = len(angles) // 2
    for t in range(1, len(angles)):
        if angles[t] < angles[0] or (t >= half and angles[t] == angles[0]):
            return t
    return 0


def walk_ring(index, ring, a, frame):
    phi, _ = cordic(ring.centres[:, 0], ring.centres[:, 1])
    centre = frame_angle(phi, frame.table, frame.s0)
    count = len(ring.pixels)
    start = start_element(centre)

    pieces = []
    for step in range(count + 3):
        element = (start - 1 + step) % count
        pixels = ring.pixels[element]
        corner_angles = a[ring.corners[element]]
        late = a[pixels] >= HALF_TURN

        # Take a tile with a corner near the start ray as cut when its pixels lie on both sides,
        # because an edge pixel can lie a few units outside the angles of its corners
        near = corner_angles.min() < RAY_MARGIN or corner_angles.max() >= TURN - RAY_MARGIN
        wraps = ring.kind == "tile" and (int(corner_angles.max() - corner_angles.min()) > HALF_TURN
                                         or (near and late.any() and not late.all()))

        # Select the pixels of this step
        split = False
        if wraps and (step < 3 or step >= count):
            split = True
            pixels = pixels[~late] if step < 3 else pixels[late]
        elif not wraps and (step == 0 or step > count):
            continue
        if pixels.size == 0:
            continue

        span = a[pixels] if split else corner_angles
        pieces.append(Piece(index, step, element, pixels, int(span.min()), int(span.max()), split))
    return pieces


def frame_walk(frame):
    x, y = pixel_centres(frame.width)
    phi, _ = cordic(x, y)
    a = frame_angle(phi, frame.table, frame.s0).reshape(-1)
    rings = frame_rings(frame.width, frame.config.r_pix)
    return rings, [walk_ring(index, ring, a, frame) for index, ring in enumerate(rings)]


def piece_beats(piece, width):
    rows = {}
    for pixel in sorted(piece.pixels.tolist()):
        rows.setdefault(pixel // width, []).append(pixel % width)
    beats = 0
    for columns in rows.values():
        run = 1
        for previous, column in zip(columns, columns[1:]):
            if column == previous + 1 and run < PIXELS_PER_BEAT:
                run += 1
            else:
                beats += 1
                run = 1
        beats += 1
    return beats


# Line window

@dataclasses.dataclass
class Issue:
    piece: Piece
    dropped: bool
    oldest: int
    newest: int


def issue_pieces(frame, walks, release_at_full=True, fills=None):
    angles = frame_line_angles(frame)
    rings = frame_rings(frame.width, frame.config.r_pix)
    last = len(frame.lines) - 1
    line_n = frame.n if frame.state == "complete" else None
    oldest, newest = 0, min(last, SLOTS - 1)
    following = [0] * len(walks)
    holds = [0] * len(walks)
    issues = []

    def span(piece, exact):
        if exact:
            return piece.a_lo, piece.a_hi
        return max(piece.a_lo - RAY_MARGIN, 0), min(piece.a_hi + RAY_MARGIN, TURN - 1)

    def ready(piece, exact):
        return newest == line_n or angles[newest] > span(piece, exact)[1]

    def update_hold(index, exact):
        pieces = walks[index]
        if following[index] >= len(pieces):
            holds[index] = None
            return

        # Keep line 0 until the piece of step 2 is decided, because a cut first piece can start after
        # the second. A full window judged on exact spans lets the hold go to the next piece's wedge,
        # as the sequencer does.
        if rings[index].kind == "tile" and pieces[following[index]].step < 2 and not (exact and release_at_full):
            return
        wedge = int(np.searchsorted(angles, span(pieces[following[index]], exact)[0], side="right")) - 1
        holds[index] = max(holds[index], wedge, oldest)

    def issue_ready(exact):
        issued = False
        for index, pieces in enumerate(walks):
            while following[index] < len(pieces) and ready(pieces[following[index]], exact):
                issues.append(Issue(pieces[following[index]], False, oldest, newest))
                following[index] += 1
                issued = True
            update_hold(index, exact)
        return issued

    def release():
        nonlocal oldest
        released = False
        while oldest < newest and all(hold is None or hold > oldest for hold in holds):
            oldest += 1
            released = True
        return released

    exact = False
    while True:
        # Issue and release until nothing moves
        while issue_ready(exact) | release():
            pass
        if all(hold is None for hold in holds):
            return issues

        # Store the next line while a slot is free
        if newest < last and newest - oldest + 1 < SLOTS:
            newest += 1
            exact = False
            continue

        # The close issues what is left, and the lanes drop pixels whose lines are missing
        if newest - oldest + 1 < SLOTS:
            for index, pieces in enumerate(walks):
                issues += [Issue(piece, False, oldest, newest) for piece in pieces[following[index]:]]
            return issues

        # Judge the pieces again on their exact spans
        if not exact:
            exact = True
            if fills is not None:
                fills.append(sorted({walks[index][following[index]].step for index, ring in enumerate(rings)
                                     if ring.kind == "tile" and holds[index] is not None
                                     and walks[index][following[index]].step < 2}))
            for index in range(len(walks)):
                update_hold(index, exact)
            continue

        # Drop the next piece of the innermost ring that holds the oldest line
        index = next(index for index, hold in enumerate(holds) if hold == oldest)
        issues.append(Issue(walks[index][following[index]], True, oldest, newest))
        following[index] += 1
        update_hold(index, exact)


# Walk checks

def check_coverage(width, walks):
    issued = np.zeros(width * width, dtype=np.int64)
    for pieces in walks:
        for piece in pieces:
            np.add.at(issued, piece.pixels, 1)
    problems = []
    for times, label in ((0, "never"), (2, "twice or more")):
        where = np.flatnonzero(issued == times) if times == 0 else np.flatnonzero(issued >= times)
        if where.size:
            pixel = int(where[0])
            problems.append(f"{where.size} pixels issued {label}, first at col {pixel % width} row {pixel // width}")
    return problems


def angle_inversions(walks):
    inversions = []
    for pieces in walks:
        for before, after in zip(pieces, pieces[1:]):
            if after.a_lo < before.a_lo:
                inversions.append((before, after))
    return inversions


def check_angle_order(frame, walks):
    # Compare wedges rather than raw angles, because the split part of element t* - 1 can start a
    # few units after element t*, which is harmless while both lie in one wedge
    angles = frame_line_angles(frame)
    problems = []
    for before, after in angle_inversions(walks):
        first_before = int(wedge_of(np.array(before.a_lo), angles, frame))
        first_after = int(wedge_of(np.array(after.a_lo), angles, frame))
        if first_after < first_before:
            problems.append(f"ring {after.ring}: step {after.step} needs line {first_after}, "
                            f"which step {before.step} lets go (angles {after.a_lo} and {before.a_lo})")
    return problems


@dataclasses.dataclass
class PieceLines:
    piece: Piece
    first: int
    enabling: int | None

    @property
    def needed(self):
        return None if self.enabling is None else self.enabling - self.first + 1

    @property
    def intervals(self):
        return None if self.enabling is None else self.enabling - self.first - 1


def piece_lines(frame, walks):
    angles = frame_line_angles(frame)
    result = []
    for pieces in walks:
        for piece in pieces:
            first = int(wedge_of(np.array(piece.a_lo), angles, frame))
            enabling = int(np.searchsorted(angles, piece.a_hi, side="right"))
            if frame.state == "complete":
                enabling = min(enabling, frame.n)
            elif enabling >= len(frame.lines):
                enabling = None
            result.append(PieceLines(piece, first, enabling))
    return result


def check_piece_lines(frame, spans, max_intervals=SLOTS - 2):
    image = draw_frame(frame)
    lo = image.lo.reshape(-1)
    hi = image.hi.reshape(-1)
    reads = ~(image.zero | image.dropped).reshape(-1)
    problems = []
    for span in spans:
        piece = span.piece
        if span.enabling is None:
            continue
        if span.intervals > max_intervals:
            problems.append(f"ring {piece.ring} step {piece.step}: spans {span.intervals} line intervals "
                            f"(lines {span.first} to {span.enabling})")
        pixels = piece.pixels[reads[piece.pixels]]
        outside = (lo[pixels] < span.first) | (hi[pixels] > span.enabling)
        if np.any(outside):
            problems.append(f"ring {piece.ring} step {piece.step}: a pixel reads a line outside "
                            f"lines {span.first} to {span.enabling}")
    return problems


def check_held_lines(frame, walks):
    # Take the window as it stands when each piece is issued, because a line released before then is
    # gone when the piece's pixels reach the lanes
    image = draw_frame(frame)
    lo = image.lo.reshape(-1)
    hi = image.hi.reshape(-1)
    reads = ~(image.zero | image.dropped).reshape(-1)
    problems = []
    for issue in issue_pieces(frame, walks):
        piece = issue.piece
        pixels = piece.pixels[reads[piece.pixels]]
        outside = (lo[pixels] < issue.oldest) | (hi[pixels] > issue.newest)
        if np.any(outside):
            problems.append(f"ring {piece.ring} step {piece.step}: a pixel reads a line outside the "
                            f"held lines {issue.oldest} to {issue.newest}")
    return problems


def check_frame(frame):
    rings, walks = frame_walk(frame)
    problems = check_coverage(frame.width, walks)
    problems += check_angle_order(frame, walks)
    problems += check_piece_lines(frame, piece_lines(frame, walks))
    problems += check_held_lines(frame, walks)
    return problems


# Frame figures

def frame_figures(frame):
    image = draw_frame(frame)
    rings, walks = frame_walk(frame)
    spans = piece_lines(frame, walks)
    pieces = [piece for ring_pieces in walks for piece in ring_pieces]
    wedges = np.bincount(image.wedge.reshape(-1), minlength=frame.n)[:frame.n]
    issued = [span for span in spans if span.enabling is not None]
    return {
        "width": frame.width,
        "lines": frame.n,
        "state": frame.state,
        "pixels": frame.width * frame.width,
        "zero": int(image.zero.sum()),
        "dropped": int(image.dropped.sum()),
        "pieces": len(pieces),
        "split_pieces": sum(piece.split for piece in pieces),
        "pixel_pieces": sum(rings[piece.ring].kind == "pixel" for piece in pieces),
        "beats": sum(piece_beats(piece, frame.width) for piece in pieces),
        "wedge_min": int(wedges.min()),
        "wedge_mean": float(wedges.mean()),
        "wedge_max": int(wedges.max()),
        "max_lines": max((span.needed for span in issued), default=0),
        "max_intervals": max((span.intervals for span in issued), default=0),
        "inversions": len(angle_inversions(walks)),
        "max_inversion": max([before.a_lo - after.a_lo for before, after in angle_inversions(walks)] + [0]),
        "table": frame.table,
        "s0": frame.s0,
    }


# Output files

def frame_hex(image):
    words = (image.dropped.astype(np.int64) << 16) | image.values
    return "".join(f"{word:05x}\n" for word in words.reshape(-1).tolist())


def run_stim(path):
    return Core().run(read_stim(path))


def compare_case(folder, core):
    folder = Path(folder)
    problems = []
    frames = core.finished_frames()
    rows = [row.split() for row in (folder / "frames.txt").read_text().splitlines() if row.strip()]
    if len(rows) != len(frames):
        problems.append(f"frames.txt lists {len(rows)} frames, the model finishes {len(frames)}")
    for row, frame in zip(rows, frames):
        image = draw_frame(frame)
        expected = f"{frame.number} {frame.width} {int(image.dropped.sum())}"
        if " ".join(row) != expected:
            problems.append(f"frames.txt has '{' '.join(row)}', the model gives '{expected}'")
        if (folder / f"frame{frame.number}.hex").read_text() != frame_hex(image):
            problems.append(f"frame{frame.number}.hex differs from the model")
    commands = read_stim(folder / "stim.txt")
    written = [command.value for command in commands if isinstance(command, StatusCommand)]
    for value, status in zip(written, core.statuses):
        if value is not None and value != status.word():
            problems.append(f"S {value:013x} in stim.txt, the model gives {status.hex()}")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the Pohang-DSC reference model on a stimulus file.")
    parser.add_argument("stim", help="stim.txt of a case")
    parser.add_argument("--compare", metavar="FOLDER", help="compare with the expected files in FOLDER")
    parser.add_argument("--out", metavar="FOLDER", help="write frame<k>.hex and frames.txt to FOLDER")
    arguments = parser.parse_args(argv)

    # Run the stimulus
    print(f"model: reading {arguments.stim}")
    core = run_stim(arguments.stim)
    for frame in core.finished_frames():
        figures = frame_figures(frame)
        print(f"model: frame {frame.number} {figures['state']}, W {figures['width']}, "
              f"N {figures['lines']}, {figures['zero']} zero, {figures['dropped']} dropped, "
              f"{figures['pieces']} pieces, {figures['beats']} beats")
        for problem in check_frame(frame):
            print(f"model: frame {frame.number}: {problem}")
    for status in core.statuses:
        print(f"model: status {status.hex()}")

    # Write the expected output
    if arguments.out:
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        rows = []
        for frame in core.finished_frames():
            image = draw_frame(frame)
            (out / f"frame{frame.number}.hex").write_text(frame_hex(image))
            rows.append(f"{frame.number} {frame.width} {int(image.dropped.sum())}\n")
        (out / "frames.txt").write_text("".join(rows))
        print(f"model: wrote {len(rows)} frames to {out}")

    # Compare with a case folder
    if arguments.compare:
        problems = compare_case(arguments.compare, core)
        for problem in problems:
            print(f"model: {problem}")
        print(f"model: {arguments.compare} {'differs' if problems else 'matches'}")
        return 1 if problems else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
