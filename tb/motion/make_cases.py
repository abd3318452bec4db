#!/usr/bin/env python3
"""Write the motion bench's stimulus and expected gate results from the bit-exact model."""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import motion  # noqa: E402
from model.binning import bin_frame  # noqa: E402
from model.golden import HREF_START  # noqa: E402
from model.scene import Scene  # noqa: E402

# Lines of a sensor frame slot: VSYNC high, blank before line 0, active, blank after. The
# VSYNC fall that starts the frame is at the start of slot line VSYNC_LINES.
VSYNC_LINES = 3
FRONT_LINES = 3
BACK_LINES = 2
FIRST_ACTIVE = VSYNC_LINES + FRONT_LINES


def line_pclk(width):
    return max(400, 2 * HREF_START + 4 * width)


def pixel_at(active_line, column):
    """Slot position (line, PCLK of the line) of a pixel of the window."""
    return FIRST_ACTIVE + active_line, HREF_START + column


# CODE TABLE
# codes[range][G, row parity, column parity], from the model's own code rule

def code_table(range_bit):
    plane = np.repeat(np.arange(256), 2)[None, :].repeat(2, axis=0)
    return motion.tile_codes(plane, range_bit).reshape(2, 256, 2).transpose(1, 0, 2)


CODES = [code_table(0), code_table(1)]


# RAW PICTURES
# Raw RGGB frames of 4W x 4H bytes. Setting all eight green bytes of a 4 x 4 block to G
# makes the binned green exactly G and leaves red and blue alone.

def random_raw(rng, width, height, top=256):
    return rng.integers(0, top, size=(4 * height, 4 * width), dtype=np.uint8)


def set_green(raw, row, column, level):
    block = raw[4 * row:4 * row + 4, 4 * column:4 * column + 4]
    block[0::2, 1::2] = level
    block[1::2, 0::2] = level


def set_green_area(raw, rows, columns, level):
    for row in rows:
        for column in columns:
            set_green(raw, row, column, level)


def tile_pixels(width, tile_row, tile_column):
    rows = range(8 * tile_row, 8 * tile_row + 8)
    columns = range(32 * tile_column, min(32 * tile_column + 32, width))
    return rows, columns


def sums_of(raw, range_bit):
    return motion.tile_sums(bin_frame(raw), range_bit)


def exact_change(raw, tile, target, range_bit, rng, columns=None, phase=None):
    """A copy of raw whose tile sum differs by exactly target, with every other tile kept.

    Returns None when the chosen pixels cannot give the change.
    """
    height, width = raw.shape[0] // 4, raw.shape[1] // 4
    rows, tile_columns = tile_pixels(width, *tile)
    columns = tile_columns if columns is None else [x for x in tile_columns if x in columns]
    pixels = [(y, x) for y in rows for x in columns if phase is None or (y & 1, x & 1) == phase]
    rng.shuffle(pixels)
    green = bin_frame(raw)[:, :, 1]
    table = CODES[range_bit]
    changed = raw.copy()
    remaining = target
    for y, x in pixels:
        if remaining == 0:
            break
        code = int(table[green[y, x], y & 1, x & 1])
        want = int(np.clip(code + remaining, 0, motion.CODE_MAX))
        if want == code:
            continue
        choices = np.nonzero(table[:, y & 1, x & 1] == want)[0]
        set_green(changed, y, x, int(rng.choice(choices)))
        remaining -= want - code
    if remaining:
        return None
    difference = sums_of(changed, range_bit) - sums_of(raw, range_bit)
    expected = np.zeros_like(difference)
    expected[tile] = target
    assert np.array_equal(difference, expected), (tile, target)
    return changed


# SEGMENTS
# A segment is one generation of the capture unit: frames numbered from its first VSYNC
# fall after a PCLK reset, with one window, RANGE and SHIFT.

class Segment:
    def __init__(self, width, height, range_bit=0, shift=1, lead=0, enable=1, wiggle=0,
                 start="blank"):
        self.width = width
        self.height = height
        self.range_bit = range_bit
        self.shift = shift
        self.lead = lead
        self.enable = enable
        self.wiggle = wiggle
        self.start = start
        self.frames = []            # dict(picture, enable, actions, whole)
        self.gate = None

    def add(self, picture, enable=None, actions=(), whole=True):
        self.frames.append(dict(picture=picture, enable=self.last_enable() if enable is None else enable,
                                actions=list(actions), whole=whole))
        self.gate = None
        return len(self.frames) - 1

    def last_enable(self):
        return self.frames[-1]["enable"] if self.frames else self.enable

    def number(self, index):
        return (self.lead + index) % motion.FRAME_MODULUS

    def evaluate(self, enable):
        binned = [bin_frame(frame["picture"]) if frame["whole"] else None for frame in self.frames]
        whole = [frame["whole"] for frame in self.frames]
        return motion.run_list(binned, whole, first_frame=self.lead, enable=enable,
                               shift=self.shift, range_bit=self.range_bit)

    def results(self):
        if self.gate is None:
            self.gate = (self.evaluate(True), self.evaluate(False))
        return self.gate

    # The next frame that the model skips when ENABLE is set and nothing changes
    def next_quiet(self, parity=None):
        while True:
            self.results()
            index = len(self.frames)
            number = self.number(index)
            previous_moving = self.gate[0][-1].moving if self.frames else True
            previous_join = bool(self.frames) and self.gate[0][-1].join
            if (not previous_moving and not previous_join and number % motion.FORCED_PERIOD
                    and (parity is None or number % 2 == parity)):
                return index
            self.add(self.frames[-1]["picture"])


def write_case(out, name, segments, notes):
    os.makedirs(out, exist_ok=True)
    pictures = []
    index_of = {}

    def picture_index(picture):
        key = id(picture)
        if key not in index_of:
            index_of[key] = len(pictures)
            pictures.append(picture)
        return index_of[key]

    stimulus = [f"# {name}: slot lines VSYNC, front porch, back porch",
                f"timing {VSYNC_LINES} {FRONT_LINES} {BACK_LINES}"]
    expected = ["# segment number whole join run_on run_off moving values"]
    for index, segment in enumerate(segments):
        on, off = segment.results()
        stimulus.append(f"segment {segment.width} {segment.height} {segment.range_bit} {segment.shift} "
                        f"{segment.lead} {segment.enable} {segment.wiggle} {segment.start} "
                        f"{line_pclk(segment.width)} {HREF_START}")
        expected.append(f"segment {index} {segment.width} {segment.height} {segment.range_bit} "
                        f"{segment.shift}")
        for position, frame in enumerate(segment.frames):
            number = segment.number(position)
            stimulus.append(" ".join([f"frame {number} {picture_index(frame['picture'])} {frame['enable']}"]
                                     + frame["actions"]))
            gate = on[position]
            assert off[position].moving == gate.moving and off[position].run
            values = "-" if gate.values is None else ",".join(str(int(v)) for v in gate.values.flat)
            expected.append(f"{index} {number} {int(gate.whole)} {int(gate.join)} {int(gate.run)} "
                            f"{int(off[position].run)} {int(gate.moving)} {values}")

    with open(os.path.join(out, "stimulus.txt"), "w") as handle:
        handle.write("\n".join(stimulus) + "\n")
    with open(os.path.join(out, "motion.txt"), "w") as handle:
        handle.write("\n".join(expected) + "\n")

    # Raw pictures for the sensor and their binned rows for the ring, one line a row
    with open(os.path.join(out, "pictures.hex"), "w") as raw_file, \
            open(os.path.join(out, "binned.hex"), "w") as binned_file:
        for index, picture in enumerate(pictures):
            binned = bin_frame(picture)
            raw_file.write(f"picture {index} {picture.shape[1]} {picture.shape[0]}\n")
            raw_file.write("".join(row.tobytes().hex() + "\n" for row in picture))
            binned_file.write(f"picture {index} {binned.shape[1]} {binned.shape[0]}\n")
            binned_file.write("".join(row.reshape(-1).tobytes().hex() + "\n" for row in binned))

    with open(os.path.join(out, "notes.txt"), "w") as handle:
        handle.write("\n".join(notes) + "\n")
    print(f"{name}: {sum(len(s.frames) for s in segments)} frames in {len(segments)} segments, "
          f"{len(pictures)} pictures; " + "; ".join(notes))


# Event frames are seen through the gate's verdict: a skip record while the frame before is
# quiet, or the run of the frame after otherwise.
def verdict_visible(segment, index):
    on, _ = segment.results()
    return not on[index].run or (index + 1 < len(on) and on[index + 1].number % motion.FORCED_PERIOD)


def place(segment, picture, parity=None, actions=()):
    index = segment.next_quiet(parity)
    segment.add(picture, actions=actions)
    return index


# MOTION_TILES

def tiles_segment(rng, width, height, range_bit, notes):
    segment = Segment(width, height, range_bit=range_bit, shift=1, wiggle=1)
    threshold = 1 << (4 + segment.shift)
    rows, columns = height // 8, -(-width // 32)
    tiles = [(r, c) for r in range(rows) for c in range(columns)]
    counts = dict(exact=0, phase=0, level=0, last_column=0)
    parity = 0

    def event(picture):
        nonlocal parity
        index = place(segment, picture, parity)
        parity ^= 1
        return index

    # Random scene, one tile at a time at the threshold's edges and beyond. With RANGE 1 the
    # scene is kept dark, or nearly every code would stand at 7.
    picture = random_raw(rng, width, height, 256 if range_bit == 0 else 96)
    segment.add(picture)
    segment.add(picture)
    targets = [threshold - 1, threshold, -threshold, -threshold - 1, 3 * threshold, -200, 1]
    for target in targets + [int(rng.integers(-2 * threshold, 2 * threshold + 1)) for _ in range(3)]:
        for _ in range(20):
            changed = exact_change(picture, tiles[int(rng.integers(len(tiles)))], target, range_bit, rng)
            if changed is not None:
                break
        assert changed is not None
        picture = changed
        event(picture)
        counts["exact"] += 1

    # Flat scene, then tiles set to 0, 255, 56, 55, 255 and 0
    level = int(rng.integers(60, 200))
    picture = picture.copy()
    set_green_area(picture, range(height), range(width), level)
    event(picture)
    for value in (0, 255, 56, 55, 255, 0):
        tile = tiles[int(rng.integers(len(tiles)))]
        picture = picture.copy()
        set_green_area(picture, *tile_pixels(width, *tile), value)
        event(picture)
        counts["level"] += 1

    # One dither phase of a tile across its code edge, the others held below theirs
    table = CODES[range_bit]
    for phase in ((0, 0), (0, 1), (1, 0), (1, 1)):
        edges = [g for g in range(1, 256)
                 if table[g, phase[0], phase[1]] != table[g - 1, phase[0], phase[1]]]
        edge = int(rng.choice(edges))
        tile = tiles[int(rng.integers(len(tiles)))]
        rows_of, columns_of = tile_pixels(width, *tile)
        picture = picture.copy()
        set_green_area(picture, rows_of, columns_of, edge - 1)
        event(picture)
        picture = picture.copy()
        parity = 0
        for y in rows_of:
            for x in columns_of:
                if (y & 1, x & 1) == phase:
                    set_green(picture, y, x, edge)
        before, after = sums_of(segment.frames[-1]["picture"], range_bit), sums_of(picture, range_bit)
        assert after[tile] - before[tile] == len(rows_of) * len(columns_of) // 4
        event(picture)
        counts["phase"] += 1

    # A change in the last column of the window alone, both ways, from a tile at 0 or 255
    for target in (threshold + 8, -(threshold + 8)):
        tile = (int(rng.integers(rows)), columns - 1)
        picture = picture.copy()
        set_green_area(picture, *tile_pixels(width, *tile), 0 if target > 0 else 255)
        event(picture)
        picture = exact_change(picture, tile, target, range_bit, rng, columns=[width - 1])
        event(picture)
        counts["last_column"] += 1
    segment.add(picture)

    on, _ = segment.results()
    hidden = [index for index in range(1, len(on)) if on[index].moving and not verdict_visible(segment, index)]
    assert not hidden, hidden
    moving = sum(frame.moving and not frame.join and frame.values is not None for frame in on)
    notes.append(f"{width}x{height} RANGE {range_bit}: {counts}, {moving} moving frames")
    return segment


# A window of one tile column and 15 tile rows, so that every bit of the tile row reaches
# the word address
def tall_segment(rng, notes):
    width, height = 16, 120
    segment = Segment(width, height, wiggle=1)
    threshold = 1 << (4 + segment.shift)
    picture = random_raw(rng, width, height)
    segment.add(picture)
    segment.add(picture)
    parity = 0
    rows = [1, 2, 4, 8, 14, 7, 0, 11, 13]
    for row in rows:
        target = int(rng.choice([threshold, -threshold, threshold + 1, -threshold - 1]))
        picture = exact_change(picture, (row, 0), target, 0, rng)
        place(segment, picture, parity)
        parity ^= 1
    segment.add(picture)
    notes.append(f"{width}x{height}: one change in each of tile rows {rows}")
    return segment


def case_tiles(rng):
    notes = []
    segments = [tiles_segment(rng, width, height, range_bit, notes)
                for width, height in ((160, 16), (150, 16), (16, 8)) for range_bit in (0, 1)]
    segments.append(tall_segment(rng, notes))
    return segments, notes


# MOTION_THRESHOLD

def case_threshold(rng):
    segments, notes = [], []
    width, height = 160, 8
    for shift in range(4):
        segment = Segment(width, height, shift=shift, wiggle=1)
        threshold = 1 << (4 + shift)
        picture = random_raw(rng, width, height)
        segment.add(picture)
        segment.add(picture)
        plan = [(d, p) for d in (threshold - 1, threshold, -threshold, -threshold - 1) for p in (0, 1)]
        rng.shuffle(plan)
        seen = []
        for target, parity in plan:
            for _ in range(40):
                tile = (0, int(rng.integers(5)))
                changed = exact_change(picture, tile, target, 0, rng)
                if changed is not None:
                    break
            assert changed is not None
            picture = changed
            index = place(segment, picture, parity)
            seen.append((target, segment.number(index), segment.results()[0][index].moving))
        segment.add(picture)
        segments.append(segment)
        kept = [f"{d:+d}@{'even' if n % 2 == 0 else 'odd'}:{'moving' if m else 'kept'}" for d, n, m in seen]
        notes.append(f"SHIFT {shift}: " + " ".join(kept))

        # +T must change only in even frames and -T only in odd ones
        for target, number, moving in seen:
            if abs(target) == threshold:
                assert moving == ((target > 0) == (number % 2 == 0)), (shift, target, number)
            else:
                assert moving == (abs(target) > threshold)
    return segments, notes


# MOTION_PERIOD

def still_pictures(seed, width, height, count):
    scene = Scene(seed, 4 * width, 4 * height)
    assert scene.kind == "empty"
    return [scene.raw(frame) for frame in range(count)]


def case_period(rng):
    width, height = 16, 8
    lead = motion.FRAME_MODULUS - 8
    segment = Segment(width, height, lead=lead, enable=1)
    pictures = iter(still_pictures(3, width, height, 200))
    notes = []

    def add(enable=None, actions=()):
        return segment.add(next(pictures), enable=enable, actions=actions)

    # Over the wrap with ENABLE set: join, the next frame, 0 and 8. A tile changes by T or -T
    # in 65,531, 65,533, 65,535, 0 and 2, on the picture before, so that the parity of 65,535
    # (odd) and 0 (even) shows. Neither of those two moves, so 0 runs for its number alone.
    # The other frames there repeat the picture before.
    threshold = 1 << (4 + segment.shift)
    edges = {65531: threshold, 65533: -threshold, 65535: threshold, 0: -threshold, 2: threshold}
    while segment.number(len(segment.frames)) != 12:
        number = segment.number(len(segment.frames))
        if number in edges:
            changed = exact_change(segment.frames[-1]["picture"], (0, 0), edges[number], 0, rng)
            assert changed is not None
            segment.add(changed)
        elif segment.frames:
            segment.add(segment.frames[-1]["picture"])
        else:
            add()
    on = segment.evaluate(True)
    seen = {frame.number: frame.moving for frame in on if frame.number in edges}
    assert seen == {65531: False, 65533: True, 65535: False, 0: False, 2: True}, seen
    assert all(frame.run == (frame.number == 0) for frame in on if frame.number in edges)
    notes.append("at the wrap " + " ".join(f"{edges[n]:+d}@{n}:{'moving' if m else 'kept'}"
                                           for n, m in seen.items()))

    # ENABLE cleared in the middle of a frame, set again in the middle of a later one
    middle = pixel_at(2 * height, 2 * width)
    add(actions=[f"enable:0:{middle[0]}:{middle[1]}"])
    for _ in range(3):
        add(enable=0)
    add(enable=0, actions=[f"enable:1:{middle[0]}:{middle[1]}"])
    add(enable=1)

    # ENABLE changed a few PCLK around the VSYNC fall at the unit's port. Within 3 PCLK either
    # value may be seen, 6 PCLK or more away the order is fixed.
    changes = []
    level = 1
    for offset in (-6, -3, -1, 0, 1, 3, 6, -6, -3, -1, 0, 1, 3, 6):
        # The frame must be one that the gate skips, so that the value seen shows.
        while True:
            index = len(segment.frames)
            number = segment.number(index)
            gate = segment.evaluate(True)
            if (number % motion.FORCED_PERIOD and not gate[-1].moving and not gate[-1].join
                    and (index == 0 or segment.frames[-1]["enable"] == level)):
                break
            add()
        level ^= 1
        seen = 2 if abs(offset) <= 3 else (level if offset < 0 else level ^ 1)
        add(enable=seen, actions=[f"enable:{level}:{VSYNC_LINES}:{offset}"])
        changes.append(f"{offset:+d}->{level}@{segment.number(index)}")
        # The next frame sees the new value whatever this one saw.
        add(enable=level)
    for _ in range(9):
        add()

    on, _ = segment.results()
    runs = [frame.number for frame in on if frame.run]
    notes.append(f"join at {lead}, runs with ENABLE set {runs[:6]}..., changes " + " ".join(changes))
    assert runs[:2] == [lead, lead + 1] and {0, 8, 16, 24, 32, 40, 48} <= set(runs)
    return [segment], notes


# MOTION_REJOIN

def case_rejoin(rng):
    width, height = 160, 16
    segment = Segment(width, height, enable=1)
    pictures = still_pictures(6, width, height, 40)
    notes = []

    # A bright block appears, moves and leaves, each in a frame that is skipped
    def with_block(frame, x0, y0):
        picture = pictures[frame].copy()
        picture[4 * y0:4 * y0 + 24, 4 * x0:4 * x0 + 64] = 230
        return picture

    block = None
    for frame in range(30):
        number = segment.number(len(segment.frames))
        if number in (5, 11, 18):
            block = {5: (20, 2), 11: (90, 6), 18: None}[number]
        picture = pictures[frame] if block is None else with_block(frame, *block)
        segment.add(picture)

    # The stub holds the last four rows of every run frame that a skip follows. It lets them
    # go in the middle of the skipped frame after every other such frame, and keeps them
    # until the rejoin clears the slot after the rest.
    on, _ = segment.results()
    held = []
    for index in range(len(on) - 1):
        if on[index].run and not on[index + 1].run:
            segment.frames[index]["actions"].append("hold")
            if len(held) % 2:
                line = pixel_at(2 * height, 0)[0]
                segment.frames[index + 1]["actions"].append(f"release:{line}")
            held.append(on[index].number)
    rejoins = [frame.number for previous, frame in zip(on, on[1:]) if frame.run and not previous.run]
    notes.append(f"runs {[f.number for f in on if f.run]}, rejoins after a skip {rejoins}, held after {held}")
    assert len(rejoins) >= 4 and len(held) >= 4
    assert any(f.moving and not f.run for f in on), "no moving skipped frame"
    return [segment], notes


# MOTION_RESETS

def case_resets(rng):
    width, height = 16, 8
    pictures = iter(still_pictures(9, width, height, 400))
    segments = [Segment(width, height, enable=1)]
    notes = []
    records = 0         # skip records so far, for the toggle's value at each PCLK reset
    toggle_high = 0

    def current():
        return segments[-1]

    def records_before(segment, index):
        return records + sum(1 for frame in segment.results()[0][:index] if frame.record is not None)

    # Disturbances: (kind, frame parity, group cycle)
    plan = [("pclk", p, c) for p in (0, 1) for c in range(4)]
    plan += [("core", p, c) for p in (0, 1) for c in range(4)]
    plan += [("drop", 0, 0), ("drop", 1, 0)]
    order = [plan[i] for i in rng.permutation(len(plan))]
    pclk = [item for item in order if item[0] == "pclk"]
    others = [item for item in order if item[0] != "pclk"]
    sequence = []
    while pclk or others:
        if others:
            sequence.append(others.pop())
        if pclk:
            sequence.append(pclk.pop())

    pclk_resets = 0
    for kind, parity, cycle in sequence:
        segment = current()
        if not segment.frames:
            segment.add(next(pictures))
        index = segment.next_quiet(parity)

        # Every other PCLK reset meets the skip toggle high, so that a toggle cleared by the
        # reset would show.
        if kind == "pclk":
            want = pclk_resets % 2 == 0
            for _ in range(16):
                if (records_before(segment, index) % 2 == 1) == want:
                    break
                segment.add(segment.frames[-1]["picture"])
                index = segment.next_quiet(parity)
            toggle_high += records_before(segment, index) % 2
            pclk_resets += 1

        row = int(rng.integers(height // 4))
        active = 4 * row + 3
        column = 4 * int(rng.integers(1, width - 1)) + cycle
        line, pclk_column = pixel_at(active, column)
        number = segment.number(index)
        if kind == "pclk":
            records = records_before(segment, index)
            segment.add(next(pictures), actions=[f"pclk_reset:{line}:{pclk_column}"], whole=False)
            segments.append(Segment(width, height, enable=1, start="cut"))
            notes.append(f"PCLK reset in frame {number} at line {active} PCLK {pclk_column}")
        elif kind == "core":
            segment.add(next(pictures), actions=[f"core_reset:{line}:{pclk_column}", "errors:4"],
                        whole=False)
            notes.append(f"clk_core reset in frame {number} at line {active} PCLK {pclk_column}")
        else:
            segment.add(next(pictures), actions=[f"short_line:{active}", "errors:1"], whole=False)
            notes.append(f"short line {active} in frame {number}")

        # The join and the run after it, then one more frame before the next disturbance
        follow = current()
        for _ in range(3):
            follow.add(next(pictures))

    notes.append(f"the skip toggle stands high at {toggle_high} of 8 PCLK resets")
    assert toggle_high >= 4
    for segment in segments:
        on, _ = segment.results()
        for previous, frame in zip(on, on[1:]):
            if not previous.whole:
                assert frame.join and frame.run
        for first, second in zip(on, on[1:]):
            if first.join:
                assert second.run
    return segments, notes


CASES = dict(tiles=case_tiles, threshold=case_threshold, period=case_period, rejoin=case_rejoin,
             resets=case_resets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for index, name in enumerate(args.cases):
        rng = np.random.default_rng([args.seed, index])
        segments, notes = CASES[name](rng)
        write_case(os.path.join(args.out, name), name, segments, notes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
