#!/usr/bin/env python3
"""Write the loader bench's images of the test network's layers at other input heights."""
import argparse
import os
import sys
from unittest import mock

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

import model.image  # noqa: E402
from model.image import build_image, write_hex  # noqa: E402
from model.networks import HEAD_CLASSIFY, HEAD_LOCATE, TEST_ROWS, bound_violations, make_network  # noqa: E402
from model.weights import LayerParameters, Parameters  # noqa: E402

# Heights of the motion gate's store bound: 60 is refused, 8 and 120 load. Every layer after
# the first has a height that is not a multiple of 8 in all three.
IMAGES = [
    ("height60", HEAD_CLASSIFY, 60),
    ("height60_locate", HEAD_LOCATE, 60),
    ("height8", HEAD_CLASSIFY, 8),
    ("height120", HEAD_CLASSIFY, 120),
]


def random_parameters(network, rng):
    layers = [LayerParameters(rng.integers(-127, 128, size=(layer.cout, layer.k, layer.k, layer.cin)),
                              rng.integers(-1000, 1000, size=layer.cout), np.full(layer.cout, 20000),
                              np.full(layer.cout, 22))
              for layer in network.layers]
    parameters = Parameters(network, layers)
    if network.head == HEAD_CLASSIFY:
        weights = rng.integers(-128, 128, size=(4, 8))
        weights[:, network.layers[-1].cout:] = 0
        parameters.head_weights = weights.astype(np.int64)
        parameters.head_bias = rng.integers(-(1 << 20), 1 << 20, size=4).astype(np.int64)
    return parameters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=8)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    for name, head, height in IMAGES:
        network = make_network(name, head, 16, height, TEST_ROWS)
        parameters = random_parameters(network, rng)
        if height % 8 == 0:
            image = build_image(parameters)
        else:
            # The model's bound check may already refuse this height, so it is set aside, and
            # the image must break no other bound.
            others = [text for text in bound_violations(network) if "height" not in text.lower()
                      and f"{height}" not in text]
            if others:
                raise SystemExit(f"{name} breaks other bounds: {others}")
            with mock.patch.object(model.image, "check_bounds", lambda network: None):
                image = build_image(parameters)
        write_hex(os.path.join(args.out, f"{name}.hex"), image)
        print(f"{name}.hex: {len(image)} bytes, layer heights "
              f"{[layer.height_in for layer in network.layers]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
