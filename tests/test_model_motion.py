import functools

import numpy as np
import pytest

from model import motion
from model.binning import bin_frame
from model.motion import changed_tiles, run_list, tile_codes, tile_sums, update_words
from model.scene import NOISE_SIGMA, Scene

CLASSIFY, LOCATE = 0, 1
PHASE_DITHER = {(0, 0): 0, (0, 1): 16, (1, 0): 24, (1, 1): 8}


def direct_code(green, range_bit, row, column):
    dither = PHASE_DITHER[(row & 1, column & 1)]
    return min((green + (dither >> 2 * range_bit)) >> (5 - 2 * range_bit), 7)


def hardware_code(green, range_bit, row, column):
    level = min(4 * green, 255) if range_bit else green
    return min((level + PHASE_DITHER[(row & 1, column & 1)]) >> 5, 7)


def direct_sums(green, range_bit):
    """Tile sums by pixel, tile column from bits 7:5 and tile row from bits 6:3."""
    height, width = green.shape
    sums = np.zeros((-(-height // 8), -(-width // 32)), np.int64)
    for y in range(height):
        for x in range(width):
            sums[y >> 3 & 0xF, x >> 5 & 0x7] += direct_code(int(green[y, x]), range_bit, y, x)
    return sums


def binned_with_green(green):
    green = np.asarray(green, dtype=np.uint8)
    frame = np.zeros(green.shape + (3,), np.uint8)
    frame[:, :, 1] = green
    return frame


def level_frame(count, height=16, width=160):
    """Tile (0, 0) holds `count` pixels of g = 1 at either RANGE, every other pixel g = 0."""
    green = np.zeros((height, width), np.uint8)
    green[:8, :32].flat[:count] = 32
    return binned_with_green(green)


def runs(gate):
    return [frame.number for frame in gate if frame.run]


def records(gate):
    return {frame.number: frame.record for frame in gate if frame.record is not None}


@functools.lru_cache(maxsize=None)
def still_frames(count, seed=3, width=640, height=480):
    scene = Scene(seed, width, height)
    assert scene.kind == "empty"
    return tuple(bin_frame(scene.raw(frame)) for frame in range(count))


def wall(level, frame, seed=7, shape=(480, 640)):
    noise = np.random.default_rng([seed, frame]).normal(0, NOISE_SIGMA, shape)
    return np.clip(np.rint(level + noise), 0, 255).astype(np.uint8)


# CODE

@pytest.mark.parametrize("range_bit", [0, 1])
def test_code_of_every_green_value_and_phase(range_bit):
    values = np.arange(256)
    plane = np.repeat(values, 2)[None, :].repeat(2, axis=0)     # plane[r, 2G + c] = G
    codes = tile_codes(plane, range_bit)

    for row in range(2):
        for column in range(2):
            got = codes[row, column::2]
            assert got.tolist() == [direct_code(g, range_bit, row, column) for g in values]
            assert got.tolist() == [hardware_code(g, range_bit, row, column) for g in values]

    if range_bit:
        assert (codes[:, 2 * 56:] == 7).all()
        assert codes[0, 2 * 55] == 6
    else:
        assert codes[0, 0::2][[31, 32, 63, 64, 223, 224]].tolist() == [0, 1, 1, 2, 6, 7]


@pytest.mark.parametrize("width", [160, 150, 16])
@pytest.mark.parametrize("range_bit", [0, 1])
def test_tile_sums_against_pixels(width, range_bit):
    green = np.random.default_rng(width + range_bit).integers(0, 256, size=(16, width))
    sums = tile_sums(binned_with_green(green), range_bit)
    assert sums.shape == (2, -(-width // 32))
    assert np.array_equal(sums, direct_sums(green, range_bit))


# TILES

def test_narrow_last_tile():
    sums = tile_sums(binned_with_green(np.full((8, 150), 255)), 0)
    assert sums.tolist() == [[1792, 1792, 1792, 1792, 22 * 8 * 7]]

    # A change in the last column alone
    before = np.full((16, 150), 100, np.uint8)
    after = before.copy()
    after[8:16, 140:150] = 200
    gate = run_list([binned_with_green(before)] * 3 + [binned_with_green(after)],
                    first_frame=4, enable=True)
    assert gate[3].changed.tolist() == [[False] * 5, [False] * 4 + [True]]
    assert gate[3].moving and gate[3].record["motion"]

    test_window = tile_sums(binned_with_green(np.full((8, 16), 255)), 0)
    assert test_window.tolist() == [[16 * 8 * 7]]


@pytest.mark.parametrize("height", [8, 120])
def test_height_multiple_of_8_accepted(height):
    assert tile_sums(binned_with_green(np.zeros((height, 160))), 0).shape == (height // 8, 5)


def test_height_not_multiple_of_8_refused():
    with pytest.raises(ValueError, match="multiple of 8"):
        tile_sums(binned_with_green(np.zeros((60, 160))), 0)


# WORDS AND RULE

def test_alias_bound_over_every_sum():
    sums = np.arange(8 * 32 * 7 + 1)
    previous, current = np.meshgrid(sums, sums, indexing="ij")
    difference = current - previous

    for number in (0, 1):
        sign = -1 if number & 1 else 1
        words = np.zeros((2,) + previous.shape, np.int64)
        words, _ = update_words(words, previous, (number - 1) % 65536)
        words, values = update_words(words, current, number)

        assert np.array_equal(values % 2048, sign * difference % 2048)
        assert np.array_equal(words[number & 1] % 2048, sign * current % 2048)
        for shift in range(4):
            threshold = 1 << (4 + shift)
            kept = ~changed_tiles(values, shift)
            assert np.array_equal(kept, (sign * difference >= -threshold)
                                  & (sign * difference < threshold))

            # |D| = T stays unchanged only as -T in even frames and +T in odd ones.
            assert np.abs(difference[kept]).max() == threshold
            assert (difference[kept & (np.abs(difference) == threshold)] == -sign * threshold).all()


@pytest.mark.parametrize("shift", range(4))
@pytest.mark.parametrize("number", [0, 1])
def test_threshold_in_both_parities(shift, number):
    threshold = 1 << (4 + shift)
    even = number % 2 == 0
    expected = {threshold - 1: False, threshold: even, -threshold: not even, -threshold - 1: True}

    for difference, change in expected.items():
        previous = np.array([[500]])
        words = np.zeros((2, 1, 1), np.int64)
        words, _ = update_words(words, previous, number + 1)
        _, values = update_words(words, previous + difference, number)
        assert bool(changed_tiles(values, shift)[0, 0]) == change, difference

    # Bits 10 to 4 + SHIFT of V not all equal
    values = np.arange(-1024, 1024)
    top = (values & 0x7FF) >> (4 + shift)
    ones = 0x7FF >> (4 + shift)
    assert np.array_equal(changed_tiles(values, shift), (top != 0) & (top != ones))


# RUN DECISION

@pytest.mark.parametrize("head_kind", [CLASSIFY, LOCATE])
def test_still_scene_skipped_after_join(head_kind):
    gate = run_list(still_frames(18), enable=True, stream=4, head_kind=head_kind)

    assert runs(gate) == [0, 1, 8, 16]
    assert [frame.moving for frame in gate] == [True] + [False] * 17
    assert max(int(np.abs(frame.values).max()) for frame in gate[1:]) < 32

    skipped = records(gate)
    assert sorted(skipped) == [2, 3, 4, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17]
    for number, record in skipped.items():
        assert record["skipped"] and not record["motion"] and not record["wake"]
        word0 = record["words"][0]
        assert word0 == 4 | head_kind << 9 | 1 << 11 | number << 16
        assert record["words"][1:] == (0, 0, 0)


def test_every_eighth_frame_forced():
    gate = run_list([level_frame(0)] * 40, first_frame=3, enable=True)
    assert runs(gate) == [3, 4, 8, 16, 24, 32, 40]
    assert not any(frame.moving for frame in gate[1:])

    skipped_in_a_row = longest = 0
    for frame in gate:
        skipped_in_a_row = 0 if frame.run else skipped_in_a_row + 1
        longest = max(longest, skipped_in_a_row)
    assert longest == 7


def test_onset_skipped_with_motion_then_run():
    frames = [frame.copy() for frame in still_frames(16)]
    for frame in frames[12:]:
        frame[40:64, 60:100, :] = 230

    gate = run_list(frames, enable=True)
    assert runs(gate) == [0, 1, 8, 13]
    onset = gate[12]
    assert onset.moving and not onset.run
    assert onset.record["motion"] and onset.record["words"][0] >> 12 & 1
    assert onset.changed.sum() >= 2
    assert gate[13].run and not gate[13].moving
    assert not gate[14].run and not gate[14].record["motion"]


@pytest.mark.parametrize("motion_wake, stream_mask, wake", [
    (1 << 2, 0x3F, True), (0, 0x3F, False), (1 << 2, 0x3B, False), (0x3B, 0x3F, False)])
def test_skip_record_wake(motion_wake, stream_mask, wake):
    frames = [level_frame(0)] * 3 + [level_frame(100)] + [level_frame(100)] * 2
    gate = run_list(frames, enable=True, stream=2, motion_wake=motion_wake,
                    stream_mask=stream_mask)

    assert gate[3].record["motion"] and gate[3].record["wake"] == wake
    assert gate[3].record["words"][0] >> 8 & 1 == wake
    assert not gate[2].record["wake"] and not gate[5].record["wake"]


def test_frame_not_whole_forces_next_two():
    frames = [level_frame(0)] * 20
    whole = [True] * 20
    frames[11] = None
    whole[11] = False

    gate = run_list(frames, whole, enable=True)
    assert runs(gate) == [0, 1, 8, 12, 13, 16]
    assert [frame.number for frame in gate if frame.join] == [0, 12]
    assert gate[11].moving and gate[11].record is None
    assert gate[12].moving and gate[12].values is None
    assert not gate[13].moving
    assert sorted(records(gate)) == [2, 3, 4, 5, 6, 7, 9, 10, 14, 15, 17, 18, 19]


def test_frame_number_wrap():
    threshold = 32
    levels = [0, 0, threshold, threshold, 0, 0, 0, threshold] + [threshold] * 8
    gate = run_list([level_frame(level) for level in levels], first_frame=65531, enable=True)

    assert [frame.number for frame in gate][:7] == [65531, 65532, 65533, 65534, 65535, 0, 1]
    assert runs(gate) == [65531, 65532, 0, 3, 8]

    # +T in odd 65533 is kept, -T in odd 65535 and +T in even 2 change.
    assert {number: record["motion"] for number, record in records(gate).items()} == {
        65533: False, 65534: False, 65535: True, 1: False, 2: True,
        4: False, 5: False, 6: False, 7: False, 9: False, 10: False}
    assert all(record["words"][0] >> 16 == number for number, record in records(gate).items())


def test_flat_tile_at_bin_edge():
    frames = [bin_frame(wall(96, frame)) for frame in range(29)]

    # Only the (even, even) phase sits at the edge of codes 2 and 3.
    codes = tile_codes(frames[0][:, :, 1], 0)
    edge = codes[0::2, 0::2]
    assert 0.2 < (edge == 2).mean() < 0.8 and np.isin(edge, (2, 3)).all()
    assert (codes[0::2, 1::2] == 3).all() and (codes[1::2, :] == 3).all()

    gate = run_list(frames, enable=True)
    assert motion.MOTION_SHIFT == 1
    assert not any(frame.moving for frame in gate[1:])
    assert np.std([frame.values for frame in gate[1:]]) < 5.7


def test_gate_off_runs_every_frame():
    frames = [level_frame(0)] * 20
    gate = run_list(frames)
    assert all(frame.run for frame in gate) and not records(gate)
    assert not any(frame.moving for frame in gate[1:])

    # ENABLE seen from frame 10 on
    gate = run_list(frames, enable=[False] * 10 + [True] * 10)
    assert runs(gate) == list(range(10)) + [16]
