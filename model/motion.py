import dataclasses

import numpy as np

from .heads import WAKE_STREAM_MASK, record_words
from .networks import HEAD_CLASSIFY

TILE_WIDTH = 32
TILE_HEIGHT = 8
CODE_MAX = 7
WORD_MODULUS = 1 << 11
FRAME_MODULUS = 1 << 16
FORCED_PERIOD = 8
SKIPPED_BIT = 11
MOTION_BIT = 12

# Reset values of MOTION_CONTROL
MOTION_ENABLE = False
MOTION_SHIFT = 1
MOTION_RANGE = 0
MOTION_WAKE = 0

# Dither by binned (row parity, column parity)
DITHER = np.array([[0, 16], [24, 8]])

ZERO_RESULT = dict(label=0, score=0, logit=0, logit0=0, box=(0, 0, 0, 0))


# TILE CODE AND SUMS

def tile_codes(green, range_bit):
    """Code g of every binned green byte (H, W), with the dither of its position."""
    green = np.asarray(green, dtype=np.int64)
    rows, columns = np.indices(green.shape)
    dither = DITHER[rows & 1, columns & 1] >> (2 * range_bit)
    return np.minimum((green + dither) >> (5 - 2 * range_bit), CODE_MAX)


def tile_grid(width, height):
    """Tile rows and columns of a binned window, the last column narrower if need be."""
    # The store bound refuses such an image, because its last tile row would
    # never reach its last line and never be judged.
    if height % TILE_HEIGHT:
        raise ValueError(f"H_in {height} is not a multiple of {TILE_HEIGHT}")
    return height // TILE_HEIGHT, -(-width // TILE_WIDTH)


def tile_sums(binned, range_bit):
    """Sum S of g over every tile of a binned frame (H, W, 3), as [tile row, tile column]."""
    green = np.asarray(binned)[:, :, 1]
    height, width = green.shape
    rows, columns = tile_grid(width, height)
    codes = np.zeros((rows * TILE_HEIGHT, columns * TILE_WIDTH), np.int64)
    codes[:, :width] = tile_codes(green, range_bit)
    return codes.reshape(rows, TILE_HEIGHT, columns, TILE_WIDTH).sum(axis=(1, 3))


# WORDS AND RULE

def signed_word(word):
    return np.where(word >= WORD_MODULUS // 2, word - WORD_MODULUS, word)


def update_words(words, sums, number):
    """Both words of every tile after frame `number`, as [entry, tile row, tile column], and V.

    The own word is entry `number mod 2`. Sums are added in an even frame and
    subtracted in an odd one, so the other word ends at D or -D.
    """
    own = number & 1
    step = -sums if own else sums
    words = words.copy()
    words[1 - own] = (words[1 - own] + step) % WORD_MODULUS
    words[own] = step % WORD_MODULUS
    return words, signed_word(words[1 - own])


def changed_tiles(values, shift):
    # V = -T is kept, so a kept tile has |D| <= T rather than |D| < T. D = -T
    # stays unchanged in even frames and D = +T in odd ones.
    threshold = 1 << (4 + shift)
    return (values < -threshold) | (values >= threshold)


# SKIP RECORD

def skip_wakes(motion, stream, motion_wake=MOTION_WAKE, stream_mask=WAKE_STREAM_MASK):
    """Wake rule of a skip record, without the class and score rules."""
    return bool(motion) and bool(motion_wake >> stream & 1) and bool(stream_mask >> stream & 1)


def skip_record(stream, number, motion, head_kind, wake):
    words = list(record_words(ZERO_RESULT, head_kind, stream, number, wake))
    words[0] |= 1 << SKIPPED_BIT | int(motion) << MOTION_BIT
    return dict(skipped=True, motion=bool(motion), label=0, wake=wake, words=tuple(words))


# RUN LIST

@dataclasses.dataclass
class GateFrame:
    number: int                 # frame counter, mod 2^16
    join: bool                  # the stream joins at this frame's VSYNC fall
    whole: bool
    run: bool
    moving: bool
    values: object = None       # V of every tile, None without a reference
    changed: object = None
    record: object = None       # fields of the skip record, None unless skipped and whole


def run_list(frames, whole=None, first_frame=0, enable=MOTION_ENABLE, shift=MOTION_SHIFT,
             range_bit=MOTION_RANGE, stream=0, head_kind=HEAD_CLASSIFY,
             motion_wake=MOTION_WAKE, stream_mask=WAKE_STREAM_MASK):
    """The gate's verdict and run decision for every frame of one stream.

    `frames` holds binned frames (H, W, 3) of consecutive frame numbers from
    `first_frame`. A frame that is not whole (dropped, or cut by a reset) may
    be None. `enable` is the ENABLE bit seen at each VSYNC fall, or one value
    for all. The stream joins at the first frame and after every frame that is
    not whole.
    """
    count = len(frames)
    whole = [True] * count if whole is None else [bool(item) for item in whole]
    enable = np.broadcast_to(np.asarray(enable, dtype=bool), (count,))
    words = None
    previous_whole = False
    previous_moving = True
    gate = []
    for index, (binned, captured) in enumerate(zip(frames, whole)):
        number = (first_frame + index) % FRAME_MODULUS
        join = not previous_whole

        # VERDICT
        # The words are left as they were by a frame that is not whole. Such a
        # frame and the one after it have no reference, so V is not used.
        values = changed = None
        if captured:
            sums = tile_sums(binned, range_bit)
            if words is None:
                words = np.zeros((2,) + sums.shape, np.int64)
            words, candidate = update_words(words, sums, number)
            if previous_whole:
                values = candidate
                changed = changed_tiles(values, shift)

        # The gate has no settable tile count, so one changed tile moves the frame.
        moving = changed is None or bool(changed.any())

        # RUN DECISION
        # A run frame after skipped ones rejoins the engine, but it is no join
        # here, or every run after a skip would force the next frame as well.
        run = join or not enable[index] or previous_moving or number % FORCED_PERIOD == 0

        record = None
        if captured and not run:
            wake = skip_wakes(moving, stream, motion_wake, stream_mask)
            record = skip_record(stream, number, moving, head_kind, wake)
        gate.append(GateFrame(number, join, captured, run, moving, values, changed, record))
        previous_whole, previous_moving = captured, moving
    return gate
