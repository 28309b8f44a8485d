import argparse
import math
import sys

import numpy as np

try:
    from . import rast_model
except ImportError:
    import rast_model

# |R*m/2^47 - 1| < 2^-17 is |R*m - 2^47| < 2^30 in integers
LIMIT = 1 << 30


def worst_error(table):
    m = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    seeds = np.asarray(table, dtype=np.int64)[(m >> 15) & 0xFF]
    r = rast_model.newton_step(m, seeds)
    signed_error = r * m - (1 << 47)
    error = np.abs(signed_error)
    worst = int(np.argmax(error))
    return int(error[worst]), int(m[worst]), int(r[worst]), int(signed_error.max())


def main():
    parser = argparse.ArgumentParser(description="Exhaustive check of the reciprocal over every m.")
    parser.add_argument("--corrupt", type=int, metavar="INDEX",
                        help="flip bits of one seed before checking, to show that the check fails")
    parser.add_argument("--mask", type=lambda text: int(text, 0), default=0x0400,
                        help="bits flipped by --corrupt (default 0x0400)")
    args = parser.parse_args()

    table = list(rast_model.SEED_TABLE)
    if max(table) >= 1 << 16:
        print("FAIL seed table does not fit 16 bits")
        return 1
    if args.corrupt is not None:
        table[args.corrupt] ^= args.mask
        print(f"seed {args.corrupt} corrupted to 0x{table[args.corrupt]:04x}")

    error, m, r, highest = worst_error(table)
    relative = error / float(1 << 47)
    print(f"worst |R*m/2^47 - 1| = 2^{math.log2(relative):.3f} at m = 0x{m:06x} (R = 0x{r:x})")
    if highest < 0:
        print("R is below 2^47/m for every m")
    if error >= LIMIT:
        print("FAIL reciprocal error reaches 2^-17")
        return 1
    print("PASS reciprocal error below 2^-17 for every m in [2^23, 2^24)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
