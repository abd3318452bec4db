import argparse
import sys
import time

from .golden import add_gate_options, gate_from_args, scenes_from_args, write_case
from .image import ImageError, build_image, parse_image, read_image_file, write_hex
from .networks import (HEAD_CLASSIFY, NEGATIVE_NETWORKS, NETWORKS, StoreBoundError,
                       bound_violations, check_bounds, figure_mismatches, network_by_name)
from .weights import format_stats, team_parameters

WEIGHT_SEED = 1


def number_list(text):
    values = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        values += range(int(low), int(high or low) + 1)
    if not values or min(values) < 0:
        raise argparse.ArgumentTypeError(f"bad range {text!r}")
    return sorted(set(values))


def stream_list(text):
    values = number_list(text)
    if max(values) > 5:
        raise argparse.ArgumentTypeError("streams are 0 to 5")
    return values


def parameters_for(args):
    network = network_by_name(args.network, args.head)
    check_bounds(network)
    if network.name in NETWORKS:
        mismatches = figure_mismatches(NETWORKS[network.name])
        if mismatches:
            raise ValueError("; ".join(mismatches))
    parameters, stats = team_parameters(network, args.weight_seed)
    if args.stats:
        print(format_stats(stats))
    return parameters


def command_case(args):
    start = time.perf_counter()
    parameters = parameters_for(args)
    network = parameters.network
    scenes = scenes_from_args(args, args.streams, args.seed, 4 * network.width, 4 * network.height)
    summary = write_case(args.out, parameters, args.streams, args.frames, args.seed,
                         args.weight_seed, args.send_frames, scenes, gate_from_args(args))
    elapsed = time.perf_counter() - start

    for stream in args.streams:
        items = [item for item in summary if item[0] == stream]
        marks = " ".join(f"{'s' if item[3].get('skipped') else item[3]['label']}"
                         f"{'w' if item[4] else '-'}" for item in items)
        print(f"stream {stream} ({items[0][2]} scene): class and wake per frame {marks}")
    wake_count = sum(item[4] for item in summary)
    print(f"{len(summary)} records, {wake_count} wake, {len(summary) - wake_count} no wake, "
          f"{elapsed:.1f} s")
    return 0


def command_image(args):
    parameters = parameters_for(args)
    data = build_image(parameters)
    if args.out.endswith(".hex"):
        write_hex(args.out, data)
    else:
        with open(args.out, "wb") as handle:
            handle.write(data)
    print(f"{args.out}: {len(data)} bytes, CRC {int.from_bytes(data[-4:], 'little'):08x}")
    return 0


def command_check_image(args):
    parameters = parse_image(read_image_file(args.file), args.file)
    network = parameters.network
    match = [name for name, known in NETWORKS.items()
             if known.layers == network.layers]
    kind = "classify" if network.head == HEAD_CLASSIFY else "locate"
    print(f"{args.file}: valid, {kind} head, {len(network.layers)} layers, "
          f"{network.weight_words} words, {network.param_entries} entries, "
          f"{network.ring_bytes} ring bytes, {network.mac:,} MAC, tail {network.tail_mac:,} MAC"
          + (f", table of network {match[0]}" if match else ""))
    return 0


def command_figures(args):
    failed = False
    print(f"{'network':10} {'MAC':>11} {'words':>6} {'entries':>7} {'ring B':>7} {'tail MAC':>10}")
    for name, network in list(NETWORKS.items()) + list(NEGATIVE_NETWORKS.items()):
        print(f"{name:10} {network.mac:11,} {network.weight_words:6,} "
              f"{network.param_entries:7} {network.ring_bytes:7,} {network.tail_mac:10,}")
        for layer in network.layers:
            print(f"  layer {layer.index}: k {layer.k} s {layer.stride} {layer.cin}->{layer.cout} "
                  f"{layer.width_out}x{layer.height_out} MAC {layer.mac:,} words "
                  f"{layer.weight_words} slots {layer.slots} ring base {layer.ring_base} "
                  f"bytes {layer.ring_bytes} tail rows {len(network.tail_rows()[layer.index])}")
        problems = figure_mismatches(network) if name in NETWORKS else []
        violations = bound_violations(network)
        for line in problems + violations:
            print(f"  {'refused' if name in NEGATIVE_NETWORKS else 'FAIL'}: {line}")
        if name in NETWORKS and (problems or violations):
            failed = True
        if name in NEGATIVE_NETWORKS and not violations:
            print("  FAIL: negative case passes the store bounds")
            failed = True
    return 1 if failed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)

    def network_options(sub):
        sub.add_argument("--network", required=True,
                         help="classify, locate, test or a negative case (words1046)")
        sub.add_argument("--head", choices=["classify", "locate"],
                         help="head of the test network (classify unless given)")
        sub.add_argument("--weight-seed", type=int, default=WEIGHT_SEED)
        sub.add_argument("--stats", action="store_true",
                         help="print a histogram summary of each layer's calibration outputs")

    case = commands.add_parser("case", help="write a testbench case folder")
    network_options(case)
    case.add_argument("--streams", type=stream_list, default=stream_list("0-5"))
    case.add_argument("--frames", type=number_list, default=number_list("0-2"))
    case.add_argument("--seed", type=int, default=1)
    case.add_argument("--send-frames", type=int,
                      help="frames each sensor sends, cycling through the frames written")
    case.add_argument("--out", required=True)
    add_gate_options(case)
    case.set_defaults(run=command_case)

    image = commands.add_parser("image", help="write a weight image (.bin or .hex)")
    network_options(image)
    image.add_argument("--out", required=True)
    image.set_defaults(run=command_image)

    check = commands.add_parser("check-image", help="parse and check a weight image")
    check.add_argument("file")
    check.set_defaults(run=command_check_image)

    figures = commands.add_parser("figures", help="print and check the network figures")
    figures.set_defaults(run=command_figures)

    args = parser.parse_args(argv)
    if getattr(args, "seed", 0) < 0:
        parser.error("the scene seed must not be negative")
    frames = getattr(args, "frames", [0])
    if frames != list(range(frames[0], frames[-1] + 1)):
        parser.error("frames must be one range, because sensor files hold them back to back")
    send_frames = getattr(args, "send_frames", None)
    if send_frames is not None and (frames[0] != 0 or send_frames < len(frames)):
        parser.error("--send-frames needs frames from 0 and at least as many frames sent")
    try:
        return args.run(args)
    except (StoreBoundError, ImageError, ValueError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
