from dataclasses import dataclass
from fractions import Fraction

import numpy as np

# CONSTANTS
COORD_MAX = (1 << 24) - 1
DEPTH_MAX = (1 << 32) - 1
STEEP_LIMIT = 1 << 36
BLOCK_UNITS = 2048

DEFAULT_CONTROL = 0x0000_0002
DEFAULT_SAMPLE_POS = 0xEAA2_6E26
DEFAULT_SCISSOR = 0xFFFF_0000

# BIT FIELDS
# Each layout lists (name, lowest bit, width, signed) from bit 0 up.

TRIANGLE_LAYOUT = [
    ("x0", 0, 24, False), ("y0", 24, 24, False), ("z0", 48, 32, False),
    ("x1", 80, 24, False), ("y1", 104, 24, False), ("z1", 128, 32, False),
    ("x2", 160, 24, False), ("y2", 184, 24, False), ("z2", 208, 32, False),
    ("tag", 240, 16, False),
]

RECORD_LAYOUT = [
    ("x0", 0, 24, False), ("y0", 24, 24, False),
    ("x1", 48, 24, False), ("y1", 72, 24, False),
    ("x2", 96, 24, False), ("y2", 120, 24, False),
    ("orientation", 144, 1, False),
    ("x_first", 145, 16, False), ("x_last", 161, 16, False),
    ("y_first", 177, 16, False), ("y_last", 193, 16, False),
    ("tag", 209, 16, False),
    ("msaa", 225, 2, False),
    ("conservative", 227, 1, False),
    ("sample_pos", 228, 32, False),
    ("zo", 260, 47, True),
    ("gx", 307, 37, True),
    ("gy", 344, 37, True),
    ("e", 381, 6, False),
    ("steep", 387, 1, False),
    ("zmin", 388, 24, False),
    ("zmax", 412, 24, False),
]

EDGE_LAYOUT = [("a", 0, 25, True), ("b", 25, 25, True), ("f", 50, 51, True)]
EDGE_BITS = 101

DESCRIPTOR0_LAYOUT = [
    ("tag", 202, 16, False),
    ("msaa", 218, 2, False),
    ("conservative", 220, 1, False),
    ("sample_pos", 221, 32, False),
    ("zmin", 253, 24, False),
]

DESCRIPTOR1_LAYOUT = [
    ("zo", 101, 47, True),
    ("gx", 148, 37, True),
    ("gy", 185, 37, True),
    ("e", 222, 6, False),
    ("steep", 228, 1, False),
    ("zmax", 229, 24, False),
]

COMMAND_LAYOUT = [
    ("kind", 0, 1, False),
    ("bx", 1, 13, False), ("by", 14, 13, False),
    ("col_first", 27, 3, False), ("col_last", 30, 3, False),
    ("row_first", 33, 3, False), ("row_last", 36, 3, False),
]

BEAT_LAYOUT = [
    ("coverage", 0, 64, False),
    ("bx", 64, 13, False), ("by", 77, 13, False),
    ("sample", 90, 2, False),
    ("tag", 92, 16, False),
    ("zmin", 108, 24, False),
    ("zmax", 132, 24, False),
]


def fits(value, width, signed=False):
    if signed:
        return -(1 << (width - 1)) <= value < (1 << (width - 1))
    return 0 <= value < (1 << width)


def pack(layout, values, word=0):
    for name, low, width, signed in layout:
        value = int(values[name])
        if not fits(value, width, signed):
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= (value & ((1 << width) - 1)) << low
    return word


def unpack(layout, word):
    values = {}
    for name, low, width, signed in layout:
        value = (word >> low) & ((1 << width) - 1)
        if signed and value >> (width - 1):
            value -= 1 << width
        values[name] = value
    return values


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    control: int = DEFAULT_CONTROL
    sample_pos: int = DEFAULT_SAMPLE_POS
    scissor_x: int = DEFAULT_SCISSOR
    scissor_y: int = DEFAULT_SCISSOR

    @property
    def msaa(self):
        return min(self.control & 3, 2)

    @property
    def samples(self):
        return 1 << self.msaa

    @property
    def conservative(self):
        return bool(self.control >> 2 & 1)

    @property
    def cull_neg(self):
        return bool(self.control >> 3 & 1)

    @property
    def cull_pos(self):
        return bool(self.control >> 4 & 1)

    @property
    def scissor(self):
        return (self.scissor_x & 0xFFFF, self.scissor_x >> 16,
                self.scissor_y & 0xFFFF, self.scissor_y >> 16)

    def registers(self):
        return [self.control & 0x1F, self.sample_pos, self.scissor_x, self.scissor_y]


def sample_offsets(sample_pos, samples, conservative):
    if conservative:
        return [(128, 128)] * samples
    return [(16 * (sample_pos >> 8 * s & 0xF), 16 * (sample_pos >> 8 * s + 4 & 0xF))
            for s in range(samples)]


# TRIANGLE BEAT

@dataclass(frozen=True)
class Triangle:
    x: tuple
    y: tuple
    z: tuple
    tag: int = 0

    def pack(self):
        values = {"tag": self.tag}
        for k in range(3):
            values[f"x{k}"], values[f"y{k}"], values[f"z{k}"] = self.x[k], self.y[k], self.z[k]
        return pack(TRIANGLE_LAYOUT, values)

    @classmethod
    def unpack(cls, word):
        v = unpack(TRIANGLE_LAYOUT, word)
        return cls(tuple(v[f"x{k}"] for k in range(3)), tuple(v[f"y{k}"] for k in range(3)),
                   tuple(v[f"z{k}"] for k in range(3)), v["tag"])

    @classmethod
    def from_pixels(cls, vertices, tag=0):
        """Vertices as (x, y, z) with x and y in pixels, rounded to the 1/256 grid."""
        xs = tuple(min(max(round(v[0] * 256), 0), COORD_MAX) for v in vertices)
        ys = tuple(min(max(round(v[1] * 256), 0), COORD_MAX) for v in vertices)
        zs = tuple(int(v[2]) for v in vertices)
        return cls(xs, ys, zs, tag)


# RECIPROCAL

def seed(i):
    return ((1 << 26) // (513 + 2 * i) + 1) // 2


SEED_TABLE = tuple(seed(i) for i in range(256))


def newton_step(m, t):
    """One Newton step on seed t for mantissa m; works on ints and int64 arrays."""
    d = (1 << 39) - m * t
    return (t << 8) + ((t * d) >> 31)


def reciprocal(a):
    """Returns (k, m, R) with 1/a close to R * 2^(-24-k)."""
    k = a.bit_length() - 1
    m = (a << (49 - k)) >> 26
    return k, m, newton_step(m, SEED_TABLE[(m >> 15) & 0xFF])


# SETUP

@dataclass
class Setup:
    triangle: Triangle
    config: Config
    dropped: str = ""
    area2: int = 0
    s: int = 1
    a: tuple = ()
    b: tuple = ()
    c: tuple = ()
    top_left: tuple = ()
    f: tuple = ()
    box: tuple = ()                 # unclipped pixel box, x first/last, y first/last
    clip: tuple = ()                # after the scissor
    zmin: int = 0
    zmax: int = 0
    k: int = 0
    m: int = 0
    r: int = 0
    nx: int = 0
    ny: int = 0
    gx: int = 0
    gy: int = 0
    steep: bool = False
    zo: int = 0
    e: int = 0

    @property
    def orientation(self):
        return int(self.area2 < 0)


def edge_equations(xs, ys, s, conservative):
    a, b, c, tl, f = [], [], [], [], []
    for k in range(3):
        j = (k + 1) % 3
        ak = s * (ys[k] - ys[j])
        bk = s * (xs[j] - xs[k])
        ck = -ak * xs[k] - bk * ys[k]
        top_left = ak > 0 or (ak == 0 and bk > 0)
        if conservative:
            fk = ck + 128 * (abs(ak) + abs(bk))
        else:
            fk = ck - 1 + int(top_left)
        a.append(ak)
        b.append(bk)
        c.append(ck)
        tl.append(top_left)
        f.append(fk)
    return tuple(a), tuple(b), tuple(c), tuple(tl), tuple(f)


def setup(tri, cfg):
    xs, ys, zs = tri.x, tri.y, tri.z
    st = Setup(tri, cfg)

    # area and culling
    dx1, dy1 = xs[1] - xs[0], ys[1] - ys[0]
    dx2, dy2 = xs[2] - xs[0], ys[2] - ys[0]
    st.area2 = dx1 * dy2 - dx2 * dy1
    if st.area2 == 0:
        st.dropped = "zero area"
        return st
    if (cfg.cull_neg and st.area2 < 0) or (cfg.cull_pos and st.area2 > 0):
        st.dropped = "culled"
        return st
    st.s = 1 if st.area2 > 0 else -1

    # edges
    st.a, st.b, st.c, st.top_left, st.f = edge_equations(xs, ys, st.s, cfg.conservative)

    # pixel box and scissor
    st.box = (min(xs) >> 8, max(xs) >> 8, min(ys) >> 8, max(ys) >> 8)
    sx_first, sx_last, sy_first, sy_last = cfg.scissor
    st.clip = (max(st.box[0], sx_first), min(st.box[1], sx_last),
               max(st.box[2], sy_first), min(st.box[3], sy_last))
    if st.clip[0] > st.clip[1] or st.clip[2] > st.clip[3]:
        st.dropped = "scissor"
        return st

    st.zmin, st.zmax = min(zs), max(zs)

    # reciprocal
    st.k, st.m, st.r = reciprocal(abs(st.area2))

    # depth plane
    dz1, dz2 = zs[1] - zs[0], zs[2] - zs[0]
    st.nx = dz1 * dy2 - dz2 * dy1
    st.ny = dz2 * dx1 - dz1 * dx2
    gx = (st.s * st.nx * st.r) >> (8 + st.k)
    gy = (st.s * st.ny * st.r) >> (8 + st.k)
    st.steep = abs(gx) >= STEEP_LIMIT or abs(gy) >= STEEP_LIMIT
    if st.steep:
        return st
    st.gx, st.gy = gx, gy
    st.zo = ((zs[0] << 16) - gx * xs[0] - gy * ys[0]) >> 16

    # error exponent
    wx = (st.box[1] - st.box[0] + 16).bit_length()
    wy = (st.box[3] - st.box[2] + 16).bit_length()
    st.e = 3 + max(abs(gx).bit_length() + wx - 24, abs(gy).bit_length() + wy - 24,
                   wx - 8, wy - 8, 0)
    return st


# PRIMITIVE BUFFER RECORD AND DESCRIPTOR

def pack_record(st):
    cfg = st.config
    values = {
        "orientation": st.orientation,
        "x_first": st.clip[0], "x_last": st.clip[1],
        "y_first": st.clip[2], "y_last": st.clip[3],
        "tag": st.triangle.tag,
        "msaa": cfg.msaa,
        "conservative": int(cfg.conservative),
        "sample_pos": cfg.sample_pos,
        "zo": st.zo, "gx": st.gx, "gy": st.gy, "e": st.e, "steep": int(st.steep),
        "zmin": st.zmin >> 8, "zmax": st.zmax >> 8,
    }
    for k in range(3):
        values[f"x{k}"], values[f"y{k}"] = st.triangle.x[k], st.triangle.y[k]
    return pack(RECORD_LAYOUT, values)


def record_edges(record):
    """Edges as the walker forms them from a record: (A, B, F) per edge."""
    v = unpack(RECORD_LAYOUT, record)
    xs = (v["x0"], v["x1"], v["x2"])
    ys = (v["y0"], v["y1"], v["y2"])
    s = -1 if v["orientation"] else 1
    a, b, _, _, f = edge_equations(xs, ys, s, bool(v["conservative"]))
    return list(zip(a, b, f))


def pack_descriptor(record):
    """The two 280-bit descriptor beats for a record."""
    v = unpack(RECORD_LAYOUT, record)
    edges = record_edges(record)
    beat0 = pack(DESCRIPTOR0_LAYOUT, v)
    for k in range(2):
        beat0 |= pack(EDGE_LAYOUT, dict(zip("abf", edges[k]))) << (EDGE_BITS * k)
    beat1 = pack(DESCRIPTOR1_LAYOUT, v, pack(EDGE_LAYOUT, dict(zip("abf", edges[2]))))
    return beat0, beat1


def unpack_descriptor(beat0, beat1):
    v = unpack(DESCRIPTOR0_LAYOUT, beat0)
    v.update(unpack(DESCRIPTOR1_LAYOUT, beat1))
    edge_mask = (1 << EDGE_BITS) - 1
    words = [beat0 & edge_mask, beat0 >> EDGE_BITS & edge_mask, beat1 & edge_mask]
    v["edges"] = [tuple(unpack(EDGE_LAYOUT, w)[n] for n in "abf") for w in words]
    return v


def pack_command(bx, by, clip):
    """Block command with the block's part of the clipped box."""
    return pack(COMMAND_LAYOUT, {
        "kind": 0, "bx": bx, "by": by,
        "col_first": max(clip[0] - 8 * bx, 0), "col_last": min(clip[1] - 8 * bx, 7),
        "row_first": max(clip[2] - 8 * by, 0), "row_last": min(clip[3] - 8 * by, 7),
    })


TRIANGLE_END = 1


def pack_beat(coverage, bx, by, sample, tag, zmin, zmax):
    return pack(BEAT_LAYOUT, {"coverage": coverage, "bx": bx, "by": by, "sample": sample,
                              "tag": tag, "zmin": zmin, "zmax": zmax})


def stream_of(bx, by):
    return (bx % 4) + 4 * (by % 2)


# TILE DEPTH RANGE

def depth_range(st, bx, by):
    """Depth range of blocks; bx and by may be ints or int64 arrays."""
    low_clamp, high_clamp = st.zmin >> 8, st.zmax >> 8
    if st.steep:
        return np.full_like(bx, low_clamp), np.full_like(bx, high_clamp)
    zb = (st.zo << 8) + 8 * (st.gx * bx + st.gy * by)
    margin = 1 << (st.e + 8)
    lo = zb + min(0, 8 * st.gx) + min(0, 8 * st.gy) - margin
    hi = zb + max(0, 8 * st.gx) + max(0, 8 * st.gy) + margin
    return (np.clip(lo >> 16, low_clamp, high_clamp),
            np.clip(hi >> 16, low_clamp, high_clamp))


# TILE PATH
# One block from its descriptor and command, as a tile would see it.

def saturate(value, width):
    limit = (1 << (width - 1)) - 1
    return max(-limit - 1, min(limit, value))


def tile_block(beat0, beat1, command):
    """Returns (masks, zmin, zmax) for one block command, or None for no beat."""
    d = unpack_descriptor(beat0, beat1)
    c = unpack(COMMAND_LAYOUT, command)
    samples = 1 << min(d["msaa"], 2)
    offsets = sample_offsets(d["sample_pos"], samples, bool(d["conservative"]))
    origin = [saturate(f + BLOCK_UNITS * (a * c["bx"] + b * c["by"]), 38)
              for a, b, f in d["edges"]]

    masks = []
    for ox, oy in offsets:
        mask = 0
        for v in range(c["row_first"], c["row_last"] + 1):
            for u in range(c["col_first"], c["col_last"] + 1):
                dx, dy = 256 * u + ox, 256 * v + oy
                if all(g + a * dx + b * dy >= 0 for g, (a, b, _) in zip(origin, d["edges"])):
                    mask |= 1 << (8 * v + u)
        masks.append(mask)
    if not any(masks):
        return None

    plane = Setup(None, None, zo=d["zo"], gx=d["gx"], gy=d["gy"], e=d["e"],
                  steep=bool(d["steep"]), zmin=d["zmin"] << 8, zmax=d["zmax"] << 8)
    zmin, zmax = depth_range(plane, c["bx"], c["by"])
    return masks, int(zmin), int(zmax)


# COVERAGE

PIXEL_U = np.arange(8, dtype=np.int64)
BAND_BLOCKS = 1 << 20
PIECE_BLOCKS = 1 << 15


def covered_chunks(st):
    """Yields (bx, by, covered) for pieces of the box, covered shaped (n, S, 8, 8) as [v][u].

    Only blocks with a covered sample are returned, in (by, bx) order.
    """
    cfg = st.config
    x_first, x_last, y_first, y_last = st.clip
    a = np.array(st.a, dtype=np.int64)
    b = np.array(st.b, dtype=np.int64)
    f = np.array(st.f, dtype=np.int64)
    offsets = sample_offsets(cfg.sample_pos, cfg.samples, cfg.conservative)

    bx_all = np.arange(x_first >> 3, (x_last >> 3) + 1, dtype=np.int64)
    rows_per_band = max(1, BAND_BLOCKS // len(bx_all))
    for by_start in range(y_first >> 3, (y_last >> 3) + 1, rows_per_band):
        by_band = np.arange(by_start, min(by_start + rows_per_band, (y_last >> 3) + 1),
                            dtype=np.int64)

        # block reject: an edge negative at all four corners of the block square
        keep = np.ones((len(by_band), len(bx_all)), dtype=bool)
        for k in range(3):
            x_part = np.maximum(a[k] * BLOCK_UNITS * bx_all, a[k] * BLOCK_UNITS * (bx_all + 1))
            y_part = np.maximum(b[k] * BLOCK_UNITS * by_band, b[k] * BLOCK_UNITS * (by_band + 1))
            keep &= (y_part[:, None] + x_part[None, :] + f[k]) >= 0
        rows, cols = np.nonzero(keep)

        for start in range(0, len(rows), PIECE_BLOCKS):
            bx = bx_all[cols[start:start + PIECE_BLOCKS]]
            by = by_band[rows[start:start + PIECE_BLOCKS]]

            # samples as column terms plus row terms
            px = 8 * bx[:, None, None] + PIXEL_U[None, None, :]
            py = 8 * by[:, None, None] + PIXEL_U[None, :, None]
            inside_box = (px >= x_first) & (px <= x_last) & (py >= y_first) & (py <= y_last)
            covered = np.empty((len(bx), len(offsets), 8, 8), dtype=bool)
            for s, (ox, oy) in enumerate(offsets):
                x = 256 * px + ox
                y = 256 * py + oy
                inside = inside_box.copy()
                for k in range(3):
                    inside &= (a[k] * x + (b[k] * y + f[k])) >= 0
                covered[:, s] = inside

            hit = covered.reshape(len(bx), -1).any(axis=1)
            if hit.any():
                yield bx[hit], by[hit], covered[hit]


def coverage_masks(covered):
    """Packs (n, S, 8, 8) coverage into (n, S) uint64 with bit 8*v+u."""
    n, samples = covered.shape[:2]
    packed = np.packbits(covered.reshape(n, samples, 64), axis=2, bitorder="little")
    return packed.astype("<u1").view("<u8").reshape(n, samples)


@dataclass
class Block:
    bx: int
    by: int
    masks: tuple
    zmin: int
    zmax: int

    @property
    def stream(self):
        return stream_of(self.bx, self.by)


def rasterize(tri, cfg, chunks=None):
    """Returns (setup, blocks) with blocks in (by, bx) order; a dropped triangle has none.

    A list passed as chunks receives the coverage arrays for check_depth.
    """
    st = setup(tri, cfg)
    blocks = []
    if st.dropped:
        return st, blocks
    for bx, by, covered in covered_chunks(st):
        if chunks is not None:
            chunks.append((bx, by, covered))
        masks = coverage_masks(covered)
        zmin, zmax = depth_range(st, bx, by)
        for i in range(len(bx)):
            blocks.append(Block(int(bx[i]), int(by[i]), tuple(int(w) for w in masks[i]),
                                int(zmin[i]), int(zmax[i])))
    return st, blocks


def triangle_beats(st, blocks):
    """(stream, beat) pairs: streams 0 to 7, blocks by (by, bx), samples in order."""
    beats = []
    for stream in range(8):
        for block in sorted((blk for blk in blocks if blk.stream == stream),
                            key=lambda blk: (blk.by, blk.bx)):
            for sample, mask in enumerate(block.masks):
                beats.append((stream, pack_beat(mask, block.bx, block.by, sample,
                                                 st.triangle.tag, block.zmin, block.zmax)))
    return beats


# DEPTH CONTAINMENT

def exact_depth(st, x, y):
    tri = st.triangle
    return tri.z[0] + Fraction(st.nx * (x - tri.x[0]) + st.ny * (y - tri.y[0]), st.area2)


def exact_depth_unit(st, x, y):
    """floor(d / 256) of the exact plane depth clamped to [zmin, zmax]."""
    d = min(max(exact_depth(st, x, y), st.zmin), st.zmax)
    return int(d // 256)


@dataclass
class DepthReport:
    samples: int = 0
    blocks: int = 0
    exact_checks: int = 0
    failures: list = None
    width_excess: int = None        # worst (max - min) minus its allowance, non-steep only
    plane_error: float = 0.0        # worst plane error at a block corner over 2^e

    def __post_init__(self):
        if self.failures is None:
            self.failures = []


def check_plane_error(st, bx, by, report):
    tri = st.triangle
    zb = (st.zo << 8) + 8 * (st.gx * bx + st.gy * by)
    bound = float(1 << (st.e + 8))
    for i in (0, 1):
        for j in (0, 1):
            computed = zb + 8 * (st.gx * i + st.gy * j)
            x = BLOCK_UNITS * (bx + i) - tri.x[0]
            y = BLOCK_UNITS * (by + j) - tri.y[0]
            exact = 256.0 * (tri.z[0] + x * (st.nx / st.area2) + y * (st.ny / st.area2))
            ratio = np.abs(computed.astype(np.float64) - exact) / bound
            worst = int(np.argmax(ratio))
            if ratio[worst] > 0.9:
                error = abs(computed[worst] - 256 * exact_depth(st, int(BLOCK_UNITS * (bx[worst] + i)),
                                                                  int(BLOCK_UNITS * (by[worst] + j))))
                if error >= bound:
                    report.failures.append(("plane", int(bx[worst]), int(by[worst]), float(error)))
            report.plane_error = max(report.plane_error, float(ratio[worst]))


def check_depth(tri, cfg, exhaustive=False, chunks=None):
    """Checks every covered sample's clamped plane depth against its block's range.

    Floating point picks out the samples near a range bound and those are
    rechecked with exact fractions, so the result is exact for every sample.
    With exhaustive set every covered sample goes through fractions.

    The width allowance is the exact plane range over the block corners over
    256, plus 2^(e+1)/256 + 2. It holds only for non-steep triangles, because
    a steep one carries the whole clamp range.
    """
    report = DepthReport()
    st = setup(tri, cfg)
    if st.dropped:
        return report
    offsets = sample_offsets(cfg.sample_pos, cfg.samples, False)
    ox = np.array([o[0] for o in offsets], dtype=np.int64)
    oy = np.array([o[1] for o in offsets], dtype=np.int64)
    x0, y0, z0 = tri.x[0], tri.y[0], tri.z[0]
    slope_x = st.nx / st.area2
    slope_y = st.ny / st.area2

    # width allowance
    corner_range = Fraction(8 * (abs(st.nx) + abs(st.ny)), abs(st.area2))
    limit = int(corner_range + Fraction(1 << (st.e + 1), 256) + 2)

    for bx, by, covered in covered_chunks(st) if chunks is None else chunks:
        zmin, zmax = depth_range(st, bx, by)
        report.blocks += len(bx)
        if np.any(zmin < st.zmin >> 8) or np.any(zmax > st.zmax >> 8) or np.any(zmin > zmax):
            report.failures.append(("clamp", st.zmin, st.zmax))
        if not st.steep:
            excess = int((zmax - zmin).max()) - limit
            if report.width_excess is None or excess > report.width_excess:
                report.width_excess = excess
            check_plane_error(st, bx, by, report)

        # covered samples
        block, sample, v, u = np.nonzero(covered)
        report.samples += len(block)
        x = 256 * (8 * bx[block] + u) + ox[sample]
        y = 256 * (8 * by[block] + v) + oy[sample]
        term_x = (x - x0).astype(np.float64) * slope_x
        term_y = (y - y0).astype(np.float64) * slope_y
        depth = z0 + term_x + term_y
        size = np.abs(term_x) + np.abs(term_y)
        tolerance = np.where(size == 0, 0.0, size * 2.0 ** -40 + 4 * np.spacing(z0 + size))

        # a clamped depth is exact, and the clamp never widens an error
        clamped = np.clip(depth, st.zmin, st.zmax)
        tolerance[(depth + tolerance < st.zmin) | (depth - tolerance > st.zmax)] = 0.0
        low = zmin[block].astype(np.float64) * 256
        high = (zmax[block].astype(np.float64) + 1) * 256
        near_bound = (clamped - low < tolerance) | (high - clamped <= tolerance)
        if exhaustive:
            near_bound[:] = True
        for i in np.nonzero(near_bound)[0]:
            report.exact_checks += 1
            unit = exact_depth_unit(st, int(x[i]), int(y[i]))
            if not zmin[block[i]] <= unit <= zmax[block[i]]:
                report.failures.append(("depth", int(bx[block[i]]), int(by[block[i]]),
                                        int(x[i]), int(y[i]), unit,
                                        int(zmin[block[i]]), int(zmax[block[i]])))
    return report
