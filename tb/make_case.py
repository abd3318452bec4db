#!/usr/bin/env python3
"""Write testbench cases that the model's own case command does not cover."""
import argparse
import dataclasses
import os
import sys
from unittest import mock

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.arith import SAT27_HIGH, SAT27_LOW, convolve  # noqa: E402
from model.binning import to_activation  # noqa: E402
from model.golden import (add_gate_options, frame_timing, gate_from_args, hex_row,  # noqa: E402
                          run_frame, scenes_from_args, write_case)
from model.heads import record_words, wakes  # noqa: E402
import model.image  # noqa: E402
from model.image import build_image, hex_bytes, write_hex  # noqa: E402
from model.networks import (HEAD_CLASSIFY, HEAD_LOCATE, HEAD_NAMES, TEST_ROWS,  # noqa: E402
                            bound_violations, check_bounds,
                            make_network, network_by_name)
from model.scene import Scene, StillScene  # noqa: E402
from model.weights import LayerParameters, Parameters, team_parameters  # noqa: E402

SAT_HIGH = (1 << 31) - 1
SAT_LOW = -(1 << 31)


# SATURATION PARAMETERS

def saturation_channel(rng, pattern, taps):
    """Bias, M and n of one output channel, by pattern number."""
    if pattern == 0:
        return SAT_HIGH, 65535, 42            # acc + b clamps at 2^26 - 1
    if pattern == 1:
        return SAT_LOW, 65535, 0              # clamps at -2^26, product of 43 bits
    if pattern == 2:
        return 0, 65535, 1                    # int8 clamp at both ends
    if pattern == 3:
        return (1 << 26) - 1 - 127 * 128 * taps // 4, 1, 19
    if pattern == 4:
        return -(1 << 26) + 127 * 128 * taps // 4, 1, 19
    if pattern == 5:
        return SAT_LOW, 32768, 42             # exact half, rounds up to 0
    if pattern == 6:
        return int(rng.integers(-50000, 50000)), 65535, int(rng.integers(20, 27))
    return int(rng.integers(-(1 << 20), 1 << 20)), int(rng.integers(1, 65536)), \
        int(rng.integers(14, 24))


def saturation_parameters(network, seed):
    rng = np.random.default_rng(seed)
    layers = []
    for layer in network.layers:
        shape = (layer.cout, layer.k, layer.k, layer.cin)
        sign = rng.choice([-1, 1], size=shape)
        weights = np.where(rng.random(shape) < 0.8, 127 * sign,
                           rng.integers(-127, 128, size=shape)).astype(np.int64)

        # Channels of one sign everywhere give the largest accumulators.
        weights[0] = 127
        weights[1 % layer.cout] = -127
        patterns = [saturation_channel(rng, o % 8, layer.taps) for o in range(layer.cout)]
        bias, mult, shift = (np.array(values, dtype=np.int64) for values in zip(*patterns))
        layers.append(LayerParameters(weights, bias, mult, shift))
    parameters = Parameters(network, layers)
    parameters.head_weights = rng.integers(-128, 128, size=(4, 8)).astype(np.int64)
    parameters.head_bias = rng.integers(-(1 << 20), 1 << 20, size=4).astype(np.int64)
    return parameters


def saturation_frames(network, count, seed):
    """Raw frames whose binned values sit at 0 and 255, with some at random."""
    rng = np.random.default_rng(seed)
    height, width = 4 * network.height, 4 * network.width
    frames = []
    for index in range(count):
        if index % 3 == 0:
            blocks = rng.choice([0, 255], size=(network.height, network.width))
            raw = np.kron(blocks, np.ones((4, 4), dtype=np.int64))
        elif index % 3 == 1:
            raw = np.full((height, width), 255 if index % 2 else 0)
        else:
            raw = rng.integers(0, 256, size=(height, width))
        frames.append(raw.astype(np.uint8))
    return frames


def write_frames_case(out, parameters, streams, frames, seed):
    """A case folder in the model's format, from given raw frames."""
    network = parameters.network
    os.makedirs(out, exist_ok=True)
    write_hex(os.path.join(out, "image.hex"), build_image(parameters))
    with open(os.path.join(out, "rows.txt"), "w") as rows, \
            open(os.path.join(out, "records.txt"), "w") as records:
        sensors = {stream: open(os.path.join(out, f"sensor{stream}.hex"), "wb")
                   for stream in streams}
        try:
            for frame, raw in enumerate(frames):
                for stream in streams:
                    data = raw if stream % 2 == 0 else raw[:, ::-1].copy()
                    sensors[stream].write(hex_bytes(data))
                    binned, outputs, result = run_frame(parameters, data)
                    lines = [f"B {stream} {frame} {row} {binned.shape[1] * 3} {hex_row(binned[row])}"
                             for row in range(binned.shape[0])]
                    for layer, output in zip(network.layers, outputs):
                        lines += [f"L {stream} {frame} {layer.index} {row} {layer.row_bytes} "
                                  f"{hex_row(output[row])}" for row in range(layer.height_out)]
                    rows.write("\n".join(lines) + "\n")
                    wake = wakes(result, network.head, stream)
                    words = record_words(result, network.head, stream, frame, wake)
                    records.write(f"{stream} {frame} " + " ".join(f"{w:08x}" for w in words) + "\n")
        finally:
            for handle in sensors.values():
                handle.close()
    settings = dict(network=network.name, head="classify", streams=",".join(map(str, streams)),
                    first_frame=0, last_frame=len(frames) - 1,
                    window_width=4 * network.width, window_height=4 * network.height,
                    **frame_timing(network), seed=seed, weight_seed=seed)
    with open(os.path.join(out, "case.txt"), "w") as handle:
        handle.writelines(f"{key} {value}\n" for key, value in settings.items())


def saturation_report(parameters, frames):
    """Counts of outputs at each limit, so the case is seen to reach them."""
    network = parameters.network
    clamped_high = clamped_low = sat_high = sat_low = 0
    for raw in frames:
        binned, outputs, _ = run_frame(parameters, raw)
        inputs = [to_activation(binned)] + outputs[:-1]
        for layer, params, act, output in zip(network.layers, parameters.layers, inputs, outputs):
            total = convolve(act, params.weights, layer.stride) + params.bias
            sat_high += int(np.sum(total > SAT27_HIGH))
            sat_low += int(np.sum(total < SAT27_LOW))
            clamped_high += int(np.sum(output == 127))
            clamped_low += int(np.sum(output == -128))
    print(f"saturation case: acc + b above 2^26 - 1: {sat_high}, below -2^26: {sat_low}, "
          f"outputs at 127: {clamped_high}, at -128: {clamped_low}")
    if min(sat_high, sat_low, clamped_high, clamped_low) == 0:
        raise SystemExit("saturation case misses a limit")


# RGB PASS-RATE NETWORK

def rgb_network(head=HEAD_CLASSIFY):
    """A 160x8 input, so each layer 0 row is 80 passes of 27 cycles."""
    network = make_network("rgb", head, 160, 8, [
        (3, 2, 32, True, 3),
        (1, 1, 8, False, None),
    ])
    check_bounds(network)
    return network


def gate_report(summary):
    """Runs and skips per stream of a gate case, which must show both."""
    skipped = [item for item in summary if item[3].get("skipped")]
    if not skipped:
        return
    for stream in sorted({item[0] for item in summary}):
        marks = "".join("s" if item[3].get("skipped") else "r" for item in summary if item[0] == stream)
        print(f"stream {stream}: run list {marks}")
    if len(skipped) == len(summary):
        raise SystemExit("gate case has no run frame")


# SHORT-FRAME CASES FOR THE TOP-LEVEL BENCH

def tiny_network(head=HEAD_CLASSIFY):
    """A 16x8 input through two layers, so that frames can be short and many."""
    network = make_network("tiny", head, 16, 8, [
        (3, 2, 32, True, 3),
        (1, 1, 8, False, None),
    ])
    check_bounds(network)
    return network


def pointwise_network(head=HEAD_CLASSIFY):
    """A 16x8 input whose layer 0 is 1x1 with stride 2, so each of its output rows releases
    two input rows, the second of them not yet written."""
    network = make_network("pointwise", head, 16, 8, [
        (1, 2, 32, True, 2),
        (1, 1, 8 if head == HEAD_LOCATE else 4, False, None),
    ])
    check_bounds(network)
    return network


def narrow_network(head=HEAD_CLASSIFY):
    """A 4x8 input through two 1x1 stride-2 layers, so that the last row of the last layer is
    one pixel, a task of about 33 cycles, and the frame ends of two streams that arrive
    together reach the head about that far apart."""
    network = make_network("narrow", head, 4, 8, [
        (1, 2, 32, True, 2),
        (1, 2, 8 if head == HEAD_LOCATE else 4, False, None),
    ])
    check_bounds(network)
    return network


def narrow_s1_network(head=HEAD_CLASSIFY):
    """A 4x8 input whose layer 0 is 1x1 with stride 1, so that each input row is released soon
    after it is written and the ring is empty whenever a row starts."""
    network = make_network("narrow_s1", head, 4, 8, [
        (1, 1, 32, True, 2),
        (1, 1, 8 if head == HEAD_LOCATE else 4, False, None),
    ])
    check_bounds(network)
    return network


def narrow_parameters(network, seed):
    """Weights at random, because the team's calibration scenes do not fit a 16-pixel window,
    and head weights at random so that the records of two streams differ. A pool of two
    pixels stays below 2^17 in a logit, so the biases are kept small enough that the class
    follows the scene."""
    parameters = random_parameters(network, seed)
    rng = np.random.default_rng(seed)
    weights = rng.integers(-128, 128, size=(4, 8)).astype(np.int64)
    weights[:, network.layers[-1].cout:] = 0
    parameters.head_weights = weights
    parameters.head_bias = rng.integers(-(1 << 12), 1 << 12, size=4).astype(np.int64)
    return parameters


def shorten_lines(out, line_pclk, href_start, pclk_hz=None):
    """Rewrite the case's line timing, keeping the window and the frame's line count."""
    path = os.path.join(out, "case.txt")
    with open(path) as handle:
        lines = handle.read().splitlines()
    changed = {"line_pclk": line_pclk, "href_start": href_start}
    if pclk_hz is not None:
        changed["pclk_hz"] = pclk_hz
    lines = [f"{line.split()[0]} {changed[line.split()[0]]}" if line.split()[0] in changed else line
             for line in lines]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def head_saturation_parameters(seed):
    """Team weights for the test network with head biases at the builder's limit, so that a
    score of about 2^31 is saturated whenever the pooled term adds to it."""
    network = network_by_name("test")
    parameters, _ = team_parameters(network, seed)
    rng = np.random.default_rng(seed)
    weights = rng.choice([-127, 127], size=(4, 8)).astype(np.int64)
    weights[0] = -weights[1]
    weights[:, network.layers[-1].cout:] = 0
    parameters.head_weights = weights
    parameters.head_bias = np.array([-(1 << 30), 1 << 30, (1 << 30) - 500_000, -(1 << 30)],
                                    dtype=np.int64)
    return parameters


def head_saturation_report(out):
    """Counts of saturated and exact scores, so the case is seen to reach the limit."""
    saturated = exact = 0
    with open(os.path.join(out, "records.txt")) as handle:
        for line in handle:
            score = int(line.split()[3], 16)
            if score == 0x7FFFFFFF:
                saturated += 1
            else:
                exact += 1
    print(f"head saturation case: {saturated} scores saturated, {exact} exact")
    if saturated == 0 or exact == 0:
        raise SystemExit("head saturation case misses the limit or has nothing below it")


# LOCATE IMAGE WITHOUT OBJECTS

def locate_empty_parameters(seed):
    """Team weights for the test network with the locate head, with the objectness bias at the
    int32 minimum, so that objectness is -128 in every cell of every frame."""
    parameters, _ = team_parameters(network_by_name("test", "locate"), seed)
    last = parameters.layers[-1]
    last.bias[0] = SAT_LOW
    last.mult[0] = 65535
    last.shift[0] = 16
    return parameters


def locate_empty_report(summary, seed):
    """No record may wake or score above -128, although the same scenes wake with the team
    weights."""
    team, _ = team_parameters(network_by_name("test", "locate"), seed)
    network = team.network
    team_wakes = 0
    for stream, frame, _, _, _ in summary:
        raw = Scene(seed + stream, 4 * network.width, 4 * network.height).raw(frame)
        team_wakes += wakes(run_frame(team, raw)[2], HEAD_LOCATE, stream)
    scores = {item[3]["score"] for item in summary}
    woken = sum(item[4] for item in summary)
    print(f"locate empty case: scores {sorted(scores)}, {woken} of {len(summary)} records wake, "
          f"{team_wakes} with the team weights")
    if woken or scores != {-128} or team_wakes == 0:
        raise SystemExit("locate empty case wakes, scores above -128, or holds no scene that wakes")


# IMAGES THAT THE LOADER MUST REFUSE

def random_parameters(network, seed):
    rng = np.random.default_rng(seed)
    layers = [LayerParameters(rng.integers(-127, 128, size=(layer.cout, layer.k, layer.k, layer.cin)),
                              rng.integers(-1000, 1000, size=layer.cout), np.full(layer.cout, 20000),
                              np.full(layer.cout, 22))
              for layer in network.layers]
    return Parameters(network, layers)


def overlap_network():
    """Three layers on a 16x8 input, with layer 1's ring moved 256 bytes back into layer 0's."""
    network = make_network("overlap", HEAD_CLASSIFY, 16, 8, [
        (3, 2, 32, True, 3),
        (1, 1, 32, True, 1),
        (1, 1, 8, False, None),
    ])
    first, second = network.layers[0], network.layers[1]
    moved = dataclasses.replace(second, ring_base=first.ring_base + first.ring_bytes - 256)
    return dataclasses.replace(network, layers=(first, moved) + network.layers[2:])


def tail_network():
    """A 160x8 input whose two 3x3 layers keep every row in the tail, 4.8 M MAC."""
    return make_network("tail", HEAD_CLASSIFY, 160, 8, [
        (3, 1, 32, True, 3),
        (3, 1, 32, True, 1),
        (1, 1, 8, False, None),
    ])


def pitch_network():
    """A 14x8 input on a 4x2 grid, so the cell pitch is 14 in x and 16 in y."""
    return make_network("pitch", HEAD_LOCATE, 14, 8, [
        (3, 2, 32, True, 2),
        (1, 2, 8, False, None),
    ])


def write_refused_images(out, seed):
    """One image per fault, built with the builder's own bound check turned off."""
    os.makedirs(out, exist_ok=True)
    cases = {"overlap": overlap_network(), "tail": tail_network(), "pitch": pitch_network()}
    for name, network in cases.items():
        found = bound_violations(network)
        if len(found) != 1:
            raise SystemExit(f"{name} image breaks {len(found)} rules, not one: {found}")
        with mock.patch.object(model.image, "check_bounds", lambda network: None):
            image = build_image(random_parameters(network, seed))
        write_hex(os.path.join(out, f"{name}.hex"), image)
        print(f"{name}.hex: {len(image)} bytes, {found[0]}")


# CORRUPTED COPIES FOR THE SELF-TEST

def corrupt_copy(source, out, what):
    """Copy a case and flip one byte: in one layer row, or in the weight image."""
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(source):
        with open(os.path.join(source, name)) as handle:
            text = handle.read()
        if what == "row" and name == "rows.txt":
            lines = text.splitlines()
            index = next(i for i, line in enumerate(lines) if line.startswith("L ") and
                         line.split()[3] == "2" and line.split()[4] == "3")
            fields = lines[index].split()
            data = bytearray.fromhex(fields[6])
            data[7] ^= 0x01
            fields[6] = data.hex()
            lines[index] = " ".join(fields)
            text = "\n".join(lines) + "\n"
        if what == "binned" and name == "rows.txt":
            lines = text.splitlines()
            index = next(i for i, line in enumerate(lines) if line.startswith("B 3 1 5 "))
            fields = lines[index].split()
            data = bytearray.fromhex(fields[5])
            data[10] ^= 0x04
            fields[5] = data.hex()
            lines[index] = " ".join(fields)
            text = "\n".join(lines) + "\n"
        if what == "crc" and name == "image.hex":
            lines = text.splitlines()
            lines[100] = f"{int(lines[100], 16) ^ 0x80:02x}"
            text = "\n".join(lines) + "\n"
        with open(os.path.join(out, name), "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["saturation", "rgb", "tiny", "pointwise", "narrow", "narrow_s1",
                                         "head_saturation", "flipped", "flipped_binned", "bad_crc",
                                         "refused", "locate_empty"])
    parser.add_argument("--head", choices=["classify", "locate"], default="classify",
                        help="head of the rgb, tiny, pointwise and narrow networks")
    parser.add_argument("--source", help="case to copy for flipped and bad_crc")
    parser.add_argument("--streams", default="0,3")
    parser.add_argument("--frames", type=int, default=3)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out", required=True)
    add_gate_options(parser)
    args = parser.parse_args()
    streams = []
    for part in args.streams.split(","):
        low, _, high = part.partition("-")
        streams += range(int(low), int(high or low) + 1)

    if (gate_from_args(args) or args.scene or args.stream_scene or args.head != "classify") and \
            args.kind not in ("rgb", "tiny", "pointwise", "narrow", "narrow_s1"):
        parser.error("scenes, gate settings and the head are taken by the rgb, tiny, pointwise and "
                     "narrow cases only")
    head = HEAD_NAMES[args.head]
    if args.kind in ("flipped", "flipped_binned", "bad_crc"):
        what = {"flipped": "row", "flipped_binned": "binned", "bad_crc": "crc"}[args.kind]
        corrupt_copy(args.source, args.out, what)
        print(f"{args.out}: copy of {args.source} with one byte flipped")
        return 0
    if args.kind == "refused":
        write_refused_images(args.out, args.seed)
        return 0
    if args.kind == "saturation":
        network = network_by_name("test")
        check_bounds(network)
        parameters = saturation_parameters(network, args.seed)
        frames = saturation_frames(network, args.frames, args.seed)
        saturation_report(parameters, frames)
        write_frames_case(args.out, parameters, streams, frames, args.seed)
    elif args.kind == "tiny":
        parameters, _ = team_parameters(tiny_network(head), args.seed)
        scenes = scenes_from_args(args, streams, args.seed, 64, 32)
        summary = write_case(args.out, parameters, streams, list(range(args.frames)), args.seed,
                             args.seed, scenes=scenes, gate=gate_from_args(args))
        shorten_lines(args.out, line_pclk=160, href_start=48)
        gate_report(summary)
    elif args.kind == "pointwise":
        parameters, _ = team_parameters(pointwise_network(head), args.seed)
        scenes = scenes_from_args(args, streams, args.seed, 64, 32)
        summary = write_case(args.out, parameters, streams, list(range(args.frames)), args.seed,
                             args.seed, scenes=scenes, gate=gate_from_args(args))
        shorten_lines(args.out, line_pclk=250, href_start=100)
        gate_report(summary)
    elif args.kind in ("narrow", "narrow_s1"):
        network = narrow_network(head) if args.kind == "narrow" else narrow_s1_network(head)
        parameters = narrow_parameters(network, args.seed)
        scenes = {stream: StillScene(args.seed + stream, 16, 32) for stream in streams}
        scenes.update(scenes_from_args(args, streams, args.seed, 16, 32))
        summary = write_case(args.out, parameters, streams, list(range(args.frames)), args.seed,
                             args.seed, scenes=scenes, gate=gate_from_args(args))

        # The stride-1 case runs its sensors near the lowest PCLK, with lines of 32 PCLK, so
        # that a PCLK cycle spans about 17 clk_core cycles.
        if args.kind == "narrow":
            shorten_lines(args.out, line_pclk=160, href_start=48)
        else:
            shorten_lines(args.out, line_pclk=32, href_start=8, pclk_hz=5_400_000)
        gate_report(summary)
    elif args.kind == "head_saturation":
        parameters = head_saturation_parameters(args.seed)
        write_case(args.out, parameters, streams, list(range(args.frames)), args.seed, args.seed)
        head_saturation_report(args.out)
    elif args.kind == "locate_empty":
        parameters = locate_empty_parameters(args.seed)
        summary = write_case(args.out, parameters, streams, list(range(args.frames)), args.seed, args.seed)
        locate_empty_report(summary, args.seed)
    else:
        network = rgb_network(head)
        parameters, _ = team_parameters(network, args.seed)
        scenes = scenes_from_args(args, streams, args.seed, 4 * network.width, 4 * network.height)
        summary = write_case(args.out, parameters, streams, list(range(args.frames)), args.seed,
                             args.seed, scenes=scenes, gate=gate_from_args(args))
        gate_report(summary)
    print(f"{args.out}: {args.kind} case, streams {args.streams}, {args.frames} frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
