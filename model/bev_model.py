# =============================================================================
# bev_model.py: bit-exact reference model of bev_gather
# =============================================================================

from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

CAMERAS = 6
POINTS = 8
CHANNELS = 16
SLOTS = 16
BANKS = 4
LANES = 2
TILE_STEP = 15
TILE_SIZE = 16
FILL_BEATS = 128
RING_NODE = 1

OP_NONE = 0
OP_WRITE = 1
OP_READ = 2
OP_COMMIT = 3

# Register addresses
REG_MATRIX = 0x00
REG_BANK_MASK = 0x48
REG_ORIGIN_X = 0x50
REG_ORIGIN_Y = 0x51
REG_GRID_SHIFT = 0x52
REG_PILLAR_STEP = 0x53
REG_IMAGE_WIDTH = 0x54
REG_IMAGE_HEIGHT = 0x55
REG_DEPTH_MIN = 0x56
REG_DEPTH_MAX = 0x57
REG_SELF_TEST = 0x58
REG_CAMERA_ENABLE = 0x59

# The one shadow register that the ring reset sets
CAMERA_ENABLE_RESET = 0x3F


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def register_mask(address):
    """Bits of a register that exist; 0 for an unused address."""
    if address < REG_BANK_MASK:
        return 0xFFFF
    if address < REG_BANK_MASK + CAMERAS:
        return 0x000F
    masks = {
        REG_ORIGIN_X: 0xFFFF,
        REG_ORIGIN_Y: 0xFFFF,
        REG_GRID_SHIFT: 0x000F,
        REG_PILLAR_STEP: 0xFFFF,
        REG_IMAGE_WIDTH: 0x07FF,
        REG_IMAGE_HEIGHT: 0x07FF,
        REG_DEPTH_MIN: 0xFFFF,
        REG_DEPTH_MAX: 0xFFFF,
        REG_SELF_TEST: 0x007F,
        REG_CAMERA_ENABLE: 0x003F,
    }
    return masks.get(address, 0)


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

@dataclass
class Config:
    matrix: list = field(default_factory=lambda: [[0] * 12 for _ in range(CAMERAS)])
    bank_mask: list = field(default_factory=lambda: [0xF] * CAMERAS)
    origin_x: int = 0
    origin_y: int = 0
    grid_shift: int = 0
    pillar_step: int = 0
    image_width: int = 2
    image_height: int = 2
    depth_min: int = 1
    depth_max: int = 0xFFFF
    self_test: int = 0
    camera_enable: int = CAMERA_ENABLE_RESET

    def registers(self):
        """Register values by address, as a read returns them."""
        values = {}
        for camera in range(CAMERAS):
            for entry in range(12):
                values[REG_MATRIX + 12 * camera + entry] = self.matrix[camera][entry] & 0xFFFF
            values[REG_BANK_MASK + camera] = self.bank_mask[camera] & 0xF
        values[REG_ORIGIN_X] = self.origin_x & 0xFFFF
        values[REG_ORIGIN_Y] = self.origin_y & 0xFFFF
        values[REG_GRID_SHIFT] = self.grid_shift & 0xF
        values[REG_PILLAR_STEP] = self.pillar_step & 0xFFFF
        values[REG_IMAGE_WIDTH] = self.image_width & 0x7FF
        values[REG_IMAGE_HEIGHT] = self.image_height & 0x7FF
        values[REG_DEPTH_MIN] = self.depth_min & 0xFFFF
        values[REG_DEPTH_MAX] = self.depth_max & 0xFFFF
        values[REG_SELF_TEST] = self.self_test & 0x7F
        values[REG_CAMERA_ENABLE] = self.camera_enable & 0x3F
        return values

    @classmethod
    def from_registers(cls, values):
        """A missing camera_enable takes its ring reset value; every other register 0."""
        def get(address, default=0):
            return values.get(address, default) & register_mask(address)

        config = cls()
        config.matrix = [[to_signed(get(REG_MATRIX + 12 * c + e), 16) for e in range(12)]
                         for c in range(CAMERAS)]
        config.bank_mask = [get(REG_BANK_MASK + c) for c in range(CAMERAS)]
        config.origin_x = to_signed(get(REG_ORIGIN_X), 16)
        config.origin_y = to_signed(get(REG_ORIGIN_Y), 16)
        config.grid_shift = get(REG_GRID_SHIFT)
        config.pillar_step = to_signed(get(REG_PILLAR_STEP), 16)
        config.image_width = get(REG_IMAGE_WIDTH)
        config.image_height = get(REG_IMAGE_HEIGHT)
        config.depth_min = get(REG_DEPTH_MIN)
        config.depth_max = get(REG_DEPTH_MAX)
        config.self_test = get(REG_SELF_TEST)
        config.camera_enable = get(REG_CAMERA_ENABLE, CAMERA_ENABLE_RESET)
        return config

    def flipped_product(self):
        """(lane, product) that the self-test register inverts, or None."""
        lane, product = (self.self_test >> 1) & 3, (self.self_test >> 3) & 15
        if not self.self_test & 1 or lane >= LANES or product > 10:
            return None
        return lane, product


# -----------------------------------------------------------------------------
# Cell word and points
# -----------------------------------------------------------------------------

@dataclass
class Cell:
    grid_x: int
    grid_y: int
    ground_z: int
    camera_mask: int
    frame: int

    def word(self):
        return ((self.grid_x & 0x3FF)
                | (self.grid_y & 0x3FF) << 10
                | (self.ground_z & 0xFFFF) << 20
                | (self.camera_mask & 0x3F) << 36
                | (self.frame & 1) << 42)

    @classmethod
    def decode(cls, word):
        return cls(grid_x=word & 0x3FF,
                   grid_y=(word >> 10) & 0x3FF,
                   ground_z=to_signed(word >> 20, 16),
                   camera_mask=(word >> 36) & 0x3F,
                   frame=(word >> 42) & 1)


def cell_points(config, cell):
    """World points (X, Y, Z) of the pillar, k = 0 to 7."""
    x = to_signed(config.origin_x + (cell.grid_x << config.grid_shift), 16)
    y = to_signed(config.origin_y + (cell.grid_y << config.grid_shift), 16)
    return [(x, y, to_signed(cell.ground_z + k * config.pillar_step, 16)) for k in range(POINTS)]


def cell_cameras(camera_mask):
    return [c for c in range(CAMERAS) if camera_mask >> c & 1]


def enabled_mask(config, cell):
    """The cell's camera_mask AND the active camera_enable, which the lanes split."""
    return cell.camera_mask & config.camera_enable & 0x3F


def cell_cycles(config, word):
    """Cycles that a cell holds the lanes with its tiles resident; 0 for no camera."""
    cameras = len(cell_cameras(enabled_mask(config, Cell.decode(word))))
    return POINTS * -(-cameras // LANES)


def camera_lane(camera_mask, camera):
    """Lane that steps the camera's points."""
    return cell_cameras(camera_mask).index(camera) % LANES


# -----------------------------------------------------------------------------
# Projection, reciprocal, bounds
# -----------------------------------------------------------------------------

@dataclass
class Sample:
    camera: int
    tile_x: int
    tile_y: int
    pixel_x: int
    pixel_y: int
    frac_x: int
    frac_y: int

    def weights(self):
        fx, fy = self.frac_x, self.frac_y
        return [(64 - fx) * (64 - fy), fx * (64 - fy), (64 - fx) * fy, fx * fy]

    def footprint(self):
        px, py = self.pixel_x, self.pixel_y
        return [(px, py), (px + 1, py), (px, py + 1), (px + 1, py + 1)]


def project(matrix, point, flip=None):
    """a[0..2] of section 5.1; flip names a product whose bit 0 is inverted."""
    result = []
    for row in range(3):
        acc = matrix[4 * row + 3] << 12
        for column in range(3):
            product = matrix[4 * row + column] * point[column]
            if flip == 3 * row + column:
                product ^= 1
            acc += product
        result.append(acc >> 10)
    return result


def reciprocal(w):
    """(n, rcp) of section 5.2 for 1 <= w <= 65535."""
    n = w.bit_length() - 1
    m = w << (15 - n)
    return n, (1 << 31) // m


def depth_passes(config, depth):
    return max(config.depth_min, 1) <= depth <= config.depth_max


def project_sample(config, camera, point, flip=None):
    """The sample of one point, or None when the point is not inside."""
    a0, a1, a2 = project(config.matrix[camera], point, flip)
    if not depth_passes(config, a2):
        return None
    n, rcp = reciprocal(a2)
    product_u = a0 * rcp
    product_v = a1 * rcp
    if flip == 9:
        product_u ^= 1
    if flip == 10:
        product_v ^= 1
    u = product_u >> (10 + n)
    v = product_v >> (10 + n)
    if not (0 <= u < (config.image_width - 1) * 64 and 0 <= v < (config.image_height - 1) * 64):
        return None
    x0, y0 = u >> 6, v >> 6
    tile_x, tile_y = x0 // TILE_STEP, y0 // TILE_STEP
    return Sample(camera=camera, tile_x=tile_x, tile_y=tile_y,
                  pixel_x=x0 - TILE_STEP * tile_x, pixel_y=y0 - TILE_STEP * tile_y,
                  frac_x=u & 63, frac_y=v & 63)


def cell_samples(config, word, self_test=True):
    """Every sample of a cell, camera by camera and k in order."""
    cell = Cell.decode(word)
    points = cell_points(config, cell)
    flipped = config.flipped_product() if self_test else None
    mask = enabled_mask(config, cell)
    samples = []
    for camera in cell_cameras(mask):
        flip = None
        if flipped is not None:
            lane, product = flipped
            if camera_lane(mask, camera) == lane:
                flip = product
        for point in points:
            sample = project_sample(config, camera, point, flip)
            if sample is not None:
                samples.append(sample)
    return samples


# -----------------------------------------------------------------------------
# Tile pixels
# -----------------------------------------------------------------------------

MASK64 = (1 << 64) - 1


def pixel(frame, camera, tile_x, tile_y, x, y, channel):
    """Signed INT8 value of channel c of pixel (x, y) of a tile, as the NoC sends it."""
    key = ((frame & 0xFF) << 31 | (camera & 7) << 28 | (tile_x & 0xFF) << 20
           | (tile_y & 0xFF) << 12 | (y & 15) << 8 | (x & 15) << 4 | (channel & 15))
    h = ((key + 1) * 0x9E3779B97F4A7C15) & MASK64
    h ^= h >> 29
    h = (h * 0xBF58476D1CE4E5B9) & MASK64
    h ^= h >> 32
    return to_signed(h & 0xFF, 8)


def pixel_word(frame, camera, tile_x, tile_y, x, y, pixels=pixel):
    """The 16 channels of one pixel, channel c at bits 8c+7:8c."""
    word = 0
    for channel in range(CHANNELS):
        word |= (pixels(frame, camera, tile_x, tile_y, x, y, channel) & 0xFF) << (8 * channel)
    return word


# -----------------------------------------------------------------------------
# Blend and average
# -----------------------------------------------------------------------------

def blend(sample, frame, pixels=pixel):
    """s_c of section 5.5 for c = 0 to 15."""
    values = []
    weights = sample.weights()
    for channel in range(CHANNELS):
        total = 0
        for weight, (x, y) in zip(weights, sample.footprint()):
            total += weight * pixels(frame, sample.camera, sample.tile_x, sample.tile_y, x, y, channel)
        values.append(total >> 4)
    return values


def count_reciprocal(n):
    """R[n] = floor(2^16 / n + 1/2)."""
    return ((1 << 17) + n) // (2 * n)


def average(sums, n):
    if n == 0:
        return [0] * CHANNELS
    scale = count_reciprocal(n)
    return [min(max((total * scale + (1 << 23)) >> 24, -128), 127) for total in sums]


def pack_channels(values):
    word = 0
    for channel, value in enumerate(values):
        word |= (value & 0xFF) << (8 * channel)
    return word


def cell_output(config, word, frame, pixels=pixel, self_test=True):
    """The 128-bit bev_out word of one cell."""
    samples = cell_samples(config, word, self_test)
    sums = [0] * CHANNELS
    for sample in samples:
        for channel, value in enumerate(blend(sample, frame, pixels)):
            sums[channel] += value
    return pack_channels(average(sums, len(samples)))


def cell_tiles(config, word):
    """Tags (frame parity, camera, tile_x, tile_y) that a cell reads."""
    parity = Cell.decode(word).frame
    return {(parity, s.camera, s.tile_x, s.tile_y) for s in cell_samples(config, word)}


# -----------------------------------------------------------------------------
# Tile request and fill
# -----------------------------------------------------------------------------

@dataclass
class TileRequest:
    tile_x: int
    tile_y: int
    camera: int
    frame: int
    slot: int
    epoch: int

    def word(self):
        return ((self.tile_x & 0xFF) | (self.tile_y & 0xFF) << 8 | (self.camera & 7) << 16
                | (self.frame & 1) << 19 | (self.slot & 15) << 20 | (self.epoch & 0xFF) << 24)

    @classmethod
    def decode(cls, word):
        return cls(tile_x=word & 0xFF, tile_y=(word >> 8) & 0xFF, camera=(word >> 16) & 7,
                   frame=(word >> 19) & 1, slot=(word >> 20) & 15, epoch=(word >> 24) & 0xFF)

    def tag(self):
        """tile_fill_tag of every beat of the answer."""
        return (self.epoch << 4) | self.slot


def fill_beats(frame, camera, tile_x, tile_y, pixels=pixel):
    """The 128 fill beats of a tile, 256 bits each."""
    beats = []
    for beat in range(FILL_BEATS):
        y = beat >> 3
        x = 2 * (beat & 7)
        low = pixel_word(frame, camera, tile_x, tile_y, x, y, pixels)
        high = pixel_word(frame, camera, tile_x, tile_y, x + 1, y, pixels)
        beats.append(low | high << 128)
    return beats


def bank_word(slot, x, y):
    """RAM index and word address of pixel (x, y) of a local slot (section 9.2)."""
    return 2 * (y & 1) + (x & 1), slot * 64 + (y >> 1) * 8 + (x >> 1)


# -----------------------------------------------------------------------------
# Configuration ring
# -----------------------------------------------------------------------------

def ring_packet(operation, address=0, data=0, node=RING_NODE):
    return [(operation & 3) << 6 | (node & 0x3F), address & 0xFF, data & 0xFF, (data >> 8) & 0xFF]


class RingNode:
    """Shadow registers and the bytes that the node forwards."""

    def __init__(self):
        self.shadow = {}
        self.reset()

    def reset(self):
        """A ring reset: camera_enable returns to 0x003F, the others keep their values."""
        self.shadow[REG_CAMERA_ENABLE] = CAMERA_ENABLE_RESET

    def packet(self, data):
        operation, node = data[0] >> 6, data[0] & 0x3F
        address = data[1]
        if node != RING_NODE or operation == OP_NONE:
            return list(data)
        if operation == OP_WRITE:
            self.shadow[address] = (data[2] | data[3] << 8) & register_mask(address)
            return list(data)
        if operation == OP_READ:
            value = self.read(address)
            return [data[0], data[1], value & 0xFF, value >> 8]
        return list(data)

    def read(self, address):
        return self.shadow.get(address, 0) & register_mask(address)

    def config(self):
        return Config.from_registers(self.shadow)


def write_config_packets(config, node=RING_NODE):
    """Write packets for every register of a configuration, then a commit."""
    packets = [ring_packet(OP_WRITE, address, value, node)
               for address, value in sorted(config.registers().items())]
    packets.append(ring_packet(OP_COMMIT, 0, 0, node))
    return packets


# -----------------------------------------------------------------------------
# Camera geometry
# -----------------------------------------------------------------------------

def camera_matrix(position, yaw, pitch, focal, width, height, scale=1 / 16):
    """Matrix entries of a pinhole camera at position (cm), yaw and pitch in degrees.

    Yaw turns the view from +Y toward -X and a negative pitch looks down. The
    matrix rows are scaled by 1024 * scale and the offsets by scale / 4, so
    that a[2] is the depth times scale.
    """
    import math
    yaw_rad, pitch_rad = math.radians(yaw), math.radians(pitch)
    forward = (-math.sin(yaw_rad) * math.cos(pitch_rad), math.cos(yaw_rad) * math.cos(pitch_rad),
               math.sin(pitch_rad))
    right = (math.cos(yaw_rad), math.sin(yaw_rad), 0.0)
    down = (forward[1] * right[2] - forward[2] * right[1],
            forward[2] * right[0] - forward[0] * right[2],
            forward[0] * right[1] - forward[1] * right[0])
    centre = (width / 2, height / 2)
    rows = [[focal * right[j] + centre[0] * forward[j] for j in range(3)],
            [focal * down[j] + centre[1] * forward[j] for j in range(3)],
            list(forward)]
    entries = []
    for row in rows:
        offset = -sum(row[j] * position[j] for j in range(3))
        entries += [round(1024 * scale * value) for value in row]
        entries.append(round(scale * offset / 4))
    return entries
