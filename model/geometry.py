# ===========================================================================
# geometry.py : firmware-side lens, face and ring register values
# ===========================================================================

import math

import numpy as np

import stch_model as sm

# ---------------------------------------------------------------------------
# Rig and lenses
# ---------------------------------------------------------------------------

FRAME_TILES = 240
SENSOR = 8 * FRAME_TILES
FACE = 1920
CENTER = 32 * (SENSOR - 1) // 2
THETA_MAX_DEGREES = 97.0
CIRCLE_RADIUS = 950.0

# The test cases' circle takes s to about 1.02 near the seam. The throughput
# model also runs this smaller circle, which stays within the 0.9 that the
# integration notes allow.
RANGE_CIRCLE_RADIUS = 830.0

DISTORTION = (1.0, -0.012, 0.004, -0.0008)
CALIBRATION_DEGREES = ((0.35, -0.20, 0.15), (-0.25, 0.30, -0.40))
DIRECTION_SCALE = 1 << 29

RING_THETA0_DEGREES = 87.0
RING_SPAN_DEGREES = 6.0
RING_OFFSETS = 32
RING_COLUMNS = 256
LOOP_GAIN = 128
FEATHER_OFFSETS = 2

FRAME_BASE = (0x10000000, 0x20000000)
OUT_BASE = 0x40000000
OUT_STRIDE = FACE * 4


def degrees_to_angle(degrees):
    return int(round(degrees / 360.0 * 65536))


def rotation(rx, ry, rz):
    ax, ay, az = (math.radians(v) for v in (rx, ry, rz))
    rot_x = np.array([[1, 0, 0],
                      [0, math.cos(ax), -math.sin(ax)],
                      [0, math.sin(ax), math.cos(ax)]])
    rot_y = np.array([[math.cos(ay), 0, math.sin(ay)],
                      [0, 1, 0],
                      [-math.sin(ay), 0, math.cos(ay)]])
    rot_z = np.array([[math.cos(az), -math.sin(az), 0],
                      [math.sin(az), math.cos(az), 0],
                      [0, 0, 1]])
    return rot_z @ rot_y @ rot_x


def lens_matrix(lens):
    """Rig direction to lens frame, calibration included."""
    mount = np.eye(3) if lens == 0 else np.diag([-1.0, 1.0, -1.0])
    return rotation(*CALIBRATION_DEGREES[lens]) @ mount


def lens_coefficients(radius=CIRCLE_RADIUS):
    """K1, K3, K5, K7 register values (1/32 texel per quarter turn^n / K)."""
    tau_max = THETA_MAX_DEGREES / 90.0
    shape = sum(c * tau_max ** (2 * n + 1) for n, c in enumerate(DISTORTION))
    scale = radius / shape
    return tuple(int(round(c * scale * 32 / sm.CORDIC_GAIN))
                 for c in DISTORTION)


def lens_radius(theta, radius=CIRCLE_RADIUS):
    """Ideal radius in texels for an off-axis angle in radians."""
    tau = theta / (math.pi / 2)
    k = lens_coefficients(radius)
    return sum(c * tau ** (2 * n + 1) for n, c in enumerate(k)) \
        * sm.CORDIC_GAIN / 32


# ---------------------------------------------------------------------------
# Cube faces
# ---------------------------------------------------------------------------

FACES = {
    "+x": ((1, 0, 0), (0, 0, -1), (0, -1, 0)),
    "-x": ((-1, 0, 0), (0, 0, 1), (0, -1, 0)),
    "+y": ((0, 1, 0), (1, 0, 0), (0, 0, 1)),
    "-y": ((0, -1, 0), (1, 0, 0), (0, 0, -1)),
    "+z": ((0, 0, 1), (1, 0, 0), (0, -1, 0)),
    "-z": ((0, 0, -1), (-1, 0, 0), (0, -1, 0)),
}


def face_direction(face, i, j):
    centre, right, down = (np.array(v, dtype=float) for v in FACES[face])
    u = (2 * i + 1) / FACE - 1
    v = (2 * j + 1) / FACE - 1
    return centre + u * right + v * down


def to_registers(vector, lens):
    """Lens-frame vector to integer register values, z times K."""
    scaled = np.array(vector, dtype=float) * DIRECTION_SCALE
    scaled[2] *= sm.CORDIC_GAIN
    values = [int(round(v)) for v in scaled]
    for v in values:
        assert abs(v) < (1 << 31) - (1 << 12), "direction overflows 32 bits"
    return values


def face_vectors(face, lens, i0, j0):
    """ORIGIN, STEP_U, STEP_V of a job region starting at face texel (i0, j0)."""
    centre, right, down = (np.array(v, dtype=float) for v in FACES[face])
    matrix = lens_matrix(lens)
    origin = matrix @ face_direction(face, i0, j0)
    step_u = matrix @ (right * 2 / FACE)
    step_v = matrix @ (down * 2 / FACE)
    return (to_registers(origin, lens), to_registers(step_u, lens),
            to_registers(step_v, lens))


# ---------------------------------------------------------------------------
# Ring
# ---------------------------------------------------------------------------

RING_THETA0 = degrees_to_angle(RING_THETA0_DEGREES)
RING_STEP = int(round(RING_SPAN_DEGREES / 360.0 * 65536 / RING_OFFSETS))
FEATHER = int(round(32 * 4096 / (FEATHER_OFFSETS * RING_STEP)))


def ring_targets(first_column, columns):
    """Lens 0 frame unit directions of the cell centres, [column, offset]."""
    j, i = np.meshgrid(np.arange(columns), np.arange(RING_OFFSETS),
                       indexing="ij")
    phi = (first_column + j + 0.5) / RING_COLUMNS * 2 * math.pi
    theta = (RING_THETA0 + (i + 0.5) * RING_STEP) / 65536 * 2 * math.pi
    return np.stack([np.sin(theta) * np.cos(phi),
                     np.sin(theta) * np.sin(phi),
                     np.cos(theta)], axis=-1)


def ring_fit(first_column, columns):
    """Affine (origin, step_u, step_v) in lens 0's frame for one segment.

    The targets are projected onto the plane normal to the segment's middle
    direction, and the affine map is fitted there by least squares, because
    the mapping ignores the length of a direction.
    """
    targets = ring_targets(first_column, columns)
    normal = targets.reshape(-1, 3).mean(axis=0)
    normal /= np.linalg.norm(normal)
    projected = targets / (targets @ normal)[..., None]
    j, i = np.meshgrid(np.arange(columns), np.arange(RING_OFFSETS),
                       indexing="ij")
    basis = np.stack([np.ones(i.size), i.ravel(), j.ravel()], axis=1)
    solution, *_ = np.linalg.lstsq(basis, projected.reshape(-1, 3), rcond=None)
    return solution[0], solution[1], solution[2]


def ring_vectors(segment, lens, columns=16):
    origin, step_u, step_v = ring_fit(segment * columns, columns)
    matrix = lens_matrix(lens) @ lens_matrix(0).T
    return (to_registers(matrix @ origin, lens),
            to_registers(matrix @ step_u, lens),
            to_registers(matrix @ step_v, lens))


# ---------------------------------------------------------------------------
# Register sets
# ---------------------------------------------------------------------------

def lens_registers(lens, radius=CIRCLE_RADIUS):
    """Static per-lens registers as (address, value) pairs."""
    base = sm.LENS_BASE[lens]
    k = lens_coefficients(radius)
    values = [
        (sm.LENS_FRAME_BASE, FRAME_BASE[lens]),
        (sm.LENS_CENTER, (CENTER << 16) | CENTER),
        (sm.LENS_THETA_MAX, degrees_to_angle(THETA_MAX_DEGREES)),
    ]
    for offset, coefficient in zip(
            (sm.LENS_K1, sm.LENS_K3, sm.LENS_K5, sm.LENS_K7), k):
        values.append((offset, coefficient & 0x3FFFF))
    return [(base + offset, value) for offset, value in values]


def vector_registers(lens, vectors):
    base = sm.LENS_BASE[lens]
    pairs = []
    for group, vector in zip((sm.LENS_ORIGIN, sm.LENS_STEP_U, sm.LENS_STEP_V),
                             vectors):
        for n in range(3):
            pairs.append((base + group + n, vector[n] & 0xFFFFFFFF))
    return pairs


def common_registers(radius=CIRCLE_RADIUS):
    pairs = [
        (sm.REG_FRAME_SIZE, (FRAME_TILES << 8) | FRAME_TILES),
        (sm.REG_OUT_BASE, OUT_BASE),
        (sm.REG_OUT_STRIDE, OUT_STRIDE),
        (sm.REG_RING_THETA0, RING_THETA0),
        (sm.REG_RING_STEP, RING_STEP),
        (sm.REG_FEATHER, FEATHER),
        (sm.REG_LOOP_GAIN, LOOP_GAIN),
    ]
    return pairs + lens_registers(0, radius) + lens_registers(1, radius)


def face_job_registers(face, i0, j0, blocks_x, blocks_y):
    pairs = [(sm.REG_FACE_BLOCKS, (blocks_y << 8) | blocks_x)]
    for lens in range(2):
        pairs += vector_registers(lens, face_vectors(face, lens, i0, j0))
    return pairs


def ring_job_registers(segment, columns=16):
    pairs = [(sm.REG_RING_SEGMENT, segment)]
    for lens in range(2):
        pairs += vector_registers(lens, ring_vectors(segment, lens, columns))
    return pairs


def engine_with(pairs):
    engine = sm.Engine()
    for addr, value in pairs:
        engine.write(addr, value)
    return engine


# ---------------------------------------------------------------------------
# Ring cell check
# ---------------------------------------------------------------------------

def check_ring(segments=16, columns=16):
    """Lens 0 samples that fall outside their own ring cell.

    Returns a list of (column, offset, got_column, got_offset).
    """
    misses = []
    engine = engine_with(common_registers())
    for segment in range(segments):
        for addr, value in ring_job_registers(segment, columns):
            engine.write(addr, value)
        lens = sm.LensRegs.from_registers(engine.regs, 0)
        j, i = np.meshgrid(np.arange(columns, dtype=np.int64),
                           np.arange(RING_OFFSETS, dtype=np.int64),
                           indexing="ij")
        _, _, theta, phi = sm.map_texel(lens, i, j)
        got_column = sm.ring_column(phi)
        got_offset = (theta - RING_THETA0) // RING_STEP
        want_column = segment * columns + j
        bad = (got_column != want_column) | (got_offset != i)
        for n in zip(*np.nonzero(bad)):
            misses.append((int(want_column[n]), int(i[n]),
                           int(got_column[n]), int(got_offset[n])))
    return misses


def ring_margin(segments=16, columns=16):
    """Smallest distance of a lens 0 sample to its cell edge, in LSB."""
    engine = engine_with(common_registers())
    worst_phi = worst_theta = 1 << 16
    for segment in range(segments):
        for addr, value in ring_job_registers(segment, columns):
            engine.write(addr, value)
        lens = sm.LensRegs.from_registers(engine.regs, 0)
        j, i = np.meshgrid(np.arange(columns, dtype=np.int64),
                           np.arange(RING_OFFSETS, dtype=np.int64),
                           indexing="ij")
        _, _, theta, phi = sm.map_texel(lens, i, j)
        cell_phi = (phi - (segment * columns + j) * 256) % 65536
        cell_theta = theta - RING_THETA0 - i * RING_STEP
        worst_phi = min(worst_phi, int(np.min(np.minimum(
            cell_phi, 255 - cell_phi))))
        worst_theta = min(worst_theta, int(np.min(np.minimum(
            cell_theta, RING_STEP - 1 - cell_theta))))
    return worst_phi, worst_theta


if __name__ == "__main__":
    print("K1 K3 K5 K7", lens_coefficients())
    print("RING_THETA0", RING_THETA0, "RING_STEP", RING_STEP,
          "FEATHER", FEATHER)
    print("ring check 16 x 16:", len(check_ring()), "misses, margin (phi, "
          "theta) =", ring_margin())
    misses = check_ring(4, 64)
    print("ring check 4 x 64:", len(misses), "misses, first", misses[:4])
