#!/usr/bin/env python3
# ===========================================================================
# test_model.py : self-test of the reference model
# ===========================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import geometry as geo  # noqa: E402
import stch_model as sm  # noqa: E402


def near_angle(value, expected, tolerance):
    return abs(((value - expected + 32768) % 65536) - 32768) <= tolerance


# ---------------------------------------------------------------------------
# Rounding
# ---------------------------------------------------------------------------

def test_rsh_rounds_half_up():
    assert sm.rsh(3, 1) == 2
    assert sm.rsh(-3, 1) == -1
    assert sm.rsh(5, 2) == 1
    assert sm.rsh(6, 2) == 2
    assert sm.rsh(-6, 2) == -1
    assert sm.rsh(-7, 2) == -2
    assert sm.rsh(7, 0) == 7


def test_direction_saturates():
    lens = sm.LensRegs(origin=(0x7FFFFFFF, -0x80000000, 2047),
                       step_u=(0, 0, 1), step_v=(0, 0, 0))
    assert sm.direction(lens, 0, 0) == ((1 << 19) - 1, -(1 << 19), 0)
    assert sm.direction(lens, 1, 0)[2] == 1


# ---------------------------------------------------------------------------
# CORDIC
# ---------------------------------------------------------------------------

def test_azimuth_of_axes():
    for (x, y), expected in (((1000, 0), 0), ((0, 1000), 16384),
                             ((-1000, 0), 32768), ((0, -1000), 49152),
                             ((700, 700), 8192), ((-700, -700), 40960)):
        phi, rho = sm.azimuth(x, y)
        assert near_angle(phi, expected, 8), (x, y, phi)
        assert abs(rho - 4 * sm.CORDIC_GAIN * np.hypot(x, y)) < 4


def test_off_axis_of_axes():
    assert near_angle(sm.off_axis(1000, 0), 0, 8)
    assert sm.off_axis(-1000, 0) == 32768
    assert near_angle(sm.off_axis(0, 4000), 16384, 8)
    assert near_angle(sm.off_axis(1000, 4000), 8192, 8)


def test_rotation_quadrants():
    lens = sm.LensRegs(center_x=30704, center_y=30704)
    radius = 10000
    length = sm.CORDIC_GAIN * radius
    for phi, (cx, cy) in ((0, (1, 0)), (16384, (0, 1)), (32768, (-1, 0)),
                          (49152, (0, -1))):
        sx, sy = sm.rotate_to_sensor(lens, radius, phi)
        assert abs(sx - 30704 - cx * length) <= 2, (phi, sx)
        assert abs(sy - 30704 - cy * length) <= 2, (phi, sy)


def test_lens_polynomial_linear_term():
    lens = sm.LensRegs(k=(16000, 0, 0, 0))
    assert sm.lens_poly(lens, 16384) == 16000
    assert sm.lens_poly(lens, 8192) == 8000
    assert sm.lens_poly(lens, 0) == 0


# ---------------------------------------------------------------------------
# Filter, gain and blend
# ---------------------------------------------------------------------------

def test_bilinear_corners():
    table = {(10, 20): sm.pack(1, 100, 1000), (11, 20): sm.pack(2, 101, 1001),
             (10, 21): sm.pack(3, 102, 1002), (11, 21): sm.pack(4, 103, 1003)}

    def texels(x, y):
        return table[(x, y)]

    assert sm.bilinear(texels, 10 * 32, 20 * 32) == table[(10, 20)]
    assert sm.bilinear(texels, 10 * 32 + 16, 20 * 32) == sm.pack(2, 101, 1001)
    assert sm.bilinear(texels, 10 * 32 + 16, 20 * 32 + 16) == \
        sm.pack(3, 102, 1002)
    assert sm.components(sm.bilinear(texels, 10 * 32 + 31, 20 * 32 + 31)) \
        == (4, 103, 1003)


def test_sensor_pattern():
    assert sm.sensor_texel(0, 0, 0) == sm.pack(0, 512, 0)
    assert sm.components(sm.sensor_texel(1, 3, 700)) == \
        ((12 + 2100 + 32 + 200) & 1023, (512 + 6 - 700 + 37) & 1023,
         (3 ^ 1400 ^ 341) & 1023)


def test_gain_saturates():
    word = sm.pack(1023, 1023, 0)
    assert sm.apply_gain(0x400, word) == word
    assert sm.apply_gain(4095, word) == sm.pack(1023, 1023, 0)
    assert sm.apply_gain(0, word) == sm.pack(0, 512, 512)
    assert sm.components(sm.apply_gain(0x600, sm.pack(100, 600, 400))) == \
        (150, 644, 344)


def test_blend_weight_limits():
    offsets = [16] * 256
    seam = sm.seam_angle(15838, 34, 16)
    assert seam == 15838 + 561
    assert sm.blend_weight(seam, 0, offsets, 15838, 34, 1928) == 16
    assert sm.blend_weight(seam + 1000, 0, offsets, 15838, 34, 1928) == 0
    assert sm.blend_weight(seam - 1000, 0, offsets, 15838, 34, 1928) == 32
    assert sm.blend(32, 5, 7) == 5
    assert sm.blend(0, 5, 7) == 7


# ---------------------------------------------------------------------------
# Seam
# ---------------------------------------------------------------------------

def test_seam_follows_cheap_path():
    cost = [[200] * 32 for _ in range(256)]
    for c in range(256):
        cost[c][10 + (c // 64)] = 0
    offsets, _, total = seam_solve_checked(cost)
    assert offsets == [10 + (c // 64) for c in range(256)]
    assert min(total[255]) == 0


def seam_solve_checked(cost):
    offsets, backpointers, total = sm.seam_solve(cost)
    for c in range(1, 256):
        assert abs(offsets[c] - offsets[c - 1]) <= 1
    return offsets, backpointers, total


def test_gain_loop():
    assert sm.gain_update(1024, 1024, 0, 8192 * 40, 128) == (1044, 1004)
    assert sm.gain_update(4090, 5, 0, 8192 * 1000, 255) == (4095, 0)


# ---------------------------------------------------------------------------
# Vector path, geometry and ring cells
# ---------------------------------------------------------------------------

def test_numpy_matches_integers():
    rng = np.random.default_rng(7)
    lens = sm.LensRegs(center_x=30704, center_y=30704,
                       k=geo.lens_coefficients())
    directions = rng.integers(-(1 << 19), 1 << 19, size=(3, 400))
    directions[:, :8] = [[(1 << 19) - 1, -(1 << 19), 0, 0, 5, -5, 1, 0],
                         [0, 0, (1 << 19) - 1, -(1 << 19), -5, 5, 0, 0],
                         [-(1 << 19), (1 << 19) - 1, 0, 3, 0, 0, 0, -1]]
    arrays = sm.map_point(lens, *directions.astype(np.int64))
    for n in range(directions.shape[1]):
        scalar = sm.map_point(lens, *(int(v) for v in directions[:, n]))
        assert scalar == tuple(int(a[n]) for a in arrays), n


def test_face_vector_and_scalar_agree():
    engine = geo.engine_with(geo.common_registers()
                             + geo.face_job_registers("+x", 944, 944, 2, 1))
    job = engine.job()
    assert (np.array(sm.render_face_scalar(job)) == sm.render_face(job)).all()


def check_ring_cells(segments, columns):
    misses = geo.check_ring(segments, columns)
    assert not misses, "%d samples outside their cells, first %s" % (
        len(misses), misses[:3])


def test_ring_samples_in_cells():
    check_ring_cells(16, 16)


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS", name)
            except AssertionError as error:
                failed += 1
                print("FAIL", name, error)
    sys.exit(1 if failed else 0)
