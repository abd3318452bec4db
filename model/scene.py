import numpy as np

KINDS = ("empty", "dark", "bright")
NOISE_SIGMA = 2.5


def smooth_noise(rng, width, height, cell):
    """Bilinear interpolation of a coarse grid of unit normal values."""
    grid = rng.standard_normal((height // cell + 2, width // cell + 2))
    ys = np.arange(height) / cell
    xs = np.arange(width) / cell
    y0 = ys.astype(int)
    x0 = xs.astype(int)
    fy = (ys - y0)[:, None]
    fx = (xs - x0)[None, :]
    top = grid[y0][:, x0] * (1 - fx) + grid[y0][:, x0 + 1] * fx
    bottom = grid[y0 + 1][:, x0] * (1 - fx) + grid[y0 + 1][:, x0 + 1] * fx
    return top * (1 - fy) + bottom * fy


def bounce(start, velocity, low, high, frame):
    span = high - low
    if span <= 0:
        return low
    u = (start - low + velocity * frame) % (2 * span)
    return low + (u if u < span else 2 * span - u)


def textured_background(rng, width, height):
    level = rng.uniform(70, 110, 3)
    gain = rng.uniform(0.8, 1.2, 3)
    coarse = smooth_noise(rng, width, height, max(height // 6, 2))
    fine = smooth_noise(rng, width, height, max(height // 40, 1))
    background = level + (18 * coarse + 8 * fine)[:, :, None] * gain
    for _ in range(rng.integers(3, 7)):
        x0, x1 = np.sort(rng.integers(0, width, 2))
        y0, y1 = np.sort(rng.integers(0, height, 2))
        background[y0:y1, x0:x1] += rng.uniform(-30, 30)

    # Objects of the bright kind must stand out, so the background stays
    # well below their level.
    return np.clip(background, 20, 170)


def object_masks(objects, width, height, frame):
    ys = np.arange(height)[:, None] + 0.5
    xs = np.arange(width)[None, :] + 0.5
    masks = []
    for item in objects:
        cx = bounce(item["x"], item["vx"], item["half_x"], width - item["half_x"], frame)
        cy = bounce(item["y"], item["vy"], item["half_y"], height - item["half_y"], frame)
        u = (xs - cx) / item["half_x"]
        v = (ys - cy) / item["half_y"]
        if item["disc"]:
            mask = u * u + v * v <= 1
        else:
            mask = (np.abs(u) <= 1) & (np.abs(v) <= 1)
        masks.append(mask)
    return masks


class Scene:
    """A static textured background with objects that move between frames.

    The kind follows the seed (empty, dark objects, bright objects), so six
    consecutive seeds always give two scenes of each kind.
    """

    def __init__(self, seed, width, height):
        self.seed = seed
        self.width = width
        self.height = height
        self.kind = KINDS[seed % len(KINDS)]
        rng = np.random.default_rng(seed)
        self.background = textured_background(rng, width, height)

        # OBJECTS
        self.objects = []
        count = 0 if self.kind == "empty" else int(rng.integers(2, 4))
        for _ in range(count):
            radius = rng.uniform(0.08, 0.16) * max(height, 64)
            aspect = rng.uniform(0.6, 1.4)
            half_x, half_y = radius * aspect, radius / aspect
            speed = rng.uniform(0.01, 0.04) * width
            angle = rng.uniform(0, 2 * np.pi)
            if self.kind == "bright":
                color = rng.uniform(215, 250) * rng.uniform(0.92, 1.0, 3)
            else:
                color = rng.uniform(5, 30) * rng.uniform(0.8, 1.0, 3)
            self.objects.append(dict(
                disc=bool(rng.integers(0, 2)), half_x=half_x, half_y=half_y,
                x=rng.uniform(half_x, width - half_x), y=rng.uniform(half_y, height - half_y),
                vx=speed * np.cos(angle), vy=speed * np.sin(angle), color=color))

    def object_masks(self, frame):
        return object_masks(self.objects, self.width, self.height, frame)

    def rgb(self, frame):
        image = self.background.copy()
        for item, mask in zip(self.objects, self.object_masks(frame)):
            image[mask] = item["color"]
        return image

    def bright_mask(self, frame):
        mask = np.zeros((self.height, self.width), dtype=bool)
        if self.kind == "bright":
            for part in self.object_masks(frame):
                mask |= part
        return mask

    def raw(self, frame):
        """Raw RGGB frame (height, width) uint8 with its own seeded noise."""
        return sensor_frame(self.rgb(frame), self.seed, frame)


def mosaic(image):
    """RGGB samples (height, width) of an RGB image (height, width, 3)."""
    height, width = image.shape[:2]
    samples = np.empty((height, width))
    samples[0::2, 0::2] = image[0::2, 0::2, 0]
    samples[0::2, 1::2] = image[0::2, 1::2, 1]
    samples[1::2, 0::2] = image[1::2, 0::2, 1]
    samples[1::2, 1::2] = image[1::2, 1::2, 2]
    return samples


def sensor_frame(image, seed, frame, sigma=NOISE_SIGMA):
    samples = mosaic(image)
    noise = np.random.default_rng([seed, frame]).normal(0, sigma, samples.shape)
    return np.clip(np.rint(samples + noise), 0, 255).astype(np.uint8)


# SCENES FOR THE MOTION GATE

# Lines of a full-size sensor frame, which set the row timing of the bands
FRAME_LINES = 525
EDGE_LEVEL = 100
EDGE_STEP = 32


class StillScene:
    """The background of a Scene with its sensor noise, and nothing that moves."""

    kind = "still"

    def __init__(self, seed, width, height):
        self.seed = seed
        self.width = width
        self.height = height
        self.background = textured_background(np.random.default_rng(seed), width, height)

    def rgb(self, frame):
        return self.background.copy()

    def raw(self, frame):
        return sensor_frame(self.rgb(frame), self.seed, frame)


class FlatScene(StillScene):
    """One level in every channel, with the sensor noise."""

    kind = "flat"

    def __init__(self, seed, width, height, level):
        self.seed = seed
        self.width = width
        self.height = height
        self.background = np.full((height, width, 3), float(level))


class ObjectScene(StillScene):
    """Bright objects over a still background, shown in some frames only.

    onset holds the objects where they are in frame N from frame N on, appear shows them moving from frame N on and
    disappear shows them moving before frame N.
    """

    def __init__(self, seed, width, height, kind, frame):
        super().__init__(seed, width, height)
        self.kind = kind
        self.first = frame

        # The objects are drawn as a bright Scene's, kept inside short windows and
        # twice as fast, so that they cross tiles.
        rng = np.random.default_rng([seed, 2])
        self.objects = []
        for _ in range(int(rng.integers(2, 4))):
            radius = rng.uniform(0.08, 0.16) * max(height, 64)
            aspect = rng.uniform(0.6, 1.4)
            half_x = min(radius * aspect, 0.45 * width)
            half_y = min(radius / aspect, 0.45 * height)
            speed = rng.uniform(0.02, 0.08) * width
            angle = rng.uniform(0, 2 * np.pi)
            self.objects.append(dict(
                disc=bool(rng.integers(0, 2)), half_x=half_x, half_y=half_y,
                x=rng.uniform(half_x, width - half_x), y=rng.uniform(half_y, height - half_y),
                vx=speed * np.cos(angle), vy=speed * np.sin(angle),
                color=rng.uniform(215, 250) * rng.uniform(0.92, 1.0, 3)))

    def shown(self, frame):
        return frame < self.first if self.kind == "disappear" else frame >= self.first

    def rgb(self, frame):
        image = self.background.copy()
        if self.shown(frame):
            place = self.first if self.kind == "onset" else frame
            for item, mask in zip(self.objects, object_masks(self.objects, self.width,
                                                             self.height, place)):
                image[mask] = item["color"]
        return image


class EdgeScene:
    """A level without noise in which one tile's sum steps by D and back.

    The tile is the last of the binned window. Its first |D| binned pixels in
    raster order are 32 DN brighter (D > 0) or darker in frames n = 1 mod 3,
    so their code moves by one at RANGE 0, and the sum differs by D from
    frame 3k to 3k + 1 and by -D from 3k + 1 to 3k + 2, in both parities.
    """

    kind = "edge"

    def __init__(self, width, height, difference, tile_width=32, tile_height=8):
        self.width = width
        self.height = height
        self.difference = difference
        binned_width, binned_height = width // 4, height // 4
        first_column = (binned_width - 1) // tile_width * tile_width
        first_row = max(binned_height // tile_height - 1, 0) * tile_height
        columns = binned_width - first_column
        count = abs(int(difference))
        if count > columns * min(tile_height, binned_height - first_row):
            raise ValueError(f"edge:{difference} changes more pixels than its tile holds")
        self.pixels = [(first_row + i // columns, first_column + i % columns) for i in range(count)]

    def raw(self, frame):
        raw = np.full((self.height, self.width), EDGE_LEVEL, np.int64)
        if frame % 3 == 1:
            step = EDGE_STEP if self.difference > 0 else -EDGE_STEP
            for y, x in self.pixels:
                block = raw[4 * y:4 * y + 4, 4 * x:4 * x + 4]
                block[0::2, 1::2] += step
                block[1::2, 0::2] += step
        return raw.astype(np.uint8)


class BandScene(StillScene):
    """A still background under mains flicker, seen by a rolling shutter.

    Row y of frame n is offset by A sin(2 pi HZ (n / FPS + y / (525 FPS))),
    the timing of a full-size sensor frame at FPS.
    """

    kind = "band"

    def __init__(self, seed, width, height, hertz, rate, amplitude):
        super().__init__(seed, width, height)
        self.hertz = hertz
        self.rate = rate
        self.amplitude = amplitude

    def rgb(self, frame):
        rows = np.arange(self.height)
        phase = 2 * np.pi * self.hertz * (frame / self.rate + rows / (FRAME_LINES * self.rate))
        return self.background + (self.amplitude * np.sin(phase))[:, None, None]


def gate_scene(spec, seed, width, height):
    """Scene of a spec: still, flat:L, onset:N, appear[:N], disappear[:N], edge:D or band:HZ,FPS,A."""
    name, _, argument = spec.partition(":")
    try:
        values = [float(value) for value in argument.split(",")] if argument else []
    except ValueError:
        raise ValueError(f"scene {spec!r}: arguments must be numbers") from None
    counts = dict(scene=[0], still=[0], flat=[1], onset=[1], appear=[0, 1], disappear=[0, 1],
                  edge=[1], band=[3])
    if name not in counts:
        raise ValueError(f"unknown scene {spec!r} (known: {', '.join(counts)})")
    if len(values) not in counts[name]:
        raise ValueError(f"scene {spec!r} takes {' or '.join(map(str, counts[name]))} arguments")

    if name == "scene":
        return Scene(seed, width, height)
    if name == "still":
        return StillScene(seed, width, height)
    if name == "flat":
        return FlatScene(seed, width, height, values[0])
    if name in ("onset", "appear", "disappear"):
        return ObjectScene(seed, width, height, name, int(values[0]) if values else 10)
    if name == "edge":
        return EdgeScene(width, height, int(values[0]))
    return BandScene(seed, width, height, *values)
