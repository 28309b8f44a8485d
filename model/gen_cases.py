import argparse
import math
import sys
from pathlib import Path

try:
    from . import rast_model as rm
except ImportError:
    import rast_model as rm

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
EDGE = rm.COORD_MAX / 256          # last position on the grid, 65535 + 255/256 pixels
ALTERNATE_SAMPLE_POS = 0xC388_FF00  # (0, 0), (15, 15), (8, 8), (3, 12)


def scissor(first, last):
    return (last << 16) | first


def control(msaa, conservative=False, cull_neg=False, cull_pos=False):
    return msaa | conservative << 2 | cull_neg << 3 | cull_pos << 4


def triangles(case_number, shapes):
    return [rm.Triangle.from_pixels(shape, 0x8000 | case_number << 8 | i)
            for i, shape in enumerate(shapes)]


def shifted(shape, dx, dy):
    return [(x + dx, y + dy, z) for x, y, z in shape]


# CASES

def review_r1():
    base = [(108.5, 66.75, 0x1000_0000), (128.5, 66.75, 0x2345_6789), (108.5, 86.75, 0x3FFF_FF00)]
    shapes = [base] + [shifted(base, 4 * k, 2 * k) for k in range(1, 9)]
    return [("review_r1", rm.Config(control(2)), shapes)]


def far_corner_depth():
    shapes = [
        [(65530.5, 65520.25, 0), (EDGE, 65528.0, 0xFFFF_FFFF), (65524.0, EDGE, 0x8000_0000)],
        [(EDGE, EDGE, 0xFFFF_FFFF), (65500.0, EDGE, 0), (EDGE, 65500.0, 0)],
        [(65480.0, 65490.5, 0xFFFF_FFFF), (EDGE, 65511.0, 0), (65507.25, EDGE, 0x7FFF_FFFF)],
        [(EDGE, 65400.0, 0), (65535.5, EDGE, 0xFFFF_FFFF), (65534.0, 65470.0, 0xFFFF_FFFF)],
    ]
    return [("far_corner_depth", rm.Config(control(2)), shapes)]


def shared_edge_shapes():
    # pairs as (P, Q, R1) and (P, Q, R2) with R1 and R2 on opposite sides
    s0 = (6 / 16, 2 / 16)
    s1 = (14 / 16, 6 / 16)
    s2 = (2 / 16, 10 / 16)
    s3 = (10 / 16, 14 / 16)
    pairs = [
        ((0.0, 2.0), (3.375, 30.0), (0.0, 30.0), (12.0, 8.0)),
        ((EDGE, 65500.0), (65520.5, EDGE), (EDGE, EDGE), (65510.0, 65505.0)),
        ((EDGE, 0.0), (65530.0, 6.5), (EDGE, 10.0), (65520.0, 0.0)),
        ((100.5, 50.5), (116.5, 66.5), (116.5, 50.5), (100.5, 66.5)),
        ((140 + s0[0], 20 + s0[1]), (152 + s0[0], 26 + s0[1]), (152.0, 20.0), (140.0, 26.0)),
        ((20 + s1[0], 80 + s1[1]), (40 + s1[0], 80 + s1[1]), (30.0, 70.0), (25.0, 92.0)),
        ((60 + s2[0], 100.0), (60 + s2[0], 120.0), (50.0, 110.0), (72.0, 104.0)),
    ]
    shapes = []
    depth = 0x0100_0000
    for p, q, r1, r2 in pairs:
        for r in (r1, r2):
            shapes.append([(*p, depth), (*q, depth + 0x0200_0000), (*r, depth + 0x0080_0000)])
            depth += 0x0300_0000

    # fan around a vertex on a sample position
    center = (200 + s3[0], 100 + s3[1])
    ring = [(center[0] + 7 * math.cos(math.pi * n / 3), center[1] + 7 * math.sin(math.pi * n / 3))
            for n in range(6)]
    for n in range(6):
        shapes.append([(*center, 0x8000_0000), (*ring[n], 0x9000_0000 + n),
                       (*ring[(n + 1) % 6], 0xA000_0000 - n)])
    return shapes


def shared_edges():
    shapes = shared_edge_shapes()
    return [(f"shared_edges_{name}", rm.Config(control(msaa)), shapes)
            for name, msaa in (("1x", 0), ("2x", 1), ("4x", 2))]


def conservative():
    shapes = [
        [(10.0, 10.0, 0x1000_0000), (40.0, 40.0, 0x2000_0000), (10.1, 10.0, 0x3000_0000)],
        [(50.40, 12.30, 0x4000_0000), (50.45, 12.30, 0x4000_0100), (50.42, 12.35, 0x4000_0200)],
        [(64.0, 16.0, 0x5000_0000), (64.25, 16.0, 0x5000_0000), (64.0, 16.25, 0x5000_0000)],
        [(70.0, 20.0, 0x6000_0000), (90.0, 20.0, 0x6100_0000), (80.0, 20 + 1 / 256, 0x6200_0000)],
        [(0.0, 30.0, 0x7000_0000), (0.0, 50.0, 0x7000_0000), (1 / 256, 40.0, 0x7100_0000)],
        [(23.9, 39.9, 0x8000_0000), (24.1, 39.9, 0x8000_1000), (24.0, 40.1, 0x8000_2000)],
        [(100.25, 30.75, 0x0000_0000), (112.5, 34.0, 0xFFFF_FFFF), (104.0, 42.5, 0x7FFF_FFFF)],
    ]
    return [("conservative", rm.Config(control(2, conservative=True)), shapes)]


def scissor_case():
    shapes = [
        [(0.0, 0.0, 0x2000_0000), (200.5, 2.0, 0x2800_0000), (0.0, 30.0, 0x3000_0000)],
        [(10.0, 30.0, 0x1000_0000), (40.0, 32.0, 0x1000_0000), (20.0, 40.0, 0x1000_0000)],
        [(150.0, 10.0, 0x1000_0000), (190.0, 12.0, 0x1000_0000), (170.0, 20.0, 0x1000_0000)],
        [(90.0, 20.0, 0x4000_0000), (130.0, 24.0, 0x5000_0000), (95.0, 40.0, 0x6000_0000)],
    ]
    cfg = rm.Config(control(2), rm.DEFAULT_SAMPLE_POS, scissor(0, 99), scissor(4, 27))
    return [("scissor", cfg, shapes)]


def walker_tip():
    shapes = [[(2.0, 2.0, 0x1000_0000), (638.0, 2.0, 0x9000_0000), (320.0, 20.0, 0x5000_0000)]]
    return [("walker_tip", rm.Config(control(0)), shapes)]


def steep_limit_depth(base, cfg):
    """Largest third-vertex depth for which the triangle is not steep."""
    low, high = base[2][2], rm.DEPTH_MAX
    while high - low > 1:
        middle = (low + high) // 2
        shape = base[:2] + [(base[2][0], base[2][1], middle)]
        if rm.setup(rm.Triangle.from_pixels(shape), cfg).steep:
            high = middle
        else:
            low = middle
    return low


def steep_depth():
    cfg = rm.Config(control(2))
    near = [(80.0, 40.0, 0x1000_0000), (110.0, 42.0, 0x1000_0000), (95.0, 44.0, 0x1000_0000)]
    depth = steep_limit_depth(near, cfg)
    below = near[:2] + [(95.0, 44.0, depth)]
    above = shifted(near[:2] + [(95.0, 44.0, depth + 1)], 40, 0)
    shapes = [
        [(40.0, 40.0, 0x1000_0000), (70.0, 40.25, 0x1000_0000), (55.0, 40.75, 0xF000_0000)],
        below,
        above,
        [(10.0, 60.0, 0), (130.0, 62.0, 0x4000_0000), (14.0, 100.0, 0xFFFF_FFFF)],
        [(150.0, 10.0, 0), (150.5, 40.0, 0), (151.0, 25.0, 0xFFFF_FFFF)],
    ]
    return [("steep_depth", cfg, shapes)]


def culling():
    positive = [(10.0, 10.0, 0x1000_0000), (30.0, 12.0, 0x2000_0000), (14.0, 28.0, 0x3000_0000)]
    other = [(40.5, 8.25, 0x4000_0000), (44.0, 30.0, 0x5000_0000), (60.0, 20.0, 0x6000_0000)]
    shapes = [
        positive,
        positive[::-1],
        other,
        other[::-1],
        [(70.0, 10.0, 0x1000_0000), (80.0, 20.0, 0x2000_0000), (90.0, 30.0, 0x3000_0000)],
        [(70.0, 40.0, 0x1000_0000), (70.0, 40.0, 0x2000_0000), (90.0, 50.0, 0x3000_0000)],
    ]
    return [(f"culling_{name}", rm.Config(control(2, cull_neg=neg, cull_pos=pos)), shapes)
            for name, neg, pos in (("neg", True, False), ("pos", False, True), ("both", True, True))]


def msaa_modes():
    shapes = [
        [(10.0, 10.0, 0x1000_0000), (30.0, 10.0, 0x1800_0000), (10.0, 25.0, 0x2000_0000)],
        [(40 + 15 / 16, 4 + 15 / 16, 0x3000_0000), (40 + 15 / 16, 20 + 15 / 16, 0x3000_0000),
         (56 + 15 / 16, 12 + 15 / 16, 0x3000_0000)],
        [(70.3, 6.6, 0x0000_0000), (85.8, 14.2, 0xFFFF_FFFF), (66.1, 22.9, 0x8000_0000)],
    ]
    return [(f"msaa_mode{mode}", rm.Config(control(mode), ALTERNATE_SAMPLE_POS), shapes)
            for mode in range(4)]


CASE_GROUPS = [review_r1, far_corner_depth, shared_edges, conservative, scissor_case,
               walker_tip, steep_depth, culling, msaa_modes]


# FILES

def case_files(case_number, cfg, shapes):
    tris = triangles(case_number, shapes)
    beats = []
    for tri in tris:
        st, blocks = rm.rasterize(tri, cfg)
        if not st.dropped:
            check_tile_path(tri.tag, st, blocks)
        beats += rm.triangle_beats(st, blocks)
    config_text = "".join(f"{value:08x}\n" for value in cfg.registers())
    tri_text = f"{len(tris):064x}\n" + "".join(f"{tri.pack():064x}\n" for tri in tris)
    beat_text = f"{len(beats):041x}\n" + "".join(f"{stream << 160 | beat:041x}\n"
                                                 for stream, beat in beats)
    return {".cfg.hex": config_text, ".tri.hex": tri_text, ".beats.hex": beat_text}, tris, beats


def check_tile_path(name, st, blocks):
    """Every block of the clipped box through record, descriptor and command."""
    beat0, beat1 = rm.pack_descriptor(rm.pack_record(st))
    expected = {(blk.bx, blk.by): (list(blk.masks), blk.zmin, blk.zmax) for blk in blocks}
    x_first, x_last, y_first, y_last = st.clip
    for by in range(y_first >> 3, (y_last >> 3) + 1):
        for bx in range(x_first >> 3, (x_last >> 3) + 1):
            result = rm.tile_block(beat0, beat1, rm.pack_command(bx, by, st.clip))
            if result != expected.get((bx, by)):
                raise SystemExit(f"{name}: tile path differs in block ({bx}, {by})")


def check_pairs(name, cfg, tris):
    """The shared-edge triangles must never cover a sample twice."""
    coverage = {}
    for tri in tris:
        _, blocks = rm.rasterize(tri, cfg)
        for blk in blocks:
            key = (blk.bx, blk.by)
            previous = coverage.get(key, [0] * len(blk.masks))
            if any(a & b for a, b in zip(previous, blk.masks)):
                raise SystemExit(f"{name}: samples covered twice in block {key}")
            coverage[key] = [a | b for a, b in zip(previous, blk.masks)]


def main():
    parser = argparse.ArgumentParser(description="Writes the directed cases.")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    args = parser.parse_args()

    stale = 0
    total = 0
    for case_number, group in enumerate(CASE_GROUPS):
        for name, cfg, shapes in group():
            files, tris, beats = case_files(case_number, cfg, shapes)
            if name.startswith("shared_edges"):
                check_pairs(name, cfg, tris)
            dropped = sum(1 for tri in tris if rm.setup(tri, cfg).dropped)
            print(f"{name:20s} {len(tris):3d} triangles {dropped:2d} dropped {len(beats):4d} beats")
            for suffix, text in files.items():
                path = args.out / (name + suffix)
                total += len(text)
                if args.check:
                    if not path.exists() or path.read_text() != text:
                        print(f"differs: {path}")
                        stale += 1
                else:
                    path.write_text(text)
    print(f"{total} bytes")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
