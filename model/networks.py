from dataclasses import dataclass

MAX_LAYERS = 16
MAX_WEIGHT_WORDS = 1024
MAX_PARAM_ENTRIES = 512
MAX_RING_BYTES = 28672
MAX_TAPS = 576
MAX_TAIL_MAC = 3_000_000
MAX_LAST_CHANNELS = 32
MAX_WIDTH = 160
MAX_HEIGHT = 120
LANES = 32

HEAD_CLASSIFY = 0
HEAD_LOCATE = 1
HEAD_NAMES = {"classify": HEAD_CLASSIFY, "locate": HEAD_LOCATE}


class StoreBoundError(ValueError):
    pass


def ceil_div(a, b):
    return -(-a // b)


@dataclass(frozen=True)
class Layer:
    index: int
    k: int
    stride: int
    cin: int
    cout: int
    width_in: int
    height_in: int
    relu: bool
    last: bool
    slots: int                # 0 for the last layer
    weight_base: int
    param_base: int
    ring_base: int

    @property
    def pad(self):
        return (self.k - 1) // 2

    @property
    def width_out(self):
        return ceil_div(self.width_in, self.stride)

    @property
    def height_out(self):
        return ceil_div(self.height_in, self.stride)

    @property
    def taps(self):
        return self.k * self.k * self.cin

    @property
    def groups(self):
        return ceil_div(self.cout, LANES)

    @property
    def weight_words(self):
        return self.groups * self.taps

    @property
    def row_bytes(self):
        return self.width_out * self.cout

    @property
    def ring_bytes(self):
        return self.slots * self.row_bytes

    @property
    def mac(self):
        return self.width_out * self.height_out * self.cout * self.taps

    def input_rows(self, y):
        """First and last input row that output row y reads, padding included."""
        first = y * self.stride - self.pad
        return first, first + self.k - 1


@dataclass(frozen=True)
class Network:
    name: str
    head: int
    layers: tuple

    @property
    def width(self):
        return self.layers[0].width_in

    @property
    def height(self):
        return self.layers[0].height_in

    @property
    def mac(self):
        return sum(layer.mac for layer in self.layers)

    @property
    def weight_words(self):
        return sum(layer.weight_words for layer in self.layers)

    @property
    def param_entries(self):
        return sum(layer.cout for layer in self.layers)

    @property
    def ring_bytes(self):
        return sum(layer.ring_bytes for layer in self.layers)

    def tail_rows(self):
        """Per layer, the output rows that depend on the frame's last binned row."""
        rows = []
        first_dependent = self.height - 1
        for layer in self.layers:
            # Output row y reads input rows up to y*s - p + k - 1.
            start = ceil_div(first_dependent + layer.pad - layer.k + 1, layer.stride)
            start = max(start, 0)
            rows.append(range(start, layer.height_out))
            first_dependent = start
        return rows

    @property
    def tail_mac(self):
        return sum(len(rows) * layer.width_out * layer.cout * layer.taps
                   for rows, layer in zip(self.tail_rows(), self.layers))


def make_network(name, head, width, height, rows):
    """Place a layer table in the stores, bases consecutive from 0 in layer order.

    rows holds (k, stride, cout, relu, slots) per layer, slots None for the last.
    """
    layers = []
    cin = 3
    weight_base = param_base = ring_base = 0
    for index, (k, stride, cout, relu, slots) in enumerate(rows):
        last = index == len(rows) - 1
        layer = Layer(index=index, k=k, stride=stride, cin=cin, cout=cout,
                      width_in=width, height_in=height, relu=relu, last=last,
                      slots=0 if last else slots, weight_base=weight_base,
                      param_base=param_base, ring_base=0 if last else ring_base)
        layers.append(layer)
        weight_base += layer.weight_words
        param_base += cout
        ring_base += layer.ring_bytes
        cin, width, height = cout, layer.width_out, layer.height_out
    return Network(name, head, tuple(layers))


# NETWORK TABLES

CLASSIFY = make_network("classify", HEAD_CLASSIFY, 160, 120, [
    (3, 2, 32, True, 4),
    (3, 2, 32, True, 3),
    (3, 1, 32, True, 2),
    (1, 1, 32, True, 2),
    (1, 1, 32, True, 2),
    (1, 1, 32, True, 4),
    (3, 2, 32, True, 2),
    (1, 1, 8, False, None),
])

LOCATE = make_network("locate", HEAD_LOCATE, 160, 120, [
    (3, 2, 32, True, 3),
    (3, 1, 32, True, 1),
    (1, 1, 32, True, 4),
    (3, 2, 32, True, 4),
    (3, 2, 32, True, 1),
    (1, 1, 8, False, None),
])

TEST_ROWS = [
    (3, 2, 32, True, 3),
    (3, 1, 32, True, 1),
    (1, 1, 64, True, 4),
    (3, 2, 32, True, 1),
    (1, 1, 8, False, None),
]
TEST = make_network("test", HEAD_CLASSIFY, 16, 8, TEST_ROWS)
TEST_LOCATE = make_network("test", HEAD_LOCATE, 16, 8, TEST_ROWS)

# Refused by the builder: 1,046 weight words, although its weights take only
# 32,704 bytes, because the narrow last layer still fills whole words.
WORDS_1046 = make_network("words1046", HEAD_CLASSIFY, 160, 120, [
    (3, 2, 64, True, 1),
    (1, 1, 32, True, 4),
    (3, 2, 32, True, 3),
    (3, 1, 32, True, 4),
    (3, 2, 32, True, 2),
    (1, 1, 32, True, 2),
    (1, 1, 8, False, None),
])

NETWORKS = {"classify": CLASSIFY, "locate": LOCATE, "test": TEST}
NEGATIVE_NETWORKS = {"words1046": WORDS_1046}


def network_by_name(name, head=None):
    if name in NETWORKS:
        network = NETWORKS[name]
    elif name in NEGATIVE_NETWORKS:
        network = NEGATIVE_NETWORKS[name]
    else:
        known = ", ".join(list(NETWORKS) + list(NEGATIVE_NETWORKS))
        raise ValueError(f"unknown network {name!r} (known: {known})")
    if head is not None and HEAD_NAMES[head] != network.head:
        network = Network(network.name, HEAD_NAMES[head], network.layers)
    return network


# FIGURES OF THE SPECIFICATION

# Per layer (MAC, weight words, ring bytes), then total parameter entries and
# the tail MACs worked by hand from each layer's row windows.
EXPECTED = {
    "classify": dict(
        layers=[(4_147_200, 27, 10_240), (11_059_200, 288, 3_840),
                (11_059_200, 288, 2_560), (1_228_800, 32, 2_560),
                (1_228_800, 32, 2_560), (1_228_800, 32, 5_120),
                (2_764_800, 288, 1_280), (76_800, 32, 0)],
        mac=32_793_600, words=1019, entries=232, ring=28_160, tail=1_610_240),
    "locate": dict(
        layers=[(4_147_200, 27, 7_680), (44_236_800, 288, 2_560),
                (4_915_200, 32, 10_240), (11_059_200, 288, 5_120),
                (2_764_800, 288, 640), (76_800, 32, 0)],
        mac=67_200_000, words=955, entries=168, ring=26_240, tail=2_265_600),
    "test": dict(
        layers=[(27_648, 27, 768), (294_912, 288, 256), (65_536, 64, 2_048),
                (147_456, 576, 128), (2_048, 32, 0)],
        mac=537_600, words=987, entries=168, ring=3_200, tail=261_888),
}


def figure_mismatches(network):
    expected = EXPECTED.get(network.name)
    if expected is None:
        return [f"{network.name}: no expected figures"]
    found = []
    actual_layers = [(layer.mac, layer.weight_words, layer.ring_bytes)
                     for layer in network.layers]
    if actual_layers != expected["layers"]:
        found.append(f"{network.name}: per-layer figures {actual_layers} "
                     f"differ from {expected['layers']}")
    actual = dict(mac=network.mac, words=network.weight_words,
                  entries=network.param_entries, ring=network.ring_bytes,
                  tail=network.tail_mac)
    for key, value in actual.items():
        if value != expected[key]:
            found.append(f"{network.name}: {key} {value:,} differs from {expected[key]:,}")
    return found


# STORE BOUNDS

def bound_violations(network):
    layers = network.layers
    found = []

    if not 1 <= len(layers) <= MAX_LAYERS:
        found.append(f"{len(layers)} layers, outside the bound of 1 to {MAX_LAYERS}")
    for before, after in zip(layers, layers[1:]):
        if (after.cin, after.width_in, after.height_in) != \
                (before.cout, before.width_out, before.height_out):
            found.append(f"layer {after.index} does not take the size and channels "
                         f"that layer {before.index} gives")

    if network.weight_words > MAX_WEIGHT_WORDS:
        found.append(f"{network.weight_words:,} weight words exceed the bound of "
                     f"{MAX_WEIGHT_WORDS:,} words")
    if network.param_entries > MAX_PARAM_ENTRIES:
        found.append(f"{network.param_entries} parameter entries exceed the bound of "
                     f"{MAX_PARAM_ENTRIES}")
    if network.ring_bytes > MAX_RING_BYTES:
        found.append(f"{network.ring_bytes:,} ring bytes per stream exceed the bound of "
                     f"{MAX_RING_BYTES:,}")

    for layer in layers:
        name = f"layer {layer.index}"
        if layer.k not in (1, 3) or layer.stride not in (1, 2):
            found.append(f"{name}: k {layer.k}, stride {layer.stride} is not a layer kind")
        if layer.index == 0 and layer.cin != 3:
            found.append(f"{name}: Cin {layer.cin}, layer 0 takes 3")
        if layer.index > 0 and (layer.cin % LANES or not 0 < layer.cin <= 64):
            found.append(f"{name}: Cin {layer.cin} is not 32 or 64")
        if layer.last:
            if not 1 <= layer.cout <= MAX_LAST_CHANNELS:
                found.append(f"{name}: last layer has {layer.cout} channels, bound "
                             f"{MAX_LAST_CHANNELS}")
        elif layer.cout % LANES or not 0 < layer.cout <= 64:
            found.append(f"{name}: Cout {layer.cout} is not 32 or 64")
        if layer.taps > MAX_TAPS:
            found.append(f"{name}: k*k*Cin = {layer.taps} exceeds the bound of {MAX_TAPS}")
        if layer.ring_base % 2:
            found.append(f"{name}: ring base {layer.ring_base} is odd")
        if layer.ring_base + layer.ring_bytes > MAX_RING_BYTES:
            found.append(f"{name}: ring ends past byte {MAX_RING_BYTES:,}")

    for layer, consumer in zip(layers, layers[1:]):
        needed = consumer.k + consumer.stride - 1
        if layer.slots < needed:
            found.append(f"layer {layer.index}: {layer.slots} output slots, its consumer "
                         f"(k {consumer.k}, stride {consumer.stride}) needs {needed}")

    rings = [layer for layer in layers if layer.ring_bytes]
    for position, layer in enumerate(rings):
        for other in rings[:position]:
            if layer.ring_base < other.ring_base + other.ring_bytes and \
                    other.ring_base < layer.ring_base + layer.ring_bytes:
                found.append(f"layer {layer.index}: ring overlaps the ring of layer {other.index}")

    if network.tail_mac > MAX_TAIL_MAC:
        found.append(f"tail work {network.tail_mac:,} MAC exceeds the bound of "
                     f"{MAX_TAIL_MAC:,}")

    if network.width > MAX_WIDTH or network.height > MAX_HEIGHT:
        found.append(f"input {network.width}x{network.height} exceeds "
                     f"{MAX_WIDTH}x{MAX_HEIGHT}")

    last = layers[-1]
    if network.head == HEAD_CLASSIFY and last.cout > 8:
        found.append(f"classify head takes at most 8 channels, last layer has {last.cout}")
    if network.head == HEAD_LOCATE:
        if last.cout < 5:
            found.append(f"locate head needs 5 channels, last layer has {last.cout}")
        if (4 * network.width) % last.width_out or (4 * network.height) % last.height_out \
                or (4 * network.width) // last.width_out != (4 * network.height) // last.height_out \
                or (4 * network.width) // last.width_out % 2:
            found.append("locate grid does not have one even cell pitch")
    return found


def check_bounds(network):
    found = bound_violations(network)
    if found:
        raise StoreBoundError(f"network {network.name} breaks the store bounds: "
                              + "; ".join(found))
