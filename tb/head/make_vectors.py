#!/usr/bin/env python3
"""Write the result head bench's images and event files from the bit-exact model."""
import argparse
import os
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model.heads import WAKE_THRESHOLD, classify_head, locate_head, record_words, wakes  # noqa: E402
from model.image import build_image, write_hex  # noqa: E402
from model.motion import skip_record  # noqa: E402
from model.networks import HEAD_LOCATE, network_by_name  # noqa: E402
from model.weights import LayerParameters, Parameters  # noqa: E402

LOCATE = network_by_name("locate")
CLASSIFY = network_by_name("classify")


# IMAGES

def random_parameters(network, rng):
    """Weights and requantizer values that pass the builder; the head reads only the table."""
    layers = [LayerParameters(rng.integers(-127, 128, size=(layer.cout, layer.k, layer.k, layer.cin)),
                              rng.integers(-1000, 1000, size=layer.cout),
                              rng.integers(1, 65536, size=layer.cout),
                              rng.integers(0, 43, size=layer.cout))
              for layer in network.layers]
    return Parameters(network, layers)


def classify_parameters(rng, saturating):
    """Head weights at random with classes 1 and 2 equal, so their logits tie in every frame."""
    parameters = random_parameters(CLASSIFY, rng)
    weights = rng.integers(-128, 128, size=(4, 8))
    weights[2] = weights[1]
    if saturating:
        bias = np.array([-(1 << 30), 1 << 30, 1 << 30, (1 << 30) - 3_000_000])
        weights[0] = -weights[1]
    else:
        bias = rng.integers(-(1 << 18), 1 << 18, size=4)
        bias[2] = bias[1]
    parameters.head_weights = weights.astype(np.int64)
    parameters.head_bias = bias.astype(np.int64)
    return parameters


# EVENT FILES

class Events:
    """Lines the bench plays in order.

    H head_kind engine          header
    W slot frame row hex        one row of the last layer, x-major and channel-minor
    N slot frame layer row n    n pixels of an inner layer with random bytes
    D slot frame delay          frame_done, delay cycles after the line before ends
    C slot                      stream_clear
    G cycles                    idle cycles
    S slot frame motion delay   skip toggle with its frame and verdict, delay cycles on
    K slot frame motion         skip toggle timed to load in the cycle of the slot's last record
    X cycles                    crossing takes each later record this long after its offer
    Z delay cycles              clk_core reset, delay cycles on, held for cycles
    R stream frame w0 w1 w2 w3 note   expected record
    """

    def __init__(self, network, engine, rng, params=None):
        self.network = network
        self.engine = engine
        self.rng = rng
        self.params = params
        self.lines = [f"H {network.head} {engine}"]
        self.records = []
        self.last_slot = None

    def rows(self, slot, frame, last, first=0, end=None):
        end = last.shape[0] if end is None else end
        for row in range(first, end):
            self.lines.append(f"W {slot} {frame} {row} {last[row].astype(np.uint8).tobytes().hex()}")

    def noise(self, slot, frame, pixels=None):
        layer = int(self.rng.integers(0, len(self.network.layers) - 1))
        pixels = int(self.rng.integers(1, 21)) if pixels is None else pixels
        row = int(self.rng.integers(0, self.network.layers[layer].height_out))
        self.lines.append(f"N {slot} {frame & 0xFFFF} {layer} {row} {pixels}")

    def done(self, slot, frame, last, params=None, record=True, delay=None):
        delay = int(self.rng.integers(1, 9)) if delay is None else delay
        self.lines.append(f"D {slot} {frame} {delay}")
        stream = self.engine + 3 * slot
        if self.network.head == HEAD_LOCATE:
            result = locate_head(last, self.network.width, self.network.height)
            note = "cell_{}_{}".format(*result["cell"])
        else:
            result = classify_head(last, params.head_weights, params.head_bias)
            note = f"class_{result['label']}"
        words = record_words(result, self.network.head, stream, frame & 0xFFFF, wake=False)
        if record:
            self.record(stream, frame, words, note)
        self.records.append(result)
        return result

    def record(self, stream, frame, words, note):
        self.lines.append(f"R {stream} {frame & 0xFFFF} " + " ".join(f"{w:08x}" for w in words) +
                          f" {note}")

    def skip(self, slot, frame, motion, delay=0, record=True):
        self.lines.append(f"S {slot} {frame & 0xFFFF} {int(motion)} {delay}")
        if record:
            self.skip_record(slot, frame, motion)

    # The bench times this toggle from the slot's last frame end, so the skip meets the
    # network record loading its slot.
    def collision(self, slot, frame, motion):
        self.lines.append(f"K {slot} {frame & 0xFFFF} {int(motion)}")
        self.skip_record(slot, frame, motion)

    def skip_record(self, slot, frame, motion):
        stream = self.engine + 3 * slot
        words = skip_record(stream, frame & 0xFFFF, motion, self.network.head, wake=False)["words"]
        self.record(stream, frame, words, "skip_moving" if motion else "skip_still")

    # The next frame of a slot starts well after its frame_done, as in the engine.
    def frame(self, slot, frame, last, params=None, record=True):
        if self.last_slot == slot:
            self.lines.append("G 16")
        self.rows(slot, frame, last)
        self.last_slot = slot
        return self.done(slot, frame, last, params or self.params, record)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def grid_shape(network):
    layer = network.layers[-1]
    return layer.height_out, layer.width_out, layer.cout


def random_grid(rng, network, best=None, best_value=None):
    """Every channel at random, objectness below best_value except at the best cell."""
    height, width, channels = grid_shape(network)
    last = rng.integers(-128, 128, size=(height, width, channels))
    if best is not None:
        last[:, :, 0] = rng.integers(-128, best_value, size=(height, width)) if best_value > -128 else -128
        last[best // width, best % width, 0] = best_value
    return last


def place(rng, center, end, target):
    """dx (or dy) and w (or h) that put one end of the box at the unclipped value target."""
    choices = []
    for quarter in range(-32, 32):
        half = center + quarter - target if end == "low" else target - center - quarter
        if 0 <= half <= 255:
            choices.append((quarter, half))
    if not choices:
        raise SystemExit(f"no offset puts the {end} end at {target} from centre {center}")
    quarter, half = choices[int(rng.integers(0, len(choices)))]
    return 4 * quarter + int(rng.integers(0, 4)), half - 128


def extreme_end(center, end):
    return center - 32 - 255 if end == "low" else center + 31 + 255


def clip_frame(rng, network, gx, gy, x_end, x_target, y_end, y_target):
    """A frame whose best cell (gx, gy) puts the chosen box ends at the given raw values."""
    height, width, _ = grid_shape(network)
    pitch = 4 * network.width // width
    last = random_grid(rng, network, gy * width + gx, int(rng.integers(0, 128)))
    cell = last[gy, gx]
    if x_end is not None:
        cell[1], cell[3] = place(rng, pitch * gx + pitch // 2, x_end, x_target)
    if y_end is not None:
        cell[2], cell[4] = place(rng, pitch * gy + pitch // 2, y_end, y_target)
    return last


def targets(network, axis, end, center):
    limit = 4 * (network.width if axis == "x" else network.height) - 1
    if end == "low":
        return [-1, 0, 1, extreme_end(center, end)]
    return [limit + 1, limit, limit - 1, extreme_end(center, end)]


# CASES

def case_every_cell(events, rng):
    network = events.network
    height, width, _ = grid_shape(network)
    frames = [0, 65500]
    for cell in range(height * width):
        slot = cell % 2
        events.frame(slot, frames[slot], random_grid(rng, network, cell, int(rng.integers(-100, 128))))
        frames[slot] = (frames[slot] + 1) & 0xFFFF
    cells = {result["cell"] for result in events.records}
    if len(cells) != height * width:
        raise SystemExit(f"every-cell case reaches {len(cells)} cells")


def case_clip_corners(events, rng):
    network = events.network
    height, width, _ = grid_shape(network)
    pitch = 4 * network.width // width
    frame = 0
    for gx, x_end in ((0, "low"), (width - 1, "high")):
        for gy, y_end in ((0, "low"), (height - 1, "high")):
            x_targets = targets(network, "x", x_end, pitch * gx + pitch // 2)
            y_targets = targets(network, "y", y_end, pitch * gy + pitch // 2)
            for x_target in x_targets:
                for y_target in y_targets:
                    last = clip_frame(rng, network, gx, gy, x_end, x_target, y_end, y_target)
                    events.frame(frame % 2, frame, last)
                    frame += 1

            # Boxes wholly outside the frame, both ends on one limit
            last = random_grid(rng, network, gy * width + gx, 127)
            last[gy, gx, 1:5] = (-128 if x_end == "low" else 127, -128 if y_end == "low" else 127,
                                 -128, -128)
            events.frame(frame % 2, frame, last)
            frame += 1
    boxes = [result["box"] for result in events.records]
    for value in (0, 1, 4 * network.width - 2, 4 * network.width - 1):
        if not any(box[0] == value or box[2] == value for box in boxes):
            raise SystemExit(f"corner case gives no x end at {value}")


def case_clip_edges(events, rng):
    network = events.network
    height, width, _ = grid_shape(network)
    pitch = 4 * network.width // width
    edge = [(gx, gy) for gy in range(height) for gx in range(width)
            if gx in (0, width - 1) or gy in (0, height - 1)]
    frame = 0
    for gx, gy in edge:
        x_end = "low" if gx == 0 else "high" if gx == width - 1 else None
        y_end = "low" if gy == 0 else "high" if gy == height - 1 else None
        x_targets = targets(network, "x", x_end, pitch * gx + pitch // 2) if x_end else [None] * 4
        y_targets = targets(network, "y", y_end, pitch * gy + pitch // 2) if y_end else [None] * 4
        for x_target, y_target in zip(x_targets, y_targets):
            last = clip_frame(rng, network, gx, gy, x_end, x_target, y_end, y_target)
            events.frame(frame % 2, frame, last)
            frame += 1
    raw_hits = {0: 0, 4 * network.width - 1: 0, 4 * network.height - 1: 0}
    for result in events.records:
        x0, y0, x1, y1 = result["box"]
        raw_hits[0] += (x0 == 0) + (y0 == 0)
        raw_hits[4 * network.width - 1] += x1 == 4 * network.width - 1
        raw_hits[4 * network.height - 1] += y1 == 4 * network.height - 1
    if min(raw_hits.values()) == 0:
        raise SystemExit(f"edge case misses a limit: {raw_hits}")


def tie_frame(rng, network, cells, value, others=None):
    height, width, _ = grid_shape(network)
    last = random_grid(rng, network)
    if others is None:
        last[:, :, 0] = rng.integers(-128, value, size=(height, width)) if value > -128 else -128
    else:
        last[:, :, 0] = others
    for cell in cells:
        last[cell // width, cell % width, 0] = value
    return last


def case_tie_first(events, rng):
    network = events.network
    height, width, _ = grid_shape(network)
    cells = height * width
    plan = [
        ([0, cells - 1], 50, None, 0),
        ([0, cells - 1], 127, None, 0),
        ([0, cells - 1], -127, -128, 0),
        (list(range(cells)), 127, None, 0),
        (list(range(cells)), -128, None, 0),
        (list(range(cells)), 0, None, 0),
        ([cells - 2, cells - 1], 127, None, cells - 2),
        ([width - 1, width], 90, None, width - 1),
        ([7 * width - 1, 7 * width], 90, None, 7 * width - 1),
        ([3 * width + 5, 4 * width + 5], 90, None, 3 * width + 5),
        ([12, 13], 90, None, 12),
        ([cells - 1 - width, cells - 1], 127, None, cells - 1 - width),
    ]
    for _ in range(20):
        chosen = sorted(int(c) for c in rng.choice(cells, size=int(rng.integers(2, 6)), replace=False))
        plan.append((chosen, int(rng.integers(-120, 128)), None, chosen[0]))
    frame = 0
    for chosen, value, others, expect in plan:
        last = tie_frame(rng, network, chosen, value, others)
        result = events.frame(frame % 2, frame, last)
        if result["cell"] != (expect % width, expect // width):
            raise SystemExit(f"tie case {chosen}: the model picks {result['cell']}")
        frame += 1

    # A later cell that beats the tie by one, and objectness of both signs
    strict = [
        ({0: 60, 150: 60, cells - 1: 61}, cells - 1),
        ({10: 100, 20: 101, 30: 101}, 20),
        ({0: -1, 150: 0}, 150),
        ({0: 127, 1: -128}, 0),
        ({5: -128, 6: 127}, 6),
        ({0: -2, cells - 1: -1}, cells - 1),
    ]
    for values, expect in strict:
        last = tie_frame(rng, network, [], -127, -128)
        for cell, value in values.items():
            last[cell // width, cell % width, 0] = value
        result = events.frame(frame % 2, frame, last)
        if result["cell"] != (expect % width, expect // width):
            raise SystemExit(f"strict case {values}: the model picks {result['cell']}")
        frame += 1


def case_empty_scene(events, rng):
    network = events.network
    height, width, _ = grid_shape(network)
    frame = 40000
    for index in range(16):
        last = random_grid(rng, network)
        last[:, :, 0] = -128 if index < 8 else rng.integers(-128, 0, size=(height, width))
        result = events.frame(index % 2, frame + index // 2, last)
        if wakes(result, HEAD_LOCATE, events.engine + 3 * (index % 2)) or result["score"] >= WAKE_THRESHOLD:
            raise SystemExit("an empty scene wakes in the model")


def case_extreme_fields(events, rng):
    network = events.network
    height, width, _ = grid_shape(network)
    cells = [0, width - 1, (height - 1) * width, height * width - 1, (height // 2) * width + width // 2]
    frame = 0
    for cell in cells:
        for corner in range(16):
            last = random_grid(rng, network, cell, 127)
            last[cell // width, cell % width, 1:5] = [127 if corner >> bit & 1 else -128 for bit in range(4)]
            events.frame(frame % 2, frame, last)
            frame += 1

    # Offsets about zero, where a truncating shift and an arithmetic one differ
    small = [-128, -127, -126, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 126, 127]
    for index, value in enumerate(small):
        cell = int(rng.integers(0, height * width))
        last = random_grid(rng, network, cell, int(rng.integers(-128, 128)))
        last[cell // width, cell % width, 1:5] = [value, small[-1 - index], small[(index + 5) % 16],
                                                   small[(index + 11) % 16]]
        events.frame(frame % 2, frame, last)
        frame += 1


def case_interleaved(events, rng):
    """Rows of both slots interleaved, with inner-layer rows between, and frame ends of one slot
    while the other is mid-frame."""
    network = events.network
    height, width, _ = grid_shape(network)
    counts = [12, 13]
    frames = [[(65530 + n) & 0xFFFF for n in range(counts[0])], [900 + n for n in range(counts[1])]]
    grids = [[], []]
    for n in range(max(counts)):
        # The partner's objectness is higher at a cell where this slot's is lower, so bytes
        # taken by the wrong slot change the box.
        cell0, cell1 = (int(c) for c in rng.choice(height * width, size=2, replace=False))
        first = random_grid(rng, network, cell0, 100)
        second = random_grid(rng, network, cell1, 120)
        first[cell1 // width, cell1 % width, 0] = -128
        second[cell0 // width, cell0 % width, 0] = -128
        if n % 3 == 2:
            first, second = second, first
        grids[0].append(first)
        grids[1].append(second)

    position = [0, 0]         # (frame index, row) per slot
    row = [0, 0]
    ready = [0, 0]
    step = 0
    while position[0] < counts[0] or position[1] < counts[1]:
        step += 1
        live = [slot for slot in (0, 1) if position[slot] < counts[slot] and ready[slot] <= step]
        if not live:
            events.lines.append("G 16")
            continue
        slot = live[int(rng.integers(0, len(live)))]
        index = position[slot]
        if rng.random() < 0.3:
            events.noise(int(rng.integers(0, 2)), frames[slot][index])
        events.rows(slot, frames[slot][index], grids[slot][index], row[slot], row[slot] + 1)
        row[slot] += 1
        if row[slot] == height:
            events.done(slot, frames[slot][index], grids[slot][index])
            if rng.random() < 0.5:
                events.noise(slot, frames[slot][index] + 1)
            row[slot] = 0
            position[slot] += 1
            ready[slot] = step + 2


def case_stream_clear(events, rng):
    """A slot cleared in mid-frame starts its next frame with nothing kept, while the partner's
    frame runs across the clear."""
    network = events.network
    height, width, _ = grid_shape(network)
    for round_index in range(4):
        stale_cell, new_cell, partner_cell = (int(c) for c in rng.choice(height * width, size=3,
                                                                          replace=False))
        slot = round_index % 2
        partner = 1 - slot
        stale = random_grid(rng, network, stale_cell, 127)
        fresh = random_grid(rng, network, new_cell, 20)
        partner_grid = random_grid(rng, network, partner_cell, 60)
        cut = stale_cell // width + 1 + int(rng.integers(0, height - stale_cell // width))
        cut = min(cut, height - 1)
        base = 100 * round_index

        events.rows(partner, base + 50, partner_grid, 0, height // 2)
        events.rows(slot, base, stale, 0, cut)
        events.lines.append(f"C {slot}")
        events.rows(partner, base + 50, partner_grid, height // 2, height)
        events.done(partner, base + 50, partner_grid)
        events.lines.append("G 16")
        events.frame(slot, base + 1, fresh)
        events.last_slot = None


def case_classify(events, rng, params):
    network = events.network
    height, width, channels = grid_shape(network)
    frames = [7, 65534]
    grids = []
    for index in range(24):
        kind = index % 6
        if kind == 0:
            last = np.full((height, width, channels), 127)
        elif kind == 1:
            last = np.full((height, width, channels), -128)
        elif kind == 2:
            last = np.zeros((height, width, channels), dtype=np.int64)
        elif kind == 3:
            last = np.full((height, width, channels), -128)
            last[:, :, int(rng.integers(0, channels))] = 127
        else:
            last = rng.integers(-128, 128, size=(height, width, channels))
            last += rng.integers(-60, 60, size=channels)
            last = np.clip(last, -128, 127)
        grids.append(last)
    for index, last in enumerate(grids):
        slot = index % 2
        if index % 4 < 2:
            events.frame(slot, frames[slot], last, params)
        else:
            # Rows of the two slots alternate, with inner layers between.
            other = grids[(index + 1) % len(grids)]
            for row in range(height):
                events.rows(slot, frames[slot], last, row, row + 1)
                events.noise(1 - slot, frames[1 - slot])
                if row < height - 1:
                    events.rows(1 - slot, frames[1 - slot], other, row, row + 1)
            events.done(slot, frames[slot], last, params)
            events.rows(1 - slot, frames[1 - slot], other, height - 1, height)
            events.done(1 - slot, frames[1 - slot], other, params)
            frames[1 - slot] = (frames[1 - slot] + 1) & 0xFFFF
            events.last_slot = None
        frames[slot] = (frames[slot] + 1) & 0xFFFF
    labels = [result["label"] for result in events.records]
    print(f"classify: classes {dict((c, labels.count(c)) for c in range(4))}, "
          f"scores {sum(r['score'] in (-(1 << 31), (1 << 31) - 1) for r in events.records)} saturated")


# SKIP RECORDS

def any_grid(events, rng):
    network = events.network
    height, width, _ = grid_shape(network)
    if network.head == HEAD_LOCATE:
        return random_grid(rng, network, int(rng.integers(0, height * width)), int(rng.integers(-100, 128)))
    return rng.integers(-128, 128, size=grid_shape(network))


class Counter:
    """Frame numbers of the two slots, stepped once for every frame, run or skipped."""

    def __init__(self, first):
        self.frames = list(first)

    def take(self, slot):
        frame = self.frames[slot]
        self.frames[slot] = (frame + 1) & 0xFFFF
        return frame


def case_skip(events, rng):
    """Skips of both slots among network frames: one alone to time the head, runs across the
    frame-count wrap, both slots in one cycle, skips beside the partner's rows and frame end, one
    meeting the load of its slot's network record, and skips behind a record that waits."""
    network = events.network
    height = grid_shape(network)[0]
    count = Counter([300, 65530])
    gap = "G 300"

    # A network frame and a skip, each alone on slot 0, so the bench can time both loads
    events.frame(0, count.take(0), any_grid(events, rng))
    events.lines.append(gap)
    events.skip(0, count.take(0), 1)
    events.lines.append(gap)

    # Seven skips of slot 1 in a row, over the wrap, both verdicts
    for index in range(7):
        events.skip(1, count.take(1), index % 3 == 0, int(rng.integers(0, 4)))
        events.lines.append("G 40")

    # Both slots in the same cycle
    events.skip(0, count.take(0), 0, 2)
    events.skip(1, count.take(1), 1, 2)
    events.lines.append("G 100")

    # A skip of slot 1 during the rows of slot 0, another just after slot 0's frame end
    grid = any_grid(events, rng)
    frame = count.take(0)
    events.rows(0, frame, grid, 0, height // 2)
    events.skip(1, count.take(1), 1, 1)
    events.rows(0, frame, grid, height // 2, height)
    events.done(0, frame, grid, events.params)
    events.skip(1, count.take(1), 0, 12)
    events.lines.append(gap)

    # A skip meeting its slot's network record, on each slot
    for slot in (0, 1):
        events.frame(slot, count.take(slot), any_grid(events, rng))
        events.collision(slot, count.take(slot), slot == 0)
        events.lines.append(gap)
    events.last_slot = None

    # Crossing held: slot 1's record is offered and held, slot 0's waits in its slot, and a
    # skip of each slot follows. Slot 0's skip must wait behind its slot's record. The frame
    # ends are a row apart, as the engine gives them.
    events.lines.append("X 3000")
    grids = [any_grid(events, rng), any_grid(events, rng)]
    frames = [count.take(0), count.take(1)]
    for row in range(height):
        events.rows(1, frames[1], grids[1], row, row + 1)
        if row == height - 1:
            events.done(1, frames[1], grids[1], events.params)
        events.rows(0, frames[0], grids[0], row, row + 1)
    events.done(0, frames[0], grids[0], events.params)
    events.lines.append("G 200")
    events.skip(0, count.take(0), 1, 0)
    events.skip(1, count.take(1), 1, 5)
    events.lines.append("G 12000")
    events.lines.append("X 0")

    # Network frames after skips, as at a run frame after a skipped one
    for slot in (1, 0):
        events.frame(slot, count.take(slot), any_grid(events, rng))
    events.lines.append("G 200")


def case_skip_reset(events, rng):
    """Skip toggles meeting clk_core resets: in the synchronizer as the reset asserts, during the
    reset, and with the record waiting for a held crossing. None of them may give a record, and
    skips after each reset must."""
    count = Counter([500, 700])

    def after_reset():
        events.lines.append("X 0")
        events.lines.append("G 20")
        events.skip(0, count.take(0), 1, 0)
        events.skip(1, count.take(1), 0, 3)
        events.lines.append("G 60")

    events.skip(0, count.take(0), 1)
    events.skip(1, count.take(1), 1, 2)
    events.lines.append("G 60")

    # Toggle in the same cycle as the reset, and one cycle before it
    for delay in (1, 2):
        events.skip(0, count.take(0), 1, 0, record=False)
        events.lines.append(f"Z {delay} 30")
        after_reset()

    # Toggle a few cycles before the reset, its record kept from the crossing by a record
    # of the partner that the crossing holds
    for delay in (3, 4, 6, 10, 30):
        events.lines.append("X 100000")
        events.skip(1, count.take(1), 0, 0, record=False)
        events.lines.append("G 10")
        events.skip(0, count.take(0), 1, 0, record=False)
        events.lines.append(f"Z {delay} 30")
        after_reset()

    # Toggles of both slots while the reset is held
    events.skip(0, count.take(0), 1, 20, record=False)
    events.skip(1, count.take(1), 1, 35, record=False)
    events.lines.append("Z 2 60")
    after_reset()

    # A network frame and a skip after the resets
    events.frame(0, count.take(0), any_grid(events, rng))
    events.lines.append("G 300")
    events.skip(0, count.take(0), 0)
    events.lines.append("G 100")


# PARTNER FRAME ENDS

PARTNER_GAP = 40


def case_partner_gap(events, rng):
    """Frame ends of the two slots 1 to 40 cycles apart, in both orders, so that the partner's
    end meets every cycle of a record's computation and of its pipeline. The frame_done port
    carries one end a cycle, so 1 is the closest pair."""
    network = events.network
    frames = [60, 65500]
    for first in (0, 1):
        for gap in range(1, PARTNER_GAP + 1):
            ends = []
            for slot in (first, 1 - first):
                last = any_grid(events, rng)
                frame = frames[slot]
                frames[slot] = (frame + 1) & 0xFFFF
                events.rows(slot, frame, last)
                ends.append((slot, frame, last))

            # Both lines start in the same cycle, so their delays set the gap. A slot's next
            # frame starts well after its frame_done, as in the engine.
            for (slot, frame, last), delay in zip(ends, (1, 1 + gap)):
                events.done(slot, frame, last, events.params, delay=delay)
            events.lines.append(f"G {PARTNER_GAP + 24}")
    if network.head != HEAD_LOCATE:
        labels = [result["label"] for result in events.records]
        print(f"partner gap: classes {dict((c, labels.count(c)) for c in range(4))}")


LOCATE_CASES = {
    "every_cell": case_every_cell,
    "clip_corners": case_clip_corners,
    "clip_edges": case_clip_edges,
    "tie_first": case_tie_first,
    "empty_scene": case_empty_scene,
    "extreme_fields": case_extreme_fields,
    "interleaved": case_interleaved,
    "stream_clear": case_stream_clear,
    "skip": case_skip,
    "skip_reset": case_skip_reset,
    "partner_gap": case_partner_gap,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--engine", type=int, default=1)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    write_hex(os.path.join(args.out, "locate.hex"), build_image(random_parameters(LOCATE, rng)))
    for name, make in LOCATE_CASES.items():
        events = Events(LOCATE, args.engine, np.random.default_rng([args.seed, zlib.crc32(name.encode())]))
        make(events, events.rng)
        events.write(os.path.join(args.out, f"{name}.txt"))
        print(f"{name}: {sum(line.startswith('R ') for line in events.lines)} records")

    for name, saturating in (("classify", False), ("classify_saturating", True)):
        params = classify_parameters(rng, saturating)
        write_hex(os.path.join(args.out, f"{name}.hex"), build_image(params))
        events = Events(CLASSIFY, args.engine, np.random.default_rng([args.seed, zlib.crc32(name.encode())]))
        case_classify(events, events.rng, params)
        events.write(os.path.join(args.out, f"{name}.txt"))
        print(f"{name}: {len(events.records)} records")
        if saturating:
            continue
        for case, make in (("skip_classify", case_skip), ("skip_reset_classify", case_skip_reset),
                           ("partner_gap_classify", case_partner_gap)):
            events = Events(CLASSIFY, args.engine, np.random.default_rng([args.seed, zlib.crc32(case.encode())]),
                            params)
            make(events, events.rng)
            events.write(os.path.join(args.out, f"{case}.txt"))
            print(f"{case}: {sum(line.startswith('R ') for line in events.lines)} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
