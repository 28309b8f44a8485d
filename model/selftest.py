import argparse
import random
import sys
import time

import numpy as np

try:
    from . import rast_model as rm
except ImportError:
    import rast_model as rm

UNITS_MAX = rm.COORD_MAX


class Failures:
    def __init__(self, limit=20):
        self.count = 0
        self.limit = limit

    def add(self, text):
        self.count += 1
        if self.count <= self.limit:
            print("FAIL", text)


# RANDOM TRIANGLES

def random_depths(rng):
    mode = rng.random()
    if mode < 0.25:
        return [rng.randrange(rm.DEPTH_MAX + 1) for _ in range(3)]
    if mode < 0.6:
        span = 1 << rng.randrange(1, 33)
        base = rng.randrange(rm.DEPTH_MAX + 2 - span)
        return [base + rng.randrange(span) for _ in range(3)]
    if mode < 0.9:
        return [rng.choice([0, rm.DEPTH_MAX, rng.randrange(rm.DEPTH_MAX + 1)]) for _ in range(3)]
    return [rng.randrange(rm.DEPTH_MAX + 1)] * 3


def clamp_units(value):
    return min(max(int(round(value)), 0), UNITS_MAX)


def random_center(rng, span):
    where = rng.random()
    if where < 0.15:
        return rng.uniform(0, span)
    if where < 0.3:
        return UNITS_MAX - rng.uniform(0, span)
    return rng.uniform(0, UNITS_MAX)


def random_triangle(rng, tag):
    if rng.random() < 0.02:
        # long sliver across much of the screen
        x0, y0 = rng.uniform(0, UNITS_MAX), rng.uniform(0, UNITS_MAX)
        x1, y1 = rng.uniform(0, UNITS_MAX), rng.uniform(0, UNITS_MAX)
        t = rng.random()
        x2 = x0 + t * (x1 - x0) + rng.uniform(-512, 512)
        y2 = y0 + t * (y1 - y0) + rng.uniform(-512, 512)
        points = [(x0, y0), (x1, y1), (x2, y2)]
    else:
        # large triangles are mostly thin to keep the run short
        size = 256 * 2 ** rng.uniform(-3, 12)
        cx, cy = random_center(rng, size), random_center(rng, size)
        points = [(cx + size * rng.uniform(-1, 1), cy + size * rng.uniform(-1, 1)) for _ in range(2)]
        if size > 256 * 1024 or (size > 256 * 64 and rng.random() < 0.75):
            t = rng.random()
            points.append((points[0][0] + t * (points[1][0] - points[0][0]) + rng.uniform(-1024, 1024),
                           points[0][1] + t * (points[1][1] - points[0][1]) + rng.uniform(-1024, 1024)))
        else:
            points.append((cx + size * rng.uniform(-1, 1), cy + size * rng.uniform(-1, 1)))
    if rng.random() < 0.3:
        # vertices on a coarse grid through a sample position give many exact ties
        step = 256 << rng.randrange(3)
        ox, oy = rng.choice(rm.sample_offsets(rm.DEFAULT_SAMPLE_POS, 4, False))
        points = [((p[0] - ox) // step * step + ox, (p[1] - oy) // step * step + oy) for p in points]
    zs = random_depths(rng)
    return rm.Triangle(tuple(clamp_units(p[0]) for p in points),
                       tuple(clamp_units(p[1]) for p in points), tuple(zs), tag)


def random_config(rng, tri):
    control = rng.randrange(4)
    if rng.random() < 0.15:
        control |= 4
    sample_pos = rm.DEFAULT_SAMPLE_POS if rng.random() < 0.5 else rng.randrange(1 << 32)
    scissor_x = scissor_y = rm.DEFAULT_SCISSOR
    if rng.random() < 0.2:
        px = [x >> 8 for x in tri.x]
        py = [y >> 8 for y in tri.y]
        first = rng.randint(min(px) - 4, max(px) + 1)
        last = rng.randint(first, max(px) + 4)
        scissor_x = (min(max(last, 0), 0xFFFF) << 16) | min(max(first, 0), 0xFFFF)
        first = rng.randint(min(py) - 4, max(py) + 1)
        last = rng.randint(first, max(py) + 4)
        scissor_y = (min(max(last, 0), 0xFFFF) << 16) | min(max(first, 0), 0xFFFF)
    return rm.Config(control, sample_pos, scissor_x, scissor_y)


# CHECKS ON ONE TRIANGLE

def check_widths(st, fail):
    if st.dropped:
        return
    if not all(rm.fits(v, 25, True) for v in st.a + st.b):
        fail.add(f"A or B outside 25 bits {st.triangle}")
    if not all(rm.fits(v, 51, True) for v in st.f):
        fail.add(f"F outside 51 bits {st.triangle}")
    if not rm.fits(st.area2, 50, True) or not rm.fits(st.nx, 59, True) or not rm.fits(st.ny, 59, True):
        fail.add(f"area2 or N outside its width {st.triangle}")
    if st.e > 33:
        fail.add(f"e = {st.e} {st.triangle}")
    for bx in (st.clip[0] >> 3, st.clip[1] >> 3):
        for by in (st.clip[2] >> 3, st.clip[3] >> 3):
            zb = (st.zo << 8) + 8 * (st.gx * bx + st.gy * by)
            if not rm.fits(zb, 57, True):
                fail.add(f"zb outside 57 bits {st.triangle}")


def block_arrays(st, chunks):
    """Concatenates coverage pieces into keys, bx, by, masks (n, S), zmin and zmax."""
    if not chunks:
        empty = np.zeros(0, dtype=np.int64)
        return empty, empty, empty, np.zeros((0, st.config.samples), dtype=np.uint64), empty, empty
    bx = np.concatenate([c[0] for c in chunks])
    by = np.concatenate([c[1] for c in chunks])
    masks = np.concatenate([rm.coverage_masks(c[2]) for c in chunks])
    zmin, zmax = rm.depth_range(st, bx, by)
    return by * 8192 + bx, bx, by, masks, zmin, zmax


def check_tile_path(st, arrays, rng, fail):
    """Compares a few blocks through record, descriptor and command with the array path."""
    record = rm.pack_record(st)
    if rm.unpack(rm.RECORD_LAYOUT, record)["zo"] != st.zo or record >> 436:
        fail.add(f"record round trip {st.triangle}")
    beat0, beat1 = rm.pack_descriptor(record)
    if beat0 >> 280 or beat1 >> 280:
        fail.add("descriptor wider than 280 bits")
    if rm.record_edges(record) != list(zip(st.a, st.b, st.f)):
        fail.add(f"record edges differ {st.triangle}")

    keys, bx, by, masks, zmin, zmax = arrays
    x_first, x_last, y_first, y_last = st.clip
    picks = [(int(bx[i]), int(by[i])) for i in rng.sample(range(len(keys)), min(3, len(keys)))]
    picks.append((rng.randint(x_first >> 3, x_last >> 3), rng.randint(y_first >> 3, y_last >> 3)))
    for px, py in picks:
        result = rm.tile_block(beat0, beat1, rm.pack_command(px, py, st.clip))
        hit = np.nonzero(keys == py * 8192 + px)[0]
        expected = None
        if len(hit):
            i = hit[0]
            expected = ([int(m) for m in masks[i]], int(zmin[i]), int(zmax[i]))
        if result != expected:
            fail.add(f"tile path differs at block ({px}, {py}) {st.triangle} {st.config}")


def check_rule(st, arrays, fail):
    """Small triangles only: coverage restated from the edge values and the top-left rule."""
    tri, cfg = st.triangle, st.config
    sign = 1 if st.area2 > 0 else -1
    edges = []
    for k in range(3):
        j = (k + 1) % 3
        a, b = sign * (tri.y[k] - tri.y[j]), sign * (tri.x[j] - tri.x[k])
        edges.append((a, b, -a * tri.x[k] - b * tri.y[k], a > 0 or (a == 0 and b > 0)))
    expected = {}
    for py in range(st.clip[2], st.clip[3] + 1):
        for px in range(st.clip[0], st.clip[1] + 1):
            for s in range(cfg.samples):
                if cfg.conservative:
                    x, y = 256 * px + 128, 256 * py + 128
                    inside = all(a * x + b * y + c + 128 * (abs(a) + abs(b)) >= 0
                                 for a, b, c, _ in edges)
                else:
                    x = 256 * px + 16 * (cfg.sample_pos >> 8 * s & 15)
                    y = 256 * py + 16 * (cfg.sample_pos >> 8 * s + 4 & 15)
                    inside = all(a * x + b * y + c > 0 or (a * x + b * y + c == 0 and top_left)
                                 for a, b, c, top_left in edges)
                if inside:
                    key = (px >> 3, py >> 3)
                    expected.setdefault(key, [0] * cfg.samples)[s] |= 1 << (8 * (py & 7) + (px & 7))

    _, blocks = rm.rasterize(tri, cfg)
    if expected != {(blk.bx, blk.by): list(blk.masks) for blk in blocks}:
        fail.add(f"coverage differs from the restated rule {tri} {cfg}")
    keys, bx, by, masks, zmin, zmax = arrays
    listed = [(blk.bx, blk.by, list(blk.masks), blk.zmin, blk.zmax) for blk in blocks]
    if listed != [(int(bx[i]), int(by[i]), [int(m) for m in masks[i]], int(zmin[i]), int(zmax[i]))
                  for i in range(len(keys))]:
        fail.add(f"rasterize differs from the coverage pieces {tri} {cfg}")


def check_conservative(tri, cfg, arrays, fail):
    wide = rm.setup(tri, rm.Config(cfg.control | 4, cfg.sample_pos, cfg.scissor_x, cfg.scissor_y))
    wide_keys, _, _, wide_masks, _, _ = block_arrays(wide, list(rm.covered_chunks(wide)))
    keys, _, _, masks, _, _ = arrays
    if not len(keys):
        return
    index = np.minimum(np.searchsorted(wide_keys, keys), len(wide_keys) - 1)
    if len(wide_keys) == 0 or (wide_keys[index] != keys).any() \
            or (masks & ~wide_masks[index]).any():
        fail.add(f"conservative misses normal coverage {tri} {cfg}")


# SHARED EDGES

def cross(ax, ay, bx, by, cx, cy):
    return (bx - ax) * (cy - ay) - (by - ay) * (cx - ax)


def snap(value, offset, rng, mode):
    if mode == "center":
        return (value & ~0xFF) + 128
    if mode == "sample":
        return (value & ~0xFF) + offset
    return value


def shared_edge_pair(rng, offsets):
    while True:
        length = 256 * 2 ** rng.uniform(-2, 9)
        corner = rng.random()
        if corner < 0.25:
            px, py = rng.uniform(0, 3 * 256), rng.uniform(0, UNITS_MAX)
        elif corner < 0.5:
            px, py = UNITS_MAX - rng.uniform(0, 3 * 256), rng.uniform(0, UNITS_MAX)
        elif corner < 0.6:
            px, py = rng.choice([rng.uniform(0, 512), UNITS_MAX - rng.uniform(0, 512)]), \
                rng.choice([rng.uniform(0, 512), UNITS_MAX - rng.uniform(0, 512)])
        else:
            px, py = rng.uniform(0, UNITS_MAX), rng.uniform(0, UNITS_MAX)
        angle = rng.uniform(0, 2 * np.pi)
        if rng.random() < 0.3:
            angle = rng.choice([0, 0.5, 1, 1.5]) * np.pi
        qx, qy = px + length * np.cos(angle), py + length * np.sin(angle)
        if corner < 0.5:
            qx = px + rng.uniform(-3, 3) * 256

        mode = rng.choice(["free", "free", "center", "sample"])
        ox, oy = offsets[rng.randrange(len(offsets))]
        p = (snap(clamp_units(px), ox, rng, mode), snap(clamp_units(py), oy, rng, mode))
        q = (snap(clamp_units(qx), ox, rng, mode), snap(clamp_units(qy), oy, rng, mode))
        p = tuple(clamp_units(v) for v in p)
        q = tuple(clamp_units(v) for v in q)
        if p == q:
            continue

        nx, ny = q[1] - p[1], p[0] - q[0]
        scale = rng.uniform(0.05, 1.5)
        t1, t2 = rng.uniform(-0.3, 1.3), rng.uniform(-0.3, 1.3)
        r1 = (clamp_units(p[0] + t1 * (q[0] - p[0]) + scale * nx),
              clamp_units(p[1] + t1 * (q[1] - p[1]) + scale * ny))
        scale = rng.uniform(0.05, 1.5)
        r2 = (clamp_units(p[0] + t2 * (q[0] - p[0]) - scale * nx),
              clamp_units(p[1] + t2 * (q[1] - p[1]) - scale * ny))
        side1 = cross(*p, *q, *r1)
        side2 = cross(*p, *q, *r2)
        if side1 == 0 or side2 == 0 or (side1 > 0) == (side2 > 0):
            continue
        return p, q, r1, r2


def ordered(rng, points):
    start = rng.randrange(3)
    points = points[start:] + points[:start]
    return points if rng.random() < 0.5 else points[::-1]


def dense(blocks, samples, x_first, y_first, width, height):
    grid = np.zeros((samples, height + 16, width + 16), dtype=bool)
    if not blocks:
        return grid[:, :height, :width]
    masks = np.array([blk.masks for blk in blocks], dtype="<u8")
    bits = np.unpackbits(masks.view("<u1").reshape(len(blocks), samples, 8), axis=2,
                         bitorder="little").reshape(len(blocks), samples, 8, 8)
    for i, blk in enumerate(blocks):
        x = 8 * blk.bx - x_first + 8
        y = 8 * blk.by - y_first + 8
        grid[:, y:y + 8, x:x + 8] |= bits[i].astype(bool)
    return grid[:, 8:height + 8, 8:width + 8]


def check_shared_edge(rng, fail):
    control = rng.randrange(4)
    cfg = rm.Config(control, rm.DEFAULT_SAMPLE_POS if rng.random() < 0.6 else rng.randrange(1 << 32))
    offsets = rm.sample_offsets(cfg.sample_pos, cfg.samples, False)
    p, q, r1, r2 = shared_edge_pair(rng, offsets)
    triangles = []
    for third in (r1, r2):
        points = ordered(rng, [p, q, third])
        zs = tuple(rng.randrange(rm.DEPTH_MAX + 1) for _ in range(3))
        triangles.append(rm.Triangle(tuple(v[0] for v in points), tuple(v[1] for v in points), zs))

    xs = [p[0], q[0], r1[0], r2[0]]
    ys = [p[1], q[1], r1[1], r2[1]]
    x_first, y_first = min(xs) >> 8, min(ys) >> 8
    width, height = (max(xs) >> 8) - x_first + 1, (max(ys) >> 8) - y_first + 1
    count = np.zeros((cfg.samples, height, width), dtype=np.int64)
    for tri in triangles:
        _, blocks = rm.rasterize(tri, cfg)
        count += dense(blocks, cfg.samples, x_first, y_first, width, height)

    # samples that must be covered exactly once
    sides = [cross(*p, *q, *r) for r in (r1, r2)]
    total = 0
    px = (x_first + np.arange(width, dtype=np.int64))[None, :]
    py = (y_first + np.arange(height, dtype=np.int64))[:, None]
    for s, (ox, oy) in enumerate(offsets):
        x, y = 256 * px + ox, 256 * py + oy
        line = cross(*p, *q, x, y)
        must = np.zeros((height, width), dtype=bool)
        for r, side in zip((r1, r2), sides):
            sign = 1 if side > 0 else -1
            strict = (sign * cross(*q, *r, x, y) > 0) & (sign * cross(*r, *p, x, y) > 0)
            must |= strict & (sign * line >= 0)
        if (count[s] > 1).any():
            fail.add(f"shared edge covered twice {p} {q} {r1} {r2} sample {s} {cfg}")
            return 0
        missed = must & (count[s] == 0)
        if missed.any():
            fail.add(f"shared edge gap {p} {q} {r1} {r2} sample {s} {cfg}")
            return 0
        total += int(must.sum())
    return total


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Random self-test of the reference model.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--triangles", type=int, default=2000)
    parser.add_argument("--pairs", type=int, default=300)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    fail = Failures()
    start = time.time()

    # random triangles
    stats = {"kept": 0, "dropped": 0, "steep": 0, "blocks": 0, "samples": 0, "exact": 0}
    worst_width = None
    worst_plane = 0.0
    for n in range(args.triangles):
        tri = random_triangle(rng, n & 0xFFFF)
        cfg = random_config(rng, tri)
        st = rm.setup(tri, cfg)
        check_widths(st, fail)
        if st.dropped:
            stats["dropped"] += 1
            continue
        stats["kept"] += 1
        stats["steep"] += st.steep
        if rm.Triangle.unpack(tri.pack()) != tri:
            fail.add(f"triangle beat round trip {tri}")

        chunks = list(rm.covered_chunks(st))
        arrays = block_arrays(st, chunks)
        small = (st.clip[1] - st.clip[0] + 1) * (st.clip[3] - st.clip[2] + 1) <= 256
        report = rm.check_depth(tri, cfg, exhaustive=small, chunks=chunks)
        stats["blocks"] += report.blocks
        stats["samples"] += report.samples
        stats["exact"] += report.exact_checks
        for failure in report.failures[:3]:
            fail.add(f"depth {failure} {tri} {cfg}")
        worst_plane = max(worst_plane, report.plane_error)
        if report.width_excess is not None:
            if worst_width is None or report.width_excess > worst_width:
                worst_width = report.width_excess
            if report.width_excess > 0:
                fail.add(f"depth range wider than allowed by {report.width_excess} {tri} {cfg}")

        if small:
            check_rule(st, arrays, fail)
        check_tile_path(st, arrays, rng, fail)
        if not cfg.conservative:
            check_conservative(tri, cfg, arrays, fail)

    # shared edges
    edge_samples = 0
    for _ in range(args.pairs):
        edge_samples += check_shared_edge(rng, fail)

    elapsed = time.time() - start
    print(f"triangles {args.triangles}: {stats['kept']} kept ({stats['steep']} steep), "
          f"{stats['dropped']} dropped")
    print(f"depth containment: {stats['samples']} covered samples in {stats['blocks']} blocks, "
          f"{stats['exact']} rechecked with fractions")
    print(f"range width minus allowance, non-steep: worst {worst_width}")
    print(f"plane error at block corners over 2^e: worst {worst_plane:.4f}")
    print(f"shared edges: {args.pairs} pairs, {edge_samples} samples that must be covered once")
    print(f"seed {args.seed}, {elapsed:.1f} s")
    if fail.count:
        print(f"FAIL {fail.count} checks failed")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
