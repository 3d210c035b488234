# =============================================================================
# test_bev_model.py: hand-worked cases of the reference model
# =============================================================================

import math

import pytest

from bev_model import (
    Cell, Config, RingNode, Sample, TileRequest, average, bank_word, blend, camera_lane,
    camera_matrix, cell_cycles, cell_output, cell_points, cell_samples, cell_tiles,
    count_reciprocal, enabled_mask, fill_beats, pack_channels, pixel, pixel_word, project,
    project_sample, reciprocal, register_mask, ring_packet, to_signed, CAMERAS,
    OP_COMMIT, OP_NONE, OP_READ, OP_WRITE, REG_CAMERA_ENABLE,
)


def direct_config():
    """Camera 0 maps a point straight to u = Z and v = Y at depth 64."""
    config = Config(image_width=320, image_height=240, depth_min=1, depth_max=65535,
                    pillar_step=1)
    config.matrix[0] = [0, 0, 1024, 0,
                        0, 1024, 0, 0,
                        0, 0, 0, 16]
    return config


# -----------------------------------------------------------------------------
# Cell word and points
# -----------------------------------------------------------------------------

def test_cell_word_fields():
    cell = Cell(grid_x=0x3FF, grid_y=0x155, ground_z=-2, camera_mask=0b100101, frame=1)
    word = cell.word()
    assert word == 0x3FF | 0x155 << 10 | 0xFFFE << 20 | 0b100101 << 36 | 1 << 42
    assert Cell.decode(word | 0xABC << 52) == cell


def test_points_wrap_in_16_bits():
    config = Config(origin_x=32767, origin_y=-32768, grid_shift=4, pillar_step=-20000)
    cell = Cell(grid_x=1, grid_y=3, ground_z=-30000, camera_mask=1, frame=0)
    points = cell_points(config, cell)
    assert points[0] == (32767 + 16 - 65536, -32768 + 48, -30000)
    assert points[1][2] == -50000 + 65536
    assert points[7][2] == to_signed(-30000 - 7 * 20000, 16)


def test_lane_assignment():
    assert [camera_lane(0b010110, c) for c in (1, 2, 4)] == [0, 1, 0]
    assert camera_lane(0b100000, 5) == 0


# -----------------------------------------------------------------------------
# Projection and reciprocal
# -----------------------------------------------------------------------------

def test_projection_shifts_and_offset():
    matrix = [1024, 0, 0, 3, 0, -1, 0, 0, 0, 0, 0, -1]
    assert project(matrix, (5, 1, 0)) == [5 + 12, -1, -4]
    assert project(matrix, (0, 1023, 0))[1] == -1
    assert project(matrix, (0, 1024, 0))[1] == -1
    assert project(matrix, (0, 1025, 0))[1] == -2


def test_projection_extreme_products():
    matrix = [-32768] * 3 + [32767] + [0] * 8
    point = (-32768, -32768, -32768)
    acc = 3 * (1 << 30) + (32767 << 12)
    assert project(matrix, point)[0] == acc >> 10


@pytest.mark.parametrize("w, n, rcp", [
    (1, 0, 65536),
    (2, 1, 65536),
    (3, 1, 43690),
    (64, 6, 65536),
    (1000, 9, 2147483648 // (1000 << 6)),
    (65535, 15, 32768),
])
def test_reciprocal(w, n, rcp):
    assert reciprocal(w) == (n, rcp)


def test_reciprocal_range():
    for w in range(1, 65536, 7):
        n, rcp = reciprocal(w)
        assert 32768 <= rcp <= 65536
        assert 2 ** n <= w < 2 ** (n + 1)


def test_depth_limits():
    config = direct_config()
    config.matrix[0][11] = 0
    config.matrix[0][10] = 1024
    config.depth_min = 10
    config.depth_max = 20
    inside = [project_sample(config, 0, (0, 64, z)) is not None for z in (9, 10, 20, 21)]
    assert inside == [False, True, True, False]
    config.depth_min = 0
    assert project_sample(config, 0, (0, 64, 0)) is None
    assert project_sample(config, 0, (0, 64, 1)) is not None
    assert project_sample(config, 0, (0, 64, -1)) is None


def test_image_coordinates_at_power_of_two_depth():
    config = direct_config()
    sample = project_sample(config, 0, (0, 64 * 20 + 7, 64 * 29 + 63))
    assert (sample.tile_x, sample.pixel_x, sample.frac_x) == (1, 14, 63)
    assert (sample.tile_y, sample.pixel_y, sample.frac_y) == (1, 5, 7)


def test_image_coordinates_at_depth_three():
    # w = 3: n = 1, rcp = 43690, u = (a0 * 43690) >> 11
    config = direct_config()
    config.matrix[0] = [0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]
    config.matrix[0][0] = 1024
    config.matrix[0][5] = 1024
    config.matrix[0][10] = 1024
    sample = project_sample(config, 0, (100, 200, 3))
    u = (100 * 43690) >> 11
    v = (200 * 43690) >> 11
    assert (u, v) == (2133, 4266)
    assert (sample.tile_x, sample.pixel_x, sample.frac_x) == (2, 3, 2133 & 63)
    assert (sample.tile_y, sample.pixel_y, sample.frac_y) == (4, 6, 4266 & 63)


def test_negative_image_coordinate_floors():
    config = direct_config()
    config.matrix[0] = [0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]
    config.matrix[0][0] = 1024
    config.matrix[0][5] = 1024
    config.matrix[0][10] = 1024
    assert project_sample(config, 0, (-1, 10, 3)) is None
    assert project_sample(config, 0, (0, 10, 3)) is not None


@pytest.mark.parametrize("u, inside", [(-1, False), (0, True), (319 * 64 - 1, True), (319 * 64, False)])
def test_bounds_width(u, inside):
    config = direct_config()
    assert (project_sample(config, 0, (0, 100, u)) is not None) == inside


@pytest.mark.parametrize("v, inside", [(-1, False), (0, True), (239 * 64 - 1, True), (239 * 64, False)])
def test_bounds_height(v, inside):
    config = direct_config()
    assert (project_sample(config, 0, (0, v, 100)) is not None) == inside


@pytest.mark.parametrize("z, u, inside", [
    (32767, None, False), (-32768, 65536, True), (-1000, 129072, True), (-65, 130942, True),
    (-64, 130944, False),
])
def test_bounds_wide_image(z, u, inside):
    # u = 2 Z + 131072 at depth 32, against a right edge at 2046 x 64
    config = Config(image_width=2047, image_height=2047)
    config.matrix[0] = [0, 0, 1024, 16384, 1024, 0, 0, 0, 0, 0, 0, 8]
    sample = project_sample(config, 0, (100, 0, z))
    assert (sample is not None) == inside
    if inside:
        assert 64 * (15 * sample.tile_x + sample.pixel_x) + sample.frac_x == u


@pytest.mark.parametrize("x0, tile, offset", [
    (0, 0, 0), (14, 0, 14), (15, 1, 0), (29, 1, 14), (30, 2, 0), (44, 2, 14), (45, 3, 0),
    (315, 21, 0), (317, 21, 2),
])
def test_tile_stride(x0, tile, offset):
    sample = project_sample(direct_config(), 0, (0, 0, 64 * x0))
    assert (sample.tile_x, sample.pixel_x) == (tile, offset)


def test_weights_sum():
    for fx in (0, 1, 31, 63):
        for fy in (0, 17, 63):
            sample = Sample(0, 0, 0, 0, 0, fx, fy)
            assert sum(sample.weights()) == 4096
    assert Sample(0, 0, 0, 3, 4, 16, 48).weights() == [48 * 16, 16 * 16, 48 * 48, 16 * 48]
    assert Sample(0, 0, 0, 3, 4, 0, 0).footprint() == [(3, 4), (4, 4), (3, 5), (4, 5)]


# -----------------------------------------------------------------------------
# Blend and average
# -----------------------------------------------------------------------------

def table_pixels(table):
    return lambda frame, camera, tx, ty, x, y, channel: table[(x, y)]


def test_blend_exact_and_floor():
    sample = Sample(0, 0, 0, 0, 0, 32, 0)
    values = blend(sample, 0, table_pixels({(0, 0): 1, (1, 0): 2, (0, 1): 0, (1, 1): 0}))
    assert values == [(2048 * 1 + 2048 * 2) // 16] * 16
    sample = Sample(0, 0, 0, 0, 0, 1, 1)
    values = blend(sample, 0, table_pixels({(0, 0): 0, (1, 0): 0, (0, 1): 0, (1, 1): -1}))
    assert values == [-1] * 16
    sample = Sample(0, 0, 0, 0, 0, 0, 0)
    values = blend(sample, 0, table_pixels({(0, 0): -128, (1, 0): 5, (0, 1): 5, (1, 1): 5}))
    assert values == [-128 * 256] * 16


def test_count_reciprocal():
    assert count_reciprocal(1) == 65536
    assert count_reciprocal(2) == 32768
    assert count_reciprocal(3) == 21845
    assert count_reciprocal(9) == 7282
    assert count_reciprocal(48) == 1365
    for n in range(1, 49):
        assert count_reciprocal(n) == math.floor(65536 / n + 0.5)


def test_average_rounding_and_clamp():
    assert average([128] + [-128] + [256 * 5] + [0] * 13, 1)[:4] == [1, 0, 5, 0]
    assert average([200 * 256, -300 * 256] + [0] * 14, 1)[:2] == [127, -128]
    assert average([3 * 256 * 10] + [0] * 15, 3)[0] == 10
    assert average([1] * 16, 0) == [0] * 16


def test_pack_channels():
    assert pack_channels([-1] + [0] * 14 + [0x7F]) == 0xFF | 0x7F << 120


# -----------------------------------------------------------------------------
# Whole cells
# -----------------------------------------------------------------------------

def test_cell_with_no_camera_is_zero():
    config = direct_config()
    word = Cell(1, 2, 3, 0, 0).word()
    assert cell_output(config, word, 0) == 0


def test_cell_of_constant_tile():
    # Every pixel of the tile holds its own row, so each sample is 256 (py + fy / 64).
    config = direct_config()
    config.pillar_step = 0
    word = Cell(grid_x=0, grid_y=0, ground_z=64 * 3 + 10, camera_mask=1, frame=0).word()
    config.origin_y = 64 * 2 + 32
    pixels = lambda frame, camera, tx, ty, x, y, channel: y
    assert cell_output(config, word, 0, pixels) == pack_channels([3] * 16)
    config.origin_y = 64 * 2 + 31
    assert cell_output(config, word, 0, pixels) == pack_channels([2] * 16)


def test_cell_average_over_cameras():
    config = direct_config()
    config.pillar_step = 0
    config.matrix[1] = list(config.matrix[0])
    config.matrix[1][3] = 64 * 15 // 4
    word = Cell(grid_x=0, grid_y=0, ground_z=64 * 2, camera_mask=0b11, frame=1).word()
    pixels = lambda frame, camera, tx, ty, x, y, channel: 10 * camera + tx + channel
    expected = [round((0 + 0 + c + 10 + 1 + c) / 2 + 0.0001) for c in range(16)]
    assert cell_output(config, word, 1, pixels) == pack_channels(expected)


def test_self_test_flip_changes_only_its_lane():
    # acc[0] = X + Z = 1024, so inverting bit 0 of the odd product M[0][2] Z moves a[0] to 0.
    config = direct_config()
    config.pillar_step = 0
    config.matrix[0] = [1, 0, 1, 0, 0, 1024, 0, 0, 0, 0, 0, 16]
    config.matrix[1] = list(config.matrix[0])
    config.origin_x = 1
    word = Cell(grid_x=0, grid_y=64, ground_z=1023, camera_mask=0b11, frame=0).word()
    plain = cell_samples(config, word)
    assert [s.frac_x for s in plain] == [1] * 16
    config.self_test = 1 | 1 << 1 | 2 << 3
    assert config.flipped_product() == (1, 2)
    flipped = cell_samples(config, word)
    assert flipped[:8] == plain[:8]
    assert [s.frac_x for s in flipped[8:]] == [0] * 8
    assert cell_samples(config, word, self_test=False) == plain
    config.self_test = 1 | 2 << 1 | 2 << 3
    assert config.flipped_product() is None
    config.self_test = 1 | 1 << 1 | 11 << 3
    assert config.flipped_product() is None
    assert cell_samples(config, word) == plain


# -----------------------------------------------------------------------------
# Tile ports
# -----------------------------------------------------------------------------

def test_tile_request_fields():
    request = TileRequest(tile_x=0x12, tile_y=0x34, camera=5, frame=1, slot=9, epoch=0xA7)
    word = request.word()
    assert word == 0xA7 << 24 | 9 << 20 | 1 << 19 | 5 << 16 | 0x34 << 8 | 0x12
    assert TileRequest.decode(word) == request
    assert request.tag() == 0xA79


def test_fill_beat_layout():
    beats = fill_beats(3, 2, 7, 8)
    assert len(beats) == 128
    assert beats[9] & ((1 << 128) - 1) == pixel_word(3, 2, 7, 8, 2, 1)
    assert beats[9] >> 128 == pixel_word(3, 2, 7, 8, 3, 1)
    assert (beats[127] >> (128 + 8 * 15)) & 0xFF == pixel(3, 2, 7, 8, 15, 15, 15) & 0xFF


def test_pixel_depends_on_every_field():
    base = (4, 1, 10, 11, 2, 3, 5)
    reference = [pixel(*base, ) for _ in range(1)][0]
    changed = 0
    for index in range(7):
        for delta in (1, 2, 3):
            args = list(base)
            args[index] += delta
            changed += pixel(*args) != reference
    assert changed >= 18
    values = {pixel(0, 0, 0, 0, x, y, 0) for x in range(16) for y in range(16)}
    assert min(values) < -100 and max(values) > 100


def test_bank_word():
    assert bank_word(2, 3, 5) == (3, 2 * 64 + 2 * 8 + 1)
    assert bank_word(0, 14, 15) == (2, 7 * 8 + 7)


# -----------------------------------------------------------------------------
# Ring and registers
# -----------------------------------------------------------------------------

def test_register_masks():
    assert register_mask(0x00) == 0xFFFF
    assert register_mask(0x47) == 0xFFFF
    assert register_mask(0x48) == 0xF
    assert register_mask(0x4E) == 0
    assert register_mask(0x54) == 0x7FF
    assert register_mask(0x58) == 0x7F
    assert register_mask(0x59) == 0x3F
    assert register_mask(0x5A) == 0


def test_ring_node_forwarding():
    node = RingNode()
    write = ring_packet(OP_WRITE, 0x48, 0xFFF3)
    assert node.packet(write) == write
    assert node.packet(ring_packet(OP_READ, 0x48)) == [0x81, 0x48, 0x03, 0x00]
    node.packet(ring_packet(OP_WRITE, 0x05, 0xBEEF))
    assert node.packet(ring_packet(OP_READ, 0x05, 0x1234)) == [0x81, 0x05, 0xEF, 0xBE]
    node.packet(ring_packet(OP_WRITE, 0x4F, 0x1234))
    assert node.packet(ring_packet(OP_READ, 0x4F)) == [0x81, 0x4F, 0, 0]
    other = ring_packet(OP_WRITE, 0x05, 0x1111, node=2)
    assert node.packet(other) == other
    assert node.read(0x05) == 0xBEEF
    idle = ring_packet(OP_NONE, 0x05, 0x2222)
    assert node.packet(idle) == idle
    assert node.packet(ring_packet(OP_READ, 0x05, 0, node=3)) == [0x83, 0x05, 0, 0]
    assert node.packet(ring_packet(OP_COMMIT)) == [0xC1, 0, 0, 0]


def test_config_registers_round_trip():
    config = Config(origin_x=-5, origin_y=7, grid_shift=3, pillar_step=-25, image_width=640,
                    image_height=480, depth_min=2, depth_max=4000, self_test=0x55)
    config.matrix[5][11] = -32768
    config.bank_mask[2] = 0b0101
    config.camera_enable = 0b101101
    assert Config.from_registers(config.registers()) == config


# -----------------------------------------------------------------------------
# Camera geometry
# -----------------------------------------------------------------------------

def test_camera_axis_hits_image_centre():
    matrix = camera_matrix((0, 0, 160), 0, 0, 240, 320, 240)
    config = Config(image_width=320, image_height=240, depth_min=1, depth_max=65535)
    config.matrix[0] = matrix
    sample = project_sample(config, 0, (0, 3200, 160))
    u = 64 * (15 * sample.tile_x + sample.pixel_x) + sample.frac_x
    v = 64 * (15 * sample.tile_y + sample.pixel_y) + sample.frac_y
    assert abs(u - 160 * 64) <= 64
    assert abs(v - 120 * 64) <= 64


# -----------------------------------------------------------------------------
# Camera enable
# -----------------------------------------------------------------------------

def six_camera_config():
    """Every camera sees the cell, each in tile column tile_x = camera."""
    config = direct_config()
    for camera in range(CAMERAS):
        config.matrix[camera] = list(config.matrix[0])
        config.matrix[camera][3] = 64 * 15 * camera // 4
    return config


def camera_pixels(frame, camera, tile_x, tile_y, x, y, channel):
    return 20 * camera - 50 + channel


def test_enable_reset_value():
    assert Config().camera_enable == 0x3F
    assert Config.from_registers({}).camera_enable == 0x3F
    assert Config.from_registers({REG_CAMERA_ENABLE: 0xFFC5}).camera_enable == 0x05


def test_each_camera_disabled():
    config = six_camera_config()
    word = Cell(grid_x=0, grid_y=0, ground_z=64 * 2, camera_mask=0x3F, frame=0).word()
    assert {s.camera for s in cell_samples(config, word)} == set(range(CAMERAS))
    assert cell_cycles(config, word) == 24
    for camera in range(CAMERAS):
        config.camera_enable = 0x3F & ~(1 << camera)
        samples = cell_samples(config, word)
        assert len(samples) == 40
        assert camera not in {s.camera for s in samples}
        assert camera not in {tag[1] for tag in cell_tiles(config, word)}
        assert cell_cycles(config, word) == 24
        named = Cell(grid_x=0, grid_y=0, ground_z=64 * 2, camera_mask=config.camera_enable, frame=0).word()
        config.camera_enable = 0x3F
        expected = cell_output(config, named, 0, camera_pixels)
        config.camera_enable = 0x3F & ~(1 << camera)
        assert cell_output(config, word, 0, camera_pixels) == expected
        assert cell_output(config, word, 0, camera_pixels) != cell_output(
            six_camera_config(), word, 0, camera_pixels)


def test_all_cameras_disabled():
    config = six_camera_config()
    config.camera_enable = 0
    word = Cell(grid_x=0, grid_y=0, ground_z=64 * 2, camera_mask=0x3F, frame=1).word()
    assert cell_samples(config, word) == []
    assert cell_tiles(config, word) == set()
    assert cell_cycles(config, word) == 0
    assert cell_output(config, word, 1, camera_pixels) == 0


def test_enable_ignores_cameras_the_cell_does_not_name():
    config = six_camera_config()
    config.camera_enable = 0b110011
    cell = Cell(grid_x=0, grid_y=0, ground_z=64 * 2, camera_mask=0b011110, frame=0)
    assert enabled_mask(config, cell) == 0b010010
    assert cell_cycles(config, cell.word()) == 8


def test_disabled_camera_moves_lanes():
    # Cameras 0, 1 and 2 with camera 1 disabled: camera 2 moves to lane 1, so
    # the self-test of lane 1 (odd product M[0][2] Z, acc[0] = 1024) hits it.
    config = direct_config()
    config.pillar_step = 0
    config.origin_x = 1
    for camera in range(3):
        config.matrix[camera] = [1, 0, 1, 0, 0, 1024, 0, 0, 0, 0, 0, 16]
    config.camera_enable = 0b111101
    word = Cell(grid_x=0, grid_y=64, ground_z=1023, camera_mask=0b000111, frame=0).word()
    assert cell_cycles(config, word) == 8
    assert camera_lane(enabled_mask(config, Cell.decode(word)), 2) == 1
    plain = cell_samples(config, word)
    assert [s.frac_x for s in plain] == [1] * 16
    config.self_test = 1 | 1 << 1 | 2 << 3
    flipped = cell_samples(config, word)
    assert [s.camera for s in flipped] == [0] * 8 + [2] * 8
    assert [s.frac_x for s in flipped] == [1] * 8 + [0] * 8


def test_ring_reset_sets_only_camera_enable():
    node = RingNode()
    assert node.read(REG_CAMERA_ENABLE) == 0x3F
    assert node.config().camera_enable == 0x3F
    node.packet(ring_packet(OP_WRITE, REG_CAMERA_ENABLE, 0xFFFB))
    node.packet(ring_packet(OP_WRITE, 0x48, 0x0003))
    assert node.packet(ring_packet(OP_READ, REG_CAMERA_ENABLE)) == [0x81, 0x59, 0x3B, 0x00]
    assert node.config().camera_enable == 0x3B
    node.reset()
    assert node.read(REG_CAMERA_ENABLE) == 0x3F
    assert node.read(0x48) == 0x3
    assert node.config().camera_enable == 0x3F
