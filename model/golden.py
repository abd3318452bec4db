import argparse
import dataclasses
import os

import numpy as np

from .arith import run_network
from .binning import bin_frame, to_activation
from .heads import WAKE_STREAM_MASK, classify_head, locate_head, record_words, wakes
from .image import build_image, hex_bytes, write_hex
from .motion import MOTION_SHIFT, run_list
from .networks import HEAD_CLASSIFY
from .scene import Scene

PCLK_HZ = 24_000_000
HREF_START = 100


def run_frame(parameters, raw):
    network = parameters.network
    binned = bin_frame(raw)
    outputs = run_network(to_activation(binned), network, parameters)
    if network.head == HEAD_CLASSIFY:
        result = classify_head(outputs[-1], parameters.head_weights, parameters.head_bias)
    else:
        result = locate_head(outputs[-1], network.width, network.height)
    return binned, outputs, result


def frame_timing(network):
    width, height = 4 * network.width, 4 * network.height
    if (width, height) == (640, 480):
        line = 1524 if network.head == HEAD_CLASSIFY else 3048
        return dict(pclk_hz=PCLK_HZ, line_pclk=line, frame_lines=525, active_lines=480,
                    href_start=HREF_START, href_pixels=width,
                    vsync_first_line=490, vsync_last_line=492)

    # Short frames keep the shape of the full-size blanking with 8 blank
    # lines, and a line of at least 400 PCLK so that two streams of the test
    # network load an engine to about 60 %.
    return dict(pclk_hz=PCLK_HZ, line_pclk=max(400, 2 * HREF_START + width),
                frame_lines=height + 8, active_lines=height, href_start=HREF_START,
                href_pixels=width, vsync_first_line=height + 2, vsync_last_line=height + 4)


def hex_row(array):
    return array.astype(np.uint8).tobytes().hex()


@dataclasses.dataclass(frozen=True)
class GateSettings:
    """MOTION_CONTROL fields and WAKE_STREAM_MASK of a case, a bit per sensor in the masks."""

    enable: int = 0
    shift: int = MOTION_SHIFT
    range_mask: int = 0
    wake: int = 0
    stream_mask: int = WAKE_STREAM_MASK

    @property
    def register(self):
        return self.enable | self.shift << 8 | self.range_mask << 16 | self.wake << 24

    def settings(self):
        return dict(motion_enable=self.enable, motion_shift=self.shift,
                    motion_range=self.range_mask, motion_wake=self.wake,
                    wake_stream_mask=self.stream_mask)


def row_lines(network, stream, frame, binned, outputs):
    lines = [f"B {stream} {frame} {row} {binned.shape[1] * 3} "
             f"{hex_row(binned[row])}" for row in range(binned.shape[0])]
    for layer, output in zip(network.layers, outputs):
        lines += [f"L {stream} {frame} {layer.index} {row} {layer.row_bytes} "
                  f"{hex_row(output[row])}" for row in range(layer.height_out)]
    return "\n".join(lines) + "\n"


def record_line(stream, frame, words):
    return f"{stream} {frame} " + " ".join(f"{w:08x}" for w in words) + "\n"


def write_case(out, parameters, streams, frames, seed, weight_seed, send_frames=None,
               scenes=None, gate=None):
    """Write a case folder and return its records as (stream, frame, kind, result, wake).

    With send_frames, the sensors send that many frames and frame n shows the scene of
    frame n mod len(frames), so the files hold only the distinct frames. With gate, the
    case runs with the motion gate (see write_gate_case).
    """
    network = parameters.network
    width, height = 4 * network.width, 4 * network.height
    os.makedirs(out, exist_ok=True)
    write_hex(os.path.join(out, "image.hex"), build_image(parameters))

    given = scenes or {}
    scenes = {stream: given.get(stream) or Scene(seed + stream, width, height) for stream in streams}
    if gate is not None:
        if send_frames is not None:
            raise ValueError("a gate case writes every frame, because its run list does not "
                             "repeat with the distinct frames")
        summary = write_gate_case(out, parameters, streams, frames, scenes, gate)
    else:
        summary = write_frames(out, parameters, streams, frames, scenes)

    settings = dict(network=network.name,
                    head="classify" if network.head == HEAD_CLASSIFY else "locate",
                    streams=",".join(str(s) for s in streams),
                    first_frame=frames[0],
                    last_frame=frames[-1] if send_frames is None else send_frames - 1,
                    window_width=width, window_height=height,
                    **frame_timing(network), seed=seed, weight_seed=weight_seed)
    if send_frames is not None:
        settings["distinct_frames"] = len(frames)
    if given:
        settings.update({f"scene{stream}": scenes[stream].kind for stream in streams})
    if gate is not None:
        settings.update(gate.settings())
    with open(os.path.join(out, "case.txt"), "w") as handle:
        handle.writelines(f"{key} {value}\n" for key, value in settings.items())
    return summary


def write_frames(out, parameters, streams, frames, scenes):
    network = parameters.network
    sensors = {stream: open(os.path.join(out, f"sensor{stream}.hex"), "wb") for stream in streams}
    summary = []
    try:
        with open(os.path.join(out, "rows.txt"), "w") as rows, \
                open(os.path.join(out, "records.txt"), "w") as records:
            for frame in frames:
                for stream in streams:
                    raw = scenes[stream].raw(frame)
                    sensors[stream].write(hex_bytes(raw))
                    binned, outputs, result = run_frame(parameters, raw)

                    # EXPECTED ROWS
                    rows.write(row_lines(network, stream, frame, binned, outputs))

                    # RECORD
                    wake = wakes(result, network.head, stream)
                    words = record_words(result, network.head, stream, frame, wake)
                    records.write(record_line(stream, frame, words))
                    summary.append((stream, frame, scenes[stream].kind, result, wake))
    finally:
        for handle in sensors.values():
            handle.close()
    return summary


def write_gate_case(out, parameters, streams, frames, scenes, gate):
    """Rows, records and motion.txt of a case with the motion gate set as in `gate`.

    Every frame is taken whole, so the stream joins at the first frame. A skipped
    frame's rows go to skipped_rows.txt and its network record to an N line of
    motion.txt, for tests in which a disturbance makes it run.
    """
    network = parameters.network

    # RUN LIST
    gates = {}
    for stream in streams:
        binned = [bin_frame(scenes[stream].raw(frame)) for frame in frames]
        gates[stream] = run_list(binned, first_frame=frames[0], enable=bool(gate.enable >> stream & 1),
                                 shift=gate.shift, range_bit=gate.range_mask >> stream & 1,
                                 stream=stream, head_kind=network.head, motion_wake=gate.wake,
                                 stream_mask=gate.stream_mask)

    sensors = {stream: open(os.path.join(out, f"sensor{stream}.hex"), "wb") for stream in streams}
    summary = []
    first_wake = {}
    try:
        with open(os.path.join(out, "rows.txt"), "w") as rows, \
                open(os.path.join(out, "skipped_rows.txt"), "w") as skipped_rows, \
                open(os.path.join(out, "records.txt"), "w") as records, \
                open(os.path.join(out, "motion.txt"), "w") as motion:
            for index, frame in enumerate(frames):
                for stream in streams:
                    raw = scenes[stream].raw(frame)
                    sensors[stream].write(hex_bytes(raw))
                    binned, outputs, result = run_frame(parameters, raw)
                    item = gates[stream][index]
                    wake = wakes(result, network.head, stream, stream_mask=gate.stream_mask)
                    words = record_words(result, network.head, stream, frame, wake)

                    # VERDICT, RUN AND EVERY V
                    motion.write(f"F {stream} {frame} {int(item.moving)} {int(item.run)}\n")
                    if item.values is not None:
                        motion.writelines(f"V {stream} {frame} {row} {column} {value}\n"
                                          for (row, column), value in np.ndenumerate(item.values))

                    # ROWS AND RECORD
                    if item.run:
                        rows.write(row_lines(network, stream, frame, binned, outputs))
                        records.write(record_line(stream, frame, words))
                        summary.append((stream, frame, scenes[stream].kind, result, wake))
                    else:
                        skipped_rows.write(row_lines(network, stream, frame, binned, outputs))
                        motion.write("N " + record_line(stream, frame, words))
                        records.write(record_line(stream, frame, item.record["words"]))
                        wake = item.record["wake"]
                        summary.append((stream, frame, scenes[stream].kind, item.record, wake))
                    if wake and stream not in first_wake:
                        first_wake[stream] = frame

            # FREEZE
            # FREEZE_ON_WAKE is set for every stream after reset, so the first wake of a
            # stream holds frames n - 2 to n + 1 once n + 1 is written.
            for stream in streams:
                if stream in first_wake:
                    frame = first_wake[stream]
                    motion.write(f"W {stream} {frame} {max(frame - 2, frames[0])} {frame + 1}\n")
    finally:
        for handle in sensors.values():
            handle.close()
    return summary


# CASE OPTIONS OF THE GATE

def mask(text):
    try:
        value = int(text, 0)
    except ValueError:
        value = -1
    if not 0 <= value <= 0x3F:
        raise argparse.ArgumentTypeError(f"mask {text} is not 6 bits")
    return value


def add_gate_options(parser):
    parser.add_argument("--scene", help="scene of every stream: still, flat:L, onset:N, "
                        "appear[:N], disappear[:N], edge:D, band:HZ,FPS,A or scene")
    parser.add_argument("--stream-scene", action="append", default=[], metavar="S=SPEC",
                        help="scene of stream S, over --scene")
    parser.add_argument("--motion-enable", type=mask,
                        help="MOTION_CONTROL ENABLE; any motion option makes a gate case")
    parser.add_argument("--motion-shift", type=int, choices=range(4))
    parser.add_argument("--motion-range", type=mask)
    parser.add_argument("--motion-wake", type=mask)
    parser.add_argument("--wake-stream-mask", type=mask)


def gate_from_args(args):
    fields = dict(enable=args.motion_enable, shift=args.motion_shift, range_mask=args.motion_range,
                  wake=args.motion_wake, stream_mask=args.wake_stream_mask)
    given = {key: value for key, value in fields.items() if value is not None}
    return GateSettings(**given) if given else None


def scenes_from_args(args, streams, seed, width, height):
    from .scene import gate_scene
    specs = {stream: args.scene for stream in streams} if args.scene else {}
    for item in args.stream_scene:
        stream, _, spec = item.partition("=")
        if not stream.isdigit() or int(stream) not in streams or not spec:
            raise ValueError(f"--stream-scene {item!r} does not name a stream of the case")
        specs[int(stream)] = spec
    return {stream: gate_scene(spec, seed + stream, width, height) for stream, spec in specs.items()}
