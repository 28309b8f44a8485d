#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PASSING = ("BUF", "HB", "INV", "CKINV")


def instances(text):
    for cell, name, pins in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        yield cell, name, dict(PIN.findall(pins))


def measure(path):
    text = Path(path).read_text()
    cells = list(instances(text))
    logic = [one for one in cells if not re.match(r"(TAPCELL|FILLER|DECAP|FILL)", one[0])]
    driver = {}
    for cell, name, pins in logic:
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "QN", "Q"):
                driver[net] = (cell, pins)

    flops = [one for one in logic if re.match(r"(DFF|SDF)", one[0])]
    gates = [one for one in logic if one[0].startswith("ICG")]
    gated = 0
    for cell, name, pins in flops:
        net, seen = pins.get("CLK"), 0
        while net in driver and seen < 64:
            source, source_pins = driver[net]
            if source.startswith("ICG"):
                gated += 1
                break
            if source.startswith("AO22"):
                net, seen = source_pins.get("B1"), seen + 1  # functional leg of a clock root multiplexer
                continue
            if not source.startswith(PASSING):
                break
            net, seen = source_pins.get("A"), seen + 1

    flavours = collections.Counter(re.search(r"_ASAP7_75t_(\w+)$", cell)[1] if "_ASAP7_" in cell else "macro" for cell, _, _ in logic)
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    return {"module": module[1] if module else path, "cells": len(logic), "flops": len(flops), "gates": len(gates),
            "gated": gated, "flavours": flavours, "masters": collections.Counter(cell for cell, _, _ in logic)}


def block(top, tile):
    """The top with every instance of the tile replaced by the tile's own cells."""
    copies = top["masters"][tile["module"]]
    flavours = collections.Counter(top["flavours"])
    flavours["macro"] -= copies
    for name, count in tile["flavours"].items():
        flavours[name] += copies * count
    return {"module": f"block ({tile['module']} x {copies})", "copies": copies,
            "cells": top["cells"] - copies + copies * tile["cells"],
            **{key: top[key] + copies * tile[key] for key in ("flops", "gates", "gated")},
            "flavours": +flavours}


def report(level, min_gated, max_slvt):
    share = level["gated"] / level["flops"] if level["flops"] else 0.0
    slvt = level["flavours"]["SL"] / level["cells"] if level["cells"] else 0.0
    mix = ", ".join(f"{name} {100 * count / level['cells']:.1f}%" for name, count in sorted(level["flavours"].items()))
    print(f"{level['module']}: cells {level['cells']}, flops {level['flops']}, clock gates {level['gates']}, "
          f"flops behind gates {100 * share:.1f}%")
    print(f"{level['module']}: threshold mix: {mix}")

    failed = []
    if (min_gated is not None or max_slvt is not None) and not (level["flops"] and level["cells"]):
        failed.append(f"{level['module']}: no cells or no flops found")
    if min_gated is not None and share < min_gated:
        failed.append(f"{level['module']}: {100 * share:.1f}% of flops behind gates (at least {100 * min_gated:g}%)")
    if max_slvt is not None and slvt > max_slvt:
        failed.append(f"{level['module']}: {100 * slvt:.1f}% SLVT cells (at most {100 * max_slvt:g}%)")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Counts flops, clock gates, the share of flops behind a gate and the threshold mix of a netlist, "
                                     "and with --tile of the tile, the top and the whole block.")
    parser.add_argument("netlist")
    parser.add_argument("--tile", help="the tile's netlist, whose module the netlist instantiates")
    parser.add_argument("--min-gated", type=float, help="fail below this share of flops behind clock gates")
    parser.add_argument("--max-slvt", type=float, help="fail above this share of SLVT cells")
    parser.add_argument("--max-cells", type=int, help="fail above this many standard cells in the block, or the netlist "
                        "without --tile, taps and fill apart")
    args = parser.parse_args()

    levels = [measure(args.netlist)]
    if args.tile:
        tile = measure(args.tile)
        whole = block(levels[0], tile)
        levels = [tile, levels[0], whole]

    failed = []
    for level in levels:
        failed += report(level, args.min_gated, args.max_slvt)
    if args.tile and not whole["copies"]:
        failed.append(f"{args.netlist} has no instance of {tile['module']}")
    if args.max_cells is not None and levels[-1]["cells"] > args.max_cells:
        failed.append(f"{levels[-1]['module']}: {levels[-1]['cells']} cells (at most {args.max_cells})")
    for line in failed:
        print("FAIL", line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
