import struct
import zlib

import numpy as np

from .arith import MAX_SHIFT
from .heads import CLASSES, HEAD_CHANNELS, MAX_HEAD_BIAS
from .networks import (HEAD_CLASSIFY, HEAD_LOCATE, LANES, Layer, Network,
                       StoreBoundError, check_bounds)
from .weights import LayerParameters, Parameters

MAGIC = b"AQNW"
VERSION = 1
HEADER_BYTES = 64
ENTRY_BYTES = 32
WORD_BYTES = 32
PARAM_BYTES = 8
CLASSIFY_HEAD_BYTES = 48

FLAG_RELU = 1
FLAG_LAST = 2


class ImageError(ValueError):
    pass


def head_bytes(head_kind):
    return CLASSIFY_HEAD_BYTES if head_kind == HEAD_CLASSIFY else 0


def weight_words(layer, weights):
    """Store words of a layer, (groups * k*k*Cin, 32) int8, group-major in pass order."""
    padded = np.zeros((layer.groups * LANES,) + weights.shape[1:], dtype=np.int64)
    padded[:layer.cout] = weights
    # (group, lane, ky, kx, ci) -> (group, ky, kx, ci, lane)
    lanes = padded.reshape(layer.groups, LANES, -1).transpose(0, 2, 1)
    return lanes.reshape(-1, LANES)


def check_values(name, values, low, high):
    values = np.asarray(values)
    if values.size and (values.min() < low or values.max() > high):
        raise StoreBoundError(f"{name} outside {low} to {high}")


def build_image(parameters):
    """Little-endian weight image with its CRC, after checking every bound."""
    network = parameters.network
    check_bounds(network)
    head_kind = network.head

    # VALUE RANGES
    for layer, params in zip(network.layers, parameters.layers):
        name = f"layer {layer.index}"
        if params.weights.shape != (layer.cout, layer.k, layer.k, layer.cin):
            raise StoreBoundError(f"{name}: weights shaped {params.weights.shape}")
        check_values(f"{name} weights", params.weights, -127, 127)
        check_values(f"{name} bias", params.bias, -(1 << 31), (1 << 31) - 1)
        check_values(f"{name} M", params.mult, 0, 65535)
        check_values(f"{name} n", params.shift, 0, MAX_SHIFT)
    if head_kind == HEAD_CLASSIFY:
        check_values("head weights", parameters.head_weights, -128, 127)
        check_values("head bias", parameters.head_bias, -MAX_HEAD_BIAS, MAX_HEAD_BIAS)
        last = network.layers[-1]
        if np.any(np.asarray(parameters.head_weights)[:, last.cout:] != 0):
            raise StoreBoundError(f"head weights past channel {last.cout - 1} must be zero")

    # LAYER TABLE
    table = bytearray()
    for layer in network.layers:
        flags = (FLAG_RELU if layer.relu else 0) | (FLAG_LAST if layer.last else 0)
        table += struct.pack("<BBBBHHHHHHHHHHH6x", layer.k, layer.stride, flags, layer.slots,
                             layer.cin, layer.cout, layer.width_in, layer.height_in,
                             layer.width_out, layer.height_out, layer.weight_base,
                             layer.weight_words, layer.param_base, layer.ring_base,
                             layer.row_bytes)

    # WEIGHTS AND PARAMETERS
    words = np.concatenate([weight_words(layer, params.weights)
                            for layer, params in zip(network.layers, parameters.layers)])
    weight_bytes = words.astype(np.int8).tobytes()
    entries = bytearray()
    for params in parameters.layers:
        for bias, mult, shift in zip(params.bias, params.mult, params.shift):
            entries += struct.pack("<iHBx", int(bias), int(mult), int(shift))

    head = b""
    if head_kind == HEAD_CLASSIFY:
        head = parameters.head_weights.astype(np.int8).tobytes() + \
            parameters.head_bias.astype("<i4").tobytes()

    length = HEADER_BYTES + len(table) + len(weight_bytes) + len(entries) + len(head) + 4
    header = struct.pack("<4sHBBHHHxxI44x", MAGIC, VERSION, head_kind, len(network.layers),
                         network.weight_words, network.param_entries, len(head), length)
    body = header + bytes(table) + weight_bytes + bytes(entries) + head
    return body + struct.pack("<I", zlib.crc32(body))


def parse_image(data, name="image"):
    """Parameters from a weight image, refusing it as the loader would."""
    data = bytes(data)
    if len(data) < HEADER_BYTES + 4:
        raise ImageError(f"{len(data)} bytes is shorter than a header and CRC")
    magic, version, head_kind, count, words, entries, head_length, length = \
        struct.unpack_from("<4sHBBHHHxxI", data, 0)
    if magic != MAGIC:
        raise ImageError(f"magic {magic!r}, expected {MAGIC!r}")
    if version != VERSION:
        raise ImageError(f"format version {version}, expected {VERSION}")
    if head_kind not in (HEAD_CLASSIFY, HEAD_LOCATE):
        raise ImageError(f"head kind {head_kind}")
    if not 1 <= count <= 16:
        raise ImageError(f"layer count {count}")
    if head_length != head_bytes(head_kind):
        raise ImageError(f"{head_length} head parameter bytes for head kind {head_kind}")
    expected = HEADER_BYTES + ENTRY_BYTES * count + WORD_BYTES * words + \
        PARAM_BYTES * entries + head_length + 4
    if length != expected or len(data) != length:
        raise ImageError(f"length field {length} and file size {len(data)}, "
                         f"the counts give {expected}")
    stored_crc, = struct.unpack_from("<I", data, length - 4)
    actual_crc = zlib.crc32(data[:length - 4])
    if stored_crc != actual_crc:
        raise ImageError(f"CRC {stored_crc:08x}, computed {actual_crc:08x}")

    # LAYER TABLE
    layers = []
    offset = HEADER_BYTES
    for index in range(count):
        (k, stride, flags, slots, cin, cout, width_in, height_in, width_out, height_out,
         weight_base, layer_words, param_base, ring_base, row_bytes) = \
            struct.unpack_from("<BBBBHHHHHHHHHHH", data, offset)
        offset += ENTRY_BYTES
        layer = Layer(index=index, k=k, stride=stride, cin=cin, cout=cout,
                      width_in=width_in, height_in=height_in, relu=bool(flags & FLAG_RELU),
                      last=bool(flags & FLAG_LAST), slots=slots, weight_base=weight_base,
                      param_base=param_base, ring_base=ring_base)
        derived = (layer.width_out, layer.height_out, layer.weight_words, layer.row_bytes)
        if (width_out, height_out, layer_words, row_bytes) != derived:
            raise ImageError(f"layer {index}: output size, words or row bytes do not follow "
                             f"from k, stride and channels")
        if layer.last != (index == count - 1) or (layer.last and slots):
            raise ImageError(f"layer {index}: last-layer flag or slots wrong")
        layers.append(layer)
    network = Network(name, head_kind, tuple(layers))
    if network.weight_words != words or network.param_entries != entries:
        raise ImageError("header word or entry count differs from the layer table")
    if any(layer.weight_base + layer.weight_words > words or
           layer.param_base + layer.cout > entries for layer in layers):
        raise ImageError("a layer's weights or parameters lie past the image's own")
    check_bounds(network)

    # WEIGHTS
    raw = np.frombuffer(data, dtype=np.int8, count=WORD_BYTES * words, offset=offset)
    if raw.size and raw.min() < -127:
        raise ImageError("a weight byte is -128")
    word_array = raw.astype(np.int64).reshape(words, LANES)
    offset += WORD_BYTES * words
    layer_params = []
    for layer in layers:
        block = word_array[layer.weight_base:layer.weight_base + layer.weight_words]
        lanes = block.reshape(layer.groups, layer.taps, LANES).transpose(0, 2, 1)
        weights = lanes.reshape(layer.groups * LANES, layer.k, layer.k, layer.cin)
        layer_params.append(LayerParameters(weights[:layer.cout].copy(), None, None, None))

    # PARAMETERS
    entry_array = np.frombuffer(data, dtype=np.dtype([("bias", "<i4"), ("mult", "<u2"),
                                                      ("shift", "u1"), ("zero", "u1")]),
                                count=entries, offset=offset)
    offset += PARAM_BYTES * entries
    if entries and entry_array["shift"].max() > MAX_SHIFT:
        raise ImageError(f"a parameter entry has a shift above {MAX_SHIFT}")
    for layer, params in zip(layers, layer_params):
        part = entry_array[layer.param_base:layer.param_base + layer.cout]
        params.bias = part["bias"].astype(np.int64)
        params.mult = part["mult"].astype(np.int64)
        params.shift = part["shift"].astype(np.int64)

    parameters = Parameters(network, layer_params)
    if head_kind == HEAD_CLASSIFY:
        head = np.frombuffer(data, dtype=np.int8, count=CLASSES * HEAD_CHANNELS, offset=offset)
        parameters.head_weights = head.astype(np.int64).reshape(CLASSES, HEAD_CHANNELS)
        parameters.head_bias = np.frombuffer(data, dtype="<i4", count=CLASSES,
                                             offset=offset + CLASSES * HEAD_CHANNELS).astype(np.int64)
        if np.abs(parameters.head_bias).max() > MAX_HEAD_BIAS:
            raise ImageError("a head bias exceeds 2^30")
    return parameters


HEX_LINES = np.frombuffer(b"".join(b"%02x\n" % i for i in range(256)), dtype=np.uint8).reshape(256, 3)


def hex_bytes(values):
    """One byte a line in two hex digits, for $readmemh."""
    return HEX_LINES[np.asarray(values, dtype=np.uint8).ravel()].tobytes()


def write_hex(path, data):
    with open(path, "wb") as handle:
        handle.write(hex_bytes(np.frombuffer(bytes(data), dtype=np.uint8)))


def read_hex(path):
    with open(path) as handle:
        return bytes(int(line, 16) for line in handle if line.strip())


def read_image_file(path):
    if str(path).endswith(".hex"):
        return read_hex(path)
    with open(path, "rb") as handle:
        return handle.read()
