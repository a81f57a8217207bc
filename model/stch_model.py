# ===========================================================================
# stch_model.py : bit-exact reference model of Henley-STCH
# ===========================================================================
#
# Every arithmetic function takes either Python integers or numpy int64
# arrays.  With Python integers the results are exact at any width, and the
# test suite checks that the numpy path gives the same values.

import numpy as np

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10)
CORDIC_STEPS = 15
CORDIC_GAIN = 1.6467602581

TURN = 1 << 16
TEXEL_MASK = (1 << 30) - 1

REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_IRQ_ENABLE = 0x03
REG_FACE_BLOCKS = 0x04
REG_FRAME_SIZE = 0x05
REG_OUT_BASE = 0x06
REG_OUT_STRIDE = 0x07
REG_RING_SEGMENT = 0x08
REG_RING_THETA0 = 0x09
REG_RING_STEP = 0x0A
REG_FEATHER = 0x0B
REG_FILL = 0x0C
REG_LOOP_GAIN = 0x0D
REG_GAIN0 = 0x0E
REG_GAIN1 = 0x0F
REG_SUM0 = 0x30
REG_SUM1 = 0x31
REG_SUM_COUNT = 0x32
REG_OFFSET = 0x40

LENS_BASE = (0x10, 0x20)
LENS_FRAME_BASE = 0x0
LENS_CENTER = 0x1
LENS_THETA_MAX = 0x2
LENS_K1 = 0x3
LENS_K3 = 0x4
LENS_K5 = 0x5
LENS_K7 = 0x6
LENS_ORIGIN = 0x7
LENS_STEP_U = 0xA
LENS_STEP_V = 0xD

MODE_FACE = 0
MODE_RING = 1
MODE_SOLVE = 2

ID_VALUE = 0x53544301


# ---------------------------------------------------------------------------
# Integer functions
# ---------------------------------------------------------------------------

def is_scalar(value):
    return isinstance(value, (int, np.integer, bool, np.bool_))


def where(condition, a, b):
    if is_scalar(condition):
        return a if condition else b
    return np.where(condition, a, b)


def either(a, b):
    if is_scalar(a) and is_scalar(b):
        return bool(a) or bool(b)
    return np.logical_or(a, b)


def rsh(value, n):
    if n == 0:
        return value
    return (value + (1 << (n - 1))) >> n


def clamp(value, low, high):
    return where(value < low, low, where(value > high, high, value))


def sat(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def sign_extend(value, bits):
    return wrap(value & ((1 << bits) - 1), bits)


# ---------------------------------------------------------------------------
# 3.1 Directions
# ---------------------------------------------------------------------------

class LensRegs:
    """Job parameters of one lens, decoded from the register bank."""

    def __init__(self, center_x=0, center_y=0, theta_max=0, k=(0, 0, 0, 0),
                 origin=(0, 0, 0), step_u=(0, 0, 0), step_v=(0, 0, 0),
                 frame_base=0, frame_w=240, frame_h=240):
        self.center_x = center_x
        self.center_y = center_y
        self.theta_max = theta_max
        self.k1, self.k3, self.k5, self.k7 = k
        self.origin = tuple(origin)
        self.step_u = tuple(step_u)
        self.step_v = tuple(step_v)
        self.frame_base = frame_base
        self.frame_w = frame_w
        self.frame_h = frame_h

    @classmethod
    def from_registers(cls, regs, lens):
        base = LENS_BASE[lens]

        def word(offset):
            return regs[base + offset]

        def vector(offset):
            return tuple(sign_extend(word(offset + n), 32) for n in range(3))

        center = word(LENS_CENTER)
        k = tuple(sign_extend(word(offset), 18)
                  for offset in (LENS_K1, LENS_K3, LENS_K5, LENS_K7))
        size = regs[REG_FRAME_SIZE]
        return cls(center_x=center & 0xFFFF, center_y=(center >> 16) & 0xFFFF,
                   theta_max=word(LENS_THETA_MAX) & 0xFFFF, k=k,
                   origin=vector(LENS_ORIGIN), step_u=vector(LENS_STEP_U),
                   step_v=vector(LENS_STEP_V),
                   frame_base=word(LENS_FRAME_BASE),
                   frame_w=size & 0xFF, frame_h=(size >> 8) & 0xFF)


def direction(lens, i, j):
    """Direction of texel (i, j) of the job region: (X, Y, Z), 20-bit signed."""
    result = []
    for n in range(3):
        d = wrap(lens.origin[n] + i * lens.step_u[n] + j * lens.step_v[n], 32)
        result.append(sat(rsh(d, 12), 20))
    return tuple(result)


# ---------------------------------------------------------------------------
# 3.2 CORDIC
# ---------------------------------------------------------------------------

def vector_step(x, y, a, n):
    up = y >= 0
    dx = rsh(y, n)
    dy = rsh(x, n)
    return (where(up, x + dx, x - dx),
            where(up, y - dy, y + dy),
            where(up, a + CORDIC_ANGLES[n], a - CORDIC_ANGLES[n]))


def rotate_step(x, y, a, n):
    up = a >= 0
    dx = rsh(y, n)
    dy = rsh(x, n)
    return (where(up, x - dx, x + dx),
            where(up, y + dy, y - dy),
            where(up, a - CORDIC_ANGLES[n], a + CORDIC_ANGLES[n]))


def cordic_vector(x, y, a):
    for n in range(CORDIC_STEPS):
        x, y, a = vector_step(x, y, a, n)
    return x, y, a


def cordic_rotate(x, y, a):
    for n in range(CORDIC_STEPS):
        x, y, a = rotate_step(x, y, a, n)
    return x, y, a


# ---------------------------------------------------------------------------
# 3.3 Azimuth and off-axis angle
# ---------------------------------------------------------------------------

def azimuth(X, Y):
    """Returns (phi, rho): phi in 1/65536 turn, rho = K * 4 * |(X, Y)|."""
    x = 4 * X
    y = 4 * Y
    back = x < 0
    x = where(back, -x, x)
    y = where(back, -y, y)
    a = where(back, 1 << 19, 0)
    x, y, a = cordic_vector(x, y, a)
    return rsh(a, 4) & (TURN - 1), x


def off_axis(Z, rho):
    """Returns theta in 1/65536 turn, 0..32768."""
    p = 4 * Z
    q = rho
    back = p < 0
    x = where(back, q, p)
    y = where(back, -p, q)
    a = where(back, 1 << 18, 0)
    x, y, a = cordic_vector(x, y, a)
    return clamp(rsh(a, 4), 0, TURN // 2)


# ---------------------------------------------------------------------------
# 3.4 Lens polynomial
# ---------------------------------------------------------------------------

def lens_poly(lens, theta):
    """Radius in 1/32 texel divided by the CORDIC gain."""
    s = rsh(theta * theta, 14)
    p = lens.k7
    p = sat(lens.k5 + rsh(p * s, 14), 18)
    p = sat(lens.k3 + rsh(p * s, 14), 18)
    p = sat(lens.k1 + rsh(p * s, 14), 18)
    return rsh(p * theta, 14)


# ---------------------------------------------------------------------------
# 3.5 Rotation to sensor coordinates
# ---------------------------------------------------------------------------

def rotate_to_sensor(lens, r, phi):
    """Returns (sx, sy) in 1/32 texel, clamped to the frame."""
    x = 4 * r
    y = 0 * r
    a = wrap(phi, 16) * 16
    fold = either(a >= (1 << 18), a < -(1 << 18))
    x = where(fold, -x, x)
    a = where(fold, wrap(a + (1 << 19), 20), a)
    x, y, a = cordic_rotate(x, y, a)
    sx = clamp(lens.center_x + rsh(x, 2), 0, 32 * (8 * lens.frame_w - 1) - 1)
    sy = clamp(lens.center_y + rsh(y, 2), 0, 32 * (8 * lens.frame_h - 1) - 1)
    return sx, sy


def map_point(lens, X, Y, Z):
    """One mapping pipeline: direction to (sx, sy, theta, phi)."""
    phi, rho = azimuth(X, Y)
    theta = off_axis(Z, rho)
    r = lens_poly(lens, theta)
    sx, sy = rotate_to_sensor(lens, r, phi)
    return sx, sy, theta, phi


def map_texel(lens, i, j):
    X, Y, Z = direction(lens, i, j)
    return map_point(lens, X, Y, Z)


# ---------------------------------------------------------------------------
# 3.6 Spans and interpolation
# ---------------------------------------------------------------------------

def interpolate(start, end, m):
    """Texel m (0..3) of the span from point start to point end."""
    xs, ys, ts, ps = start
    xe, ye, te, pe = end
    x = xs + rsh(m * (xe - xs), 2)
    y = ys + rsh(m * (ye - ys), 2)
    theta = ts + rsh(m * (te - ts), 2)
    phi = (ps + rsh(m * wrap(pe - ps, 16), 2)) & (TURN - 1)
    return x, y, theta, phi


# ---------------------------------------------------------------------------
# 3.7 Sensor pattern and bilinear filter
# ---------------------------------------------------------------------------

def sensor_texel(lens, x, y):
    luma = (4 * x + 3 * y + ((x * y) >> 6) + 200 * lens) & 1023
    cb = (512 + 2 * x - y + 37 * lens) & 1023
    cr = (x ^ (2 * y) ^ (341 * lens)) & 1023
    return (cr << 20) | (cb << 10) | luma


def components(word):
    return word & 1023, (word >> 10) & 1023, (word >> 20) & 1023


def pack(luma, cb, cr):
    return (cr << 20) | (cb << 10) | luma


def bilinear(texels, x, y):
    """texels(ix, iy) gives a word; (x, y) in 1/32 texel."""
    ix = x >> 5
    fx = x & 31
    iy = y >> 5
    fy = y & 31
    w00 = (32 - fx) * (32 - fy)
    w10 = fx * (32 - fy)
    w01 = (32 - fx) * fy
    w11 = fx * fy
    p00 = components(texels(ix, iy))
    p10 = components(texels(ix + 1, iy))
    p01 = components(texels(ix, iy + 1))
    p11 = components(texels(ix + 1, iy + 1))
    out = [(w00 * p00[c] + w10 * p10[c] + w01 * p01[c] + w11 * p11[c] + 512)
           >> 10 for c in range(3)]
    return pack(*out)


def filter_lens(lens_index, x, y):
    return bilinear(lambda tx, ty: sensor_texel(lens_index, tx, ty), x, y)


# ---------------------------------------------------------------------------
# 3.8 Coverage, gain and blend
# ---------------------------------------------------------------------------

def apply_gain(gain, word):
    luma, cb, cr = components(word)
    luma = (gain * luma + 512) >> 10
    luma = where(luma > 1023, 1023, luma)
    cb = clamp(512 + rsh(gain * (cb - 512), 10), 0, 1023)
    cr = clamp(512 + rsh(gain * (cr - 512), 10), 0, 1023)
    return pack(luma, cb, cr)


def seam_angle(ring_theta0, ring_step, offset):
    return ring_theta0 + rsh((2 * offset + 1) * ring_step, 1)


def ring_column(phi):
    return phi >> 8


def blend_weight(theta0, phi0, offsets, ring_theta0, ring_step, feather):
    """Lens 0 weight 0..32 when both lenses cover the texel."""
    column = ring_column(phi0)
    o = int(offsets[column]) if is_scalar(column) else offsets[column]
    d = theta0 - seam_angle(ring_theta0, ring_step, o)
    return clamp(16 - rsh(d * feather, 12), 0, 32)


def blend(w0, a0, a1):
    c0 = components(a0)
    c1 = components(a1)
    out = [(w0 * c0[c] + (32 - w0) * c1[c] + 16) >> 5 for c in range(3)]
    return pack(*out)


def blend_texel(job, t0, t1, a0, a1, phi0):
    """Final texel from both lenses' angles and gained texels."""
    cover0 = t0 <= job.lens[0].theta_max
    cover1 = t1 <= job.lens[1].theta_max
    w = blend_weight(t0, phi0, job.offsets, job.ring_theta0, job.ring_step,
                     job.feather)
    w = where(cover0, where(cover1, w, 32), 0)
    mixed = blend(w, a0, a1)
    return where(either(cover0, cover1), mixed, job.fill)


# ---------------------------------------------------------------------------
# 3.9 Ring cost
# ---------------------------------------------------------------------------

def ring_cost(a0_luma, a1_luma, covered):
    cost = (abs(a0_luma - a1_luma) + 2) >> 2
    return where(covered, where(cost > 255, 255, cost), 255)


# ---------------------------------------------------------------------------
# 3.10 Seam recursion, traceback and gain loop
# ---------------------------------------------------------------------------

def seam_solve(cost):
    """cost[c][o] for 256 columns x 32 offsets.  Returns (offsets, bp, C)."""
    columns = len(cost)
    total = [list(cost[0])]
    backpointers = [[1] * 32]
    for c in range(1, columns):
        previous = total[-1]
        column = []
        pointers = []
        for o in range(32):
            best = previous[o]
            pointer = 1
            if o > 0 and previous[o - 1] < best:
                best = previous[o - 1]
                pointer = 0
            if o < 31 and previous[o + 1] < best:
                best = previous[o + 1]
                pointer = 2
            column.append(best + cost[c][o])
            pointers.append(pointer)
        total.append(column)
        backpointers.append(pointers)

    last = total[-1]
    o = last.index(min(last))
    offsets = [0] * columns
    for c in range(columns - 1, -1, -1):
        offsets[c] = o
        if c > 0:
            o = o + backpointers[c][o] - 1
    return offsets, backpointers, total


def gain_update(gain0, gain1, sum0, sum1, loop_gain):
    m = rsh(sum1 - sum0, 13)
    delta = rsh(m * loop_gain, 8)
    return clamp(gain0 + delta, 0, 4095), clamp(gain1 - delta, 0, 4095)


# ---------------------------------------------------------------------------
# Jobs
# ---------------------------------------------------------------------------

class Job:
    """Register values frozen at job start."""

    def __init__(self, regs, offsets):
        self.lens = (LensRegs.from_registers(regs, 0),
                     LensRegs.from_registers(regs, 1))
        blocks = regs[REG_FACE_BLOCKS]
        self.blocks_x = blocks & 0xFF
        self.blocks_y = (blocks >> 8) & 0xFF
        self.out_base = regs[REG_OUT_BASE]
        self.out_stride = regs[REG_OUT_STRIDE]
        self.ring_segment = regs[REG_RING_SEGMENT] & 15
        self.ring_theta0 = regs[REG_RING_THETA0] & 0xFFFF
        self.ring_step = regs[REG_RING_STEP] & 0xFFFF
        self.feather = regs[REG_FEATHER] & 0xFFFF
        self.fill = regs[REG_FILL] & TEXEL_MASK
        self.loop_gain = regs[REG_LOOP_GAIN] & 0xFF
        self.gain = (regs[REG_GAIN0] & 0xFFF, regs[REG_GAIN1] & 0xFFF)
        self.offsets = np.asarray(offsets, dtype=np.int64)


def face_points(job, lens_index, scalar=False):
    """Mapped points of a face job, indexed [j, point] with i = 4 * point."""
    lens = job.lens[lens_index]
    columns = 4 * job.blocks_x + 1
    rows = 16 * job.blocks_y
    if scalar:
        return [[map_texel(lens, 4 * k, j) for k in range(columns)]
                for j in range(rows)]
    j, k = np.meshgrid(np.arange(rows, dtype=np.int64),
                       np.arange(columns, dtype=np.int64), indexing="ij")
    return map_texel(lens, 4 * k, j)


def face_texels(job, lens_index, points=None):
    """Interpolated (x, y, theta, phi) of every texel, arrays [j, i]."""
    if points is None:
        points = face_points(job, lens_index)
    m = np.arange(4, dtype=np.int64)[None, None, :]
    start = tuple(p[:, :-1, None] for p in points)
    end = tuple(p[:, 1:, None] for p in points)
    texels = interpolate(start, end, m)
    rows = texels[0].shape[0]
    return tuple(t.reshape(rows, -1) for t in texels)


def render_face(job):
    """Returns the texel words of the job region as an array [j, i]."""
    gained = []
    angles = []
    for lens_index in range(2):
        x, y, theta, phi = face_texels(job, lens_index)
        word = filter_lens(lens_index, x, y)
        gained.append(apply_gain(job.gain[lens_index], word))
        angles.append((theta, phi))
    return blend_texel(job, angles[0][0], angles[1][0], gained[0],
                       gained[1], angles[0][1])


def render_face_scalar(job):
    """Plain per-texel version of render_face, for cross-checks."""
    points = [face_points(job, lens_index, scalar=True)
              for lens_index in range(2)]
    rows = 16 * job.blocks_y
    width = 16 * job.blocks_x
    out = [[0] * width for _ in range(rows)]
    for j in range(rows):
        for i in range(width):
            k, m = divmod(i, 4)
            texel = []
            for lens_index in range(2):
                start = points[lens_index][j][k]
                end = points[lens_index][j][k + 1]
                x, y, theta, phi = interpolate(start, end, m)
                word = filter_lens(lens_index, x, y)
                texel.append((theta, phi,
                              apply_gain(job.gain[lens_index], word)))
            out[j][i] = blend_texel(job, texel[0][0], texel[1][0],
                                    texel[0][2], texel[1][2], texel[0][1])
    return out


def output_beats(job, words):
    """(address, 128-bit data) of every written beat."""
    words = np.asarray(words, dtype=np.int64)
    beats = []
    rows, width = words.shape
    for j in range(rows):
        row_base = job.out_base + j * job.out_stride
        for b in range(width // 4):
            data = 0
            for m in range(4):
                data |= int(words[j, 4 * b + m]) << (32 * m)
            beats.append(((row_base + 16 * b) & 0xFFFFFFFF, data))
    return beats


def ring_samples(job, lens_index):
    """Mapped (sx, sy, theta, phi) of a ring job, arrays [column, offset]."""
    lens = job.lens[lens_index]
    j, i = np.meshgrid(np.arange(16, dtype=np.int64),
                       np.arange(32, dtype=np.int64), indexing="ij")
    return map_texel(lens, i, j)


def ring_costs(job):
    """Costs [16 columns, 32 offsets], lumas and coverage of a ring job."""
    luma = []
    cover = []
    for lens_index in range(2):
        x, y, theta, _ = ring_samples(job, lens_index)
        word = apply_gain(job.gain[lens_index], filter_lens(lens_index, x, y))
        luma.append(word & 1023)
        cover.append(theta <= job.lens[lens_index].theta_max)
    both = cover[0] & cover[1]
    return ring_cost(luma[0], luma[1], both), luma, both


# ---------------------------------------------------------------------------
# Engine state and register port
# ---------------------------------------------------------------------------

class Engine:
    """Register bank, seam state and job execution at the register level."""

    WRITABLE = {
        REG_FACE_BLOCKS: 0xFFFF, REG_FRAME_SIZE: 0xFFFF,
        REG_OUT_BASE: 0xFFFFFFC0, REG_OUT_STRIDE: 0xFFFFFFC0,
        REG_RING_SEGMENT: 0xF, REG_RING_THETA0: 0xFFFF, REG_RING_STEP: 0xFFFF,
        REG_FEATHER: 0xFFFF, REG_FILL: TEXEL_MASK, REG_LOOP_GAIN: 0xFF,
        REG_GAIN0: 0xFFF, REG_GAIN1: 0xFFF, REG_IRQ_ENABLE: 0x3E,
    }
    LENS_MASKS = (0xFFFFFF00, 0xFFFFFFFF, 0xFFFF, 0x3FFFF, 0x3FFFF, 0x3FFFF,
                  0x3FFFF) + (0xFFFFFFFF,) * 9

    def __init__(self):
        self.reset()

    def reset(self):
        self.regs = [0] * 256
        self.regs[REG_FACE_BLOCKS] = 0x00000101
        self.regs[REG_FRAME_SIZE] = 0x0000F0F0
        self.regs[REG_GAIN0] = 0x400
        self.regs[REG_GAIN1] = 0x400
        self.offsets = [16] * 256
        self.cost = [[255] * 32 for _ in range(256)]
        self.backpointers = [[1] * 32 for _ in range(256)]
        self.sum0 = 0
        self.sum1 = 0
        self.count = 0
        self.status = 0
        self.beats = []

    def mask(self, addr):
        if addr in self.WRITABLE:
            return self.WRITABLE[addr]
        for base in LENS_BASE:
            if base <= addr < base + 16:
                return self.LENS_MASKS[addr - base]
        return None

    def write(self, addr, data):
        if addr == REG_CTRL:
            if data & 1:
                self.start((data >> 1) & 3)
            return
        if addr == REG_STATUS:
            self.status &= ~(data & 0x3E)
            return
        if REG_OFFSET <= addr < REG_OFFSET + 64:
            n = addr - REG_OFFSET
            for k in range(4):
                self.offsets[4 * n + k] = (data >> (8 * k)) & 31
            return
        mask = self.mask(addr)
        if mask is not None:
            self.regs[addr] = data & mask

    def read(self, addr):
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_STATUS:
            return self.status
        if addr == REG_SUM0:
            return self.sum0 & 0xFFFFFF
        if addr == REG_SUM1:
            return self.sum1 & 0xFFFFFF
        if addr == REG_SUM_COUNT:
            return self.count & 0x3FFF
        if REG_OFFSET <= addr < REG_OFFSET + 64:
            n = addr - REG_OFFSET
            return sum(self.offsets[4 * n + k] << (8 * k) for k in range(4))
        if self.mask(addr) is None:
            return 0
        return self.regs[addr]

    def job(self):
        return Job(self.regs, self.offsets)

    def start(self, mode):
        job = self.job()
        if mode == MODE_FACE:
            self.beats.extend(output_beats(job, render_face(job)))
        elif mode == MODE_RING:
            self.run_ring(job)
        elif mode == MODE_SOLVE:
            self.run_solve(job)
        self.status |= 2

    def run_ring(self, job):
        if job.ring_segment == 0:
            self.sum0 = self.sum1 = self.count = 0
        cost, luma, both = ring_costs(job)
        for j in range(16):
            self.cost[16 * job.ring_segment + j] = [int(v) for v in cost[j]]
        self.sum0 += int(np.sum(np.where(both, luma[0], 0)))
        self.sum1 += int(np.sum(np.where(both, luma[1], 0)))
        self.count += int(np.sum(both))

    def run_solve(self, job):
        offsets, backpointers, _ = seam_solve(self.cost)
        self.offsets = offsets
        self.backpointers = backpointers
        gain0, gain1 = gain_update(self.regs[REG_GAIN0], self.regs[REG_GAIN1],
                                   self.sum0, self.sum1, job.loop_gain)
        self.regs[REG_GAIN0] = gain0
        self.regs[REG_GAIN1] = gain1

    def cost_words(self):
        """cost_0 and cost_1 contents, one 128-bit word per column."""
        words = ([], [])
        for c in range(256):
            for h in range(2):
                words[h].append(sum(self.cost[c][16 * h + k] << (8 * k)
                                    for k in range(16)))
        return words

    def backpointer_words(self):
        return [sum(self.backpointers[c][o] << (2 * o) for o in range(32))
                for c in range(256)]
