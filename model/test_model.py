# Pohang-DSC reference model tests

import math
import sys
import tempfile
import time
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pdsc_model as model


# Stimulus builders

def ascan(stamp, samples, mark=False, kind="good", beats=model.BEATS):
    data = np.asarray(samples, dtype=np.int64).reshape(model.BEATS, 4)
    tlast_at = model.BEATS - 1
    if kind == "short":
        data, tlast_at = data[:beats], beats - 1
    elif kind == "long":
        data = np.concatenate([data, np.zeros((beats - model.BEATS, 4), dtype=np.int64)])
        tlast_at = beats - 1
    return model.AScanCommand(stamp, int(mark), tlast_at, 0x100, data)


def noise(seed, count=1):
    rng = np.random.default_rng(seed)
    return [rng.integers(4000, 60000, model.SAMPLES) for _ in range(count)]


def flat_profile_samples(profile):
    # Fill each bin so that its sum is 8192 * value + 4096, which the profile rounds down to value
    return np.repeat(256 * np.asarray(profile, dtype=np.int64) + 128, model.SAMPLES // model.BINS)


def small_config(**fields):
    values = {"w8": 4, "r_pix": 1, "dscale": 19860 * 2, "timeout": 0xFFFF}
    values.update(fields)
    return model.Config(**values)


# Words and framing

def test_config_word():
    word = model.Config().word()
    assert word == (64 | 1 << 8 | 2487 << 30 | 8 << 62 | 16 << 82 | 1 << 87 | 4096 << 88)
    assert model.Config.from_word(word) == model.Config()
    assert len(model.Config().hex()) == model.CONFIG_DIGITS


def test_status_word_saturates():
    status = model.Status(frames=257, framing_errors=300, dropped=70000, timeouts=1, lines=2000)
    assert status.word() == 1 | 255 << 8 | 65535 << 16 | 1 << 32 | 1023 << 40


def test_stim_round_trip():
    commands = [model.ConfigCommand(small_config().word()),
                ascan(0x1234, noise(1)[0], mark=True),
                ascan(0x2234, noise(2)[0], kind="short", beats=3),
                model.WaitCommand(0x40), model.FramesCommand(1), model.StatusCommand(0x123),
                model.StatusCommand(), model.EndCommand()]
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "stim.txt"
        path.write_text(model.format_stim(commands))
        assert model.format_stim(model.read_stim(path)) == model.format_stim(commands)


def test_framing_rejects_a_second_ascan_in_one_command():
    command = ascan(0, noise(3)[0])
    command.tlast_at = 10
    try:
        model.frame_ascan(command, model.Config())
    except model.StimError:
        return
    raise AssertionError("an A-scan command with beats after its TLAST was accepted")


def test_marked_short_first_ascan_carries_its_mark():
    samples = noise(4, 18)
    commands = [model.ConfigCommand(small_config().word()),
                ascan(0x1000, samples[0], mark=True, kind="short", beats=64)]
    commands += [ascan((0x2000 + 4096 * j) % model.TURN, samples[1 + j]) for j in range(16)]
    commands += [ascan(0x2000, samples[17], mark=True), model.FramesCommand(1), model.StatusCommand()]
    core = model.Core().run(commands)
    frame = core.finished_frames()[0]
    assert frame.s0 == 0x2000 and frame.lines[0].marked and frame.n == 16
    assert core.statuses[-1].framing_errors == 1
    assert core.lines[0].fid == 1


def test_long_ascan_drops_its_line_and_restarts_history():
    samples = noise(5, 4)
    commands = [ascan(0, samples[0]), ascan(100, samples[1]), ascan(200, samples[2], kind="long", beats=150),
                ascan(300, samples[3])]
    core = model.Core().run(commands)
    assert [line.stamp for line in core.lines] == [0, 100, 300]
    assert core.framing_errors == 1
    variance = core.lines[2].values >> 8
    assert not variance.any()


# Compounding

def test_compounding_fills_missing_history_with_current_scan():
    current, previous = noise(6, 2)
    config = model.Config(mean_shift=0, var_shift=0)
    values = model.compound(current, [previous], config)
    stack = np.stack([current, previous, current, current]).astype(np.int64)
    total = stack.sum(axis=0)
    variance = (4 * (stack * stack).sum(axis=0) - total * total) >> 4
    assert np.array_equal(values & 255, np.minimum(total >> 2, 255))
    assert np.array_equal(values >> 8, np.minimum(variance, 255))


def test_compounding_offset_is_exact_before_the_shift():
    current = np.full(model.SAMPLES, 1000, dtype=np.int64)
    values = model.compound(current, [], model.Config(mean_offset=1001, mean_shift=0))
    assert not (values & 255).any()
    values = model.compound(current, [], model.Config(mean_offset=999, mean_shift=1))
    assert ((values & 255) == 0).all()
    values = model.compound(current, [], model.Config(mean_offset=998, mean_shift=1))
    assert ((values & 255) == 1).all()


# Line memory

def test_line_memory_layout_and_reciprocals():
    assert model.slot_location(5, 9) == (3, 68)
    assert model.slot_location(14, 62) == (0, 32 * 7 + 31)
    assert model.reciprocal(0) == model.RECIP_MAX
    assert model.reciprocal(16) == model.RECIP_MAX
    assert model.reciprocal(1024) == 16384
    core = model.Core().run([ascan(0xFF00, noise(7)[0]), ascan(0x0100, noise(8)[0])])
    assert [line.acc for line in core.lines] == [0xFF00, 0x10100]
    assert core.lines[1].interval == 0x200 and core.lines[1].recip == 32768


def test_line_memory_keeps_the_latest_sixteen_lines():
    samples = noise(12, 17)
    core = model.Core().run([ascan(1024 * j, samples[j]) for j in range(17)])
    banks, flops = model.line_memory(core.lines)
    newest = core.lines[16]
    for word in (0, 1, 63):
        bank, address = model.slot_location(0, word)
        packed = banks[bank][address]
        assert [(packed >> (16 * j)) & 0xFFFF for j in range(8)] == newest.values[8 * word:8 * word + 8].tolist()
    assert flops[0]["acc"] == newest.acc and flops[1]["acc"] == core.lines[1].acc


# Geometry

def test_cordic_follows_atan2():
    rng = np.random.default_rng(9)
    x = rng.integers(-1023, 1024, 5000)
    y = rng.integers(-1023, 1024, 5000)
    far = np.hypot(x, y) > 300
    phi, radius = model.cordic(x[far], y[far])
    reference = np.arctan2(y[far], x[far]) * model.TURN / (2 * math.pi)
    error = (phi - reference + model.HALF_TURN) % model.TURN - model.HALF_TURN
    assert np.abs(error).max() < 10
    gain = radius / (16 * np.hypot(x[far], y[far]))
    assert 1.64 < gain.min() and gain.max() < 1.66


def test_correction_is_monotone_with_clamped_table():
    table = (2047, -2047) * 8
    phi = np.arange(model.TURN, dtype=np.int64)
    a = model.frame_angle(phi, table, 0)
    steps = np.diff(a) % model.TURN
    assert (steps < model.HALF_TURN).all()


# Ring walk

def walk_frames():
    tables = (model.ZERO_TABLE, (300, -800, 2047, -2047, 0, 150, -150, 900) * 2)
    for width, r_pix, lines in ((16, 1, 16), (32, 0, 16), (64, 1, 64), (80, 2, 70), (128, 2, 128)):
        for s0 in (0x0000, 0x0400, 0x2000, 0x8001, 0xC3A5):
            for table in tables:
                stamps = [(s0 + round(j * model.TURN / lines)) % model.TURN for j in range(lines)]
                config = model.Config(w8=width // 8, r_pix=r_pix)
                yield model.frame_from_stamps(config, stamps, s0, table)


def test_walk_issues_every_pixel_once():
    for frame in walk_frames():
        _, walks = model.frame_walk(frame)
        assert model.check_coverage(frame.width, walks) == [], (frame.width, frame.s0)

    # Break a walk on purpose to see the check fail
    walks[-1] = walks[-1][1:] + walks[-1][:2]
    assert model.check_coverage(frame.width, walks)


def test_pieces_follow_frame_angle_within_each_ring():
    for frame in walk_frames():
        _, walks = model.frame_walk(frame)
        assert model.check_angle_order(frame, walks) == [], (frame.width, frame.s0)
        assert model.check_piece_lines(frame, model.piece_lines(frame, walks)) == [], (frame.width, frame.s0)

    # Reverse the outer ring to see the check fail
    walks[-1] = walks[-1][::-1]
    assert model.check_angle_order(frame, walks)


def centre_frame(r_pix):
    config = model.Config(w8=12, r_pix=r_pix, r0=105, dscale=13814)
    stamps = [(0x0C02 + round(j * model.TURN / 1000)) % model.TURN for j in range(1000)]
    return model.frame_from_stamps(config, stamps, 0x0C02)


def test_centre_pieces_span_at_most_14_intervals():
    frame = centre_frame(10)
    _, walks = model.frame_walk(frame)
    spans = [span for span in model.piece_lines(frame, walks) if span.enabling is not None]
    assert max(span.intervals for span in spans) <= 14
    assert model.check_piece_lines(frame, spans) == []

    # Show that the rule's R_PIX = 9 leaves tiles of 15 intervals
    frame = centre_frame(9)
    _, walks = model.frame_walk(frame)
    problems = model.check_piece_lines(frame, model.piece_lines(frame, walks))
    assert any("spans 15 line intervals" in problem for problem in problems)


def test_start_search_puts_a_flat_stretch_across_plus_x_first():
    table = (-2046,) + (0,) * 14 + (2047,)
    stamps = [round(j * model.TURN / 32) for j in range(32)]
    frame = model.frame_from_stamps(model.Config(w8=16, r_pix=1), stamps, 0, table)
    assert model.check_frame(frame) == []

    # Check that the last element of a ring that ties with element 0 starts the walk
    rings, walks = model.frame_walk(frame)
    ring = rings[17]
    phi, _ = model.cordic(ring.centres[:, 0], ring.centres[:, 1])
    centre = model.frame_angle(phi, table, 0)
    count = len(centre)
    assert centre[-1] == centre[0]
    assert model.start_element(centre) == count - 1
    assert walks[17][0].element in (count - 2, count - 1)


def test_walk_splits_a_tile_whose_edge_pixel_lies_past_the_start_ray():
    stamps = [(0xFF7E + round(j * model.TURN / 17)) % model.TURN for j in range(17)]
    frame = model.frame_from_stamps(model.Config(w8=11, r_pix=1), stamps, 0xFF7E)
    assert model.check_frame(frame) == []

    # Check that the last tile of ring 11 is split although its corners span little
    rings, walks = model.frame_walk(frame)
    a = model.draw_frame(frame).a.reshape(-1)
    pieces = [piece for piece in walks[13] if piece.split]
    assert [piece.step for piece in pieces] == [0, len(rings[13].pixels)]
    corners = a[rings[13].corners[pieces[0].element]]
    assert corners.max() - corners.min() < model.HALF_TURN
    assert (a[pieces[0].pixels] < 64).all() and pieces[0].pixels.size == 2


def test_window_drops_a_piece_that_needs_more_lines_than_the_slots():
    table = (0, 0, -2047, 2047) + (0,) * 12
    stamps = [round(j * model.TURN / 100) for j in range(100)]
    frame = model.frame_from_stamps(model.Config(w8=2, r_pix=1), stamps, 0, table)
    rings, walks = model.frame_walk(frame)
    issues = model.issue_pieces(frame, walks)

    # Check that every piece is issued once
    assert sorted(issue.piece.pixels[0] for issue in issues) == sorted(
        piece.pixels[0] for pieces in walks for piece in pieces)

    # Check that only the tile of ring 2 that needs 17 lines on its exact span is dropped
    drops = [issue for issue in issues if issue.dropped]
    assert len(drops) == 1
    piece = drops[0].piece
    angles = model.frame_line_angles(frame)
    first = int(np.searchsorted(angles, piece.a_lo, side="right")) - 1
    assert rings[piece.ring].kind == "tile" and rings[piece.ring].m == 2
    assert angles[first + model.SLOTS - 1] <= piece.a_hi
    assert drops[0].newest - drops[0].oldest + 1 == model.SLOTS

    # Check that the image drops exactly that piece's pixels
    image = model.draw_frame(frame)
    expected = np.zeros(frame.width * frame.width, dtype=bool)
    expected[piece.pixels] = True
    assert np.array_equal(image.dropped.reshape(-1), expected)
    assert not image.values.reshape(-1)[piece.pixels].any()
    assert any("spans 15 line intervals" in problem for problem in model.check_frame(frame))

    # Show that a zero table needs no drop
    frame = model.frame_from_stamps(model.Config(w8=2, r_pix=1), stamps, 0)
    assert not model.draw_frame(frame).dropped.any()


def test_zero_pixel_of_a_dropped_piece_counts_as_dropped():
    table = (0, 0, -2047, 2047) + (0,) * 12
    stamps = [round(j * model.TURN / 100) for j in range(100)]
    frame = model.frame_from_stamps(model.Config(w8=2, r_pix=1, r0=300), stamps, 0, table)
    image = model.draw_frame(frame)

    # Check that the four pixels of the dropped tile inside R0 carry the dropped bit
    assert int(image.dropped.sum()) == 16
    assert int((image.zero & image.dropped).sum()) == 4
    assert not image.values[image.dropped].any()


def test_full_window_at_step_one_moves_the_line_zero_hold():
    stamps = [(0x32C0 + round(j * model.TURN / 96)) % model.TURN for j in range(96)]
    frame = model.frame_from_stamps(model.Config(w8=2, r_pix=1), stamps, 0x32C0)
    rings, walks = model.frame_walk(frame)

    # Show that a hold kept on line 0 through the full window drops the tile after the start ray
    fills = []
    held = model.issue_pieces(frame, walks, release_at_full=False, fills=fills)
    assert fills == [[1]]
    drops = [issue.piece for issue in held if issue.dropped]
    assert [(rings[piece.ring].m, piece.step) for piece in drops] == [(2, 1)]
    piece = drops[0]

    # Check that the hold moves to the piece's own wedge, line 6, and that the piece is drawn
    issues = model.issue_pieces(frame, walks)
    assert not any(issue.dropped for issue in issues)
    angles = model.frame_line_angles(frame)
    wedge = int(np.searchsorted(angles, piece.a_lo, side="right")) - 1
    issue = next(issue for issue in issues if issue.piece is piece)
    assert wedge == 6 and (issue.oldest, issue.newest) == (6, 16)
    assert not model.draw_frame(frame).dropped.any()
    assert model.check_frame(frame) == []


# Stamp search and frame close

def test_pixels_past_line_n_use_the_last_wedge_at_full_fraction():
    lines = 16
    stamps = [round(j * (model.TURN - 600) / lines) for j in range(lines)]
    values = [np.zeros(model.SAMPLES, dtype=np.int64)] * lines + [np.full(model.SAMPLES, 0x6464)]
    frame = model.frame_from_stamps(small_config(), stamps, model.TURN - 600, values=values)
    image = model.draw_frame(frame)
    past = (image.a >= model.TURN - 600) & ~image.zero
    assert past.any()
    assert (image.lo[past] == lines - 1).all() and (image.hi[past] == lines).all()
    assert (image.values[past] == 0x6464).all()
    assert not image.dropped.any()


def test_close_drops_only_pixels_after_the_last_line():
    config = small_config(w8=8, r0=3 * 53, dscale=24000, timeout=1024)
    samples = noise(10, 16)
    commands = [model.ConfigCommand(config.word())]
    commands += [ascan(0x2A00 + 4096 * j, samples[j], mark=j == 0) for j in range(16)]
    commands += [model.FramesCommand(1), model.StatusCommand()]
    core = model.Core().run(commands)
    frame = core.finished_frames()[0]
    image = model.draw_frame(frame)
    last = image.a >= 15 * 4096
    assert frame.state == "closed"
    assert np.array_equal(image.dropped, last & ~image.zero)
    assert (last & image.zero).any()
    status = core.statuses[-1]
    assert (status.frames, status.timeouts, status.lines) == (1, 1, 16)
    assert status.dropped == int(image.dropped.sum()) > 0


# Lag search and tables

def record(n, p0, s0):
    stamps = [(s0 + round(j * model.TURN / n)) % model.TURN for j in range(n)]
    rotation = model.Rotation(p0, s0, stamps)
    return model.RotationRecord(n, p0, s0, rotation.bounds()), stamps


def test_expected_line_interpolates_sector_bounds():
    previous, _ = record(1000, 0, 0x0100)
    assert previous.bounds[:3] == [0, 63, 125] and previous.bounds[16] == 1000
    assert model.expected_line(0x0100 + 2048, previous) == 32
    assert model.expected_line(0x0100 + 4096 + 4095, previous) == 125
    assert model.expected_line(0x0100 + 15 * 4096 + 100, previous) == 940


def test_lag_search_takes_first_strictly_smallest_sad():
    previous, stamps = record(40, 100, 0)
    store = model.ProfileStore()
    for count in range(100, 140):
        store.write(count, np.full(model.BINS, 50))
    j0 = model.expected_line(stamps[20], previous)
    store.write(100 + j0 - 1, np.full(model.BINS, 10))
    store.write(100 + j0 + 1, np.full(model.BINS, 10))
    store.write(100 + j0 + 3, np.full(model.BINS, 9))
    profile = np.full(model.BINS, 10)
    assert model.lag_search(140, stamps[20], profile, previous, store) == -1
    store.write(100 + j0 + 3, np.full(model.BINS, 10))
    assert model.lag_search(140, stamps[20], profile, previous, store) == -1
    store.write(100 + j0, np.full(model.BINS, 10))
    assert model.lag_search(140, stamps[20], profile, previous, store) == 0


def test_lag_search_window_limits():
    for n, expected in ((1015, True), (1016, False)):
        previous, stamps = record(n, 0, 0)
        store = model.ProfileStore()
        for count in range(n + 10):
            store.write(count, np.zeros(model.BINS, dtype=np.int64))
        j = 500
        found = model.lag_search(n + j, stamps[j], np.zeros(model.BINS), previous, store)
        assert (found is not None) == expected, n
    previous, stamps = record(40, 0, 0)
    assert model.lag_search(40, stamps[7], np.zeros(model.BINS), previous, model.ProfileStore()) is None


def test_table_finish_rounds_toward_zero_and_clamps():
    table = model.SectorTable()
    table.add(0x0000, -7)
    table.add(0x0FFF, 0)
    table.add(0x1000, 5000)
    table.add(0x2000, 7)
    table.add(0x2001, 0)
    assert table.finish(True)[:4] == (-3, 2047, 3, 0)
    assert table.finish(False) == model.ZERO_TABLE


def block_profiles(first_stamps, second_stamps, previous, seed, width=400):
    # Put block edges only where no line and its expected partner fall on two sides
    forbidden = []
    for stamp in second_stamps:
        j0 = model.expected_line(stamp, previous)
        if 0 <= j0 < len(first_stamps):
            ends = sorted(((stamp - previous.s0) % model.TURN, (first_stamps[j0] - previous.s0) % model.TURN))
            forbidden.append(ends)
    edges = []
    for nominal in range(width, model.TURN - width, width):
        for shift in range(width // 2):
            for edge in (nominal + shift, nominal - shift):
                if all(not low < edge <= high for low, high in forbidden):
                    break
            else:
                continue
            edges.append(edge)
            break
    rng = np.random.default_rng(seed)
    levels = rng.integers(0, 256, (len(edges) + 1, model.BINS))

    def profile(stamp):
        return levels[int(np.searchsorted(edges, (stamp - previous.s0) % model.TURN, side="right"))]
    return profile, len(edges)


def rotation_commands(first_stamps, second_stamps, profile, lag=lambda stamp: 0):
    commands = [model.ConfigCommand(small_config().word())]
    commands += [ascan(stamp, flat_profile_samples(profile(stamp)), mark=j == 0)
                 for j, stamp in enumerate(first_stamps)]
    commands += [ascan(stamp, flat_profile_samples(profile((stamp - lag(stamp)) % model.TURN)), mark=j == 0)
                 for j, stamp in enumerate(second_stamps)]
    commands.append(ascan(second_stamps[0], flat_profile_samples(profile(second_stamps[0])), mark=True))
    return commands


def test_zero_table_when_line_count_changes():
    s0 = 0x0123
    previous, first_stamps = record(1000, 0, s0)
    _, second_stamps = record(1005, 1000, s0)
    profile, edges = block_profiles(first_stamps, second_stamps, previous, 11)
    assert edges > 150

    core = model.Core().run(rotation_commands(first_stamps, second_stamps, profile))
    second = core.lines[1000:2005]
    used = [line for line in second if line.lag is not None]
    sectors = {line.stamp >> 12 for line in used}
    assert len(sectors) == model.SECTORS
    assert all(line.lag == 0 for line in used)
    assert core.frames[2].table == model.ZERO_TABLE

    # Make the catheter lag by four lines in two sectors to see the table move
    def lag(stamp):
        return 262 if 0x5000 <= stamp < 0x7000 else 0
    core = model.Core().run(rotation_commands(first_stamps, second_stamps, profile, lag))
    assert core.frames[2].table != model.ZERO_TABLE


# Runner

def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        started = time.time()
        print(f"test_model: {name} ...", flush=True)
        try:
            test()
        except Exception:
            failed += 1
            traceback.print_exc()
            print(f"test_model: {name} FAILED")
        else:
            print(f"test_model: {name} ok ({time.time() - started:.1f} s)")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
