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


def main():
    parser = argparse.ArgumentParser(description="Counts flops, clock gates, the share of flops behind a gate and the threshold mix of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--min-gated", type=float, help="fail below this share of flops behind clock gates")
    parser.add_argument("--max-slvt", type=float, help="fail above this share of SLVT cells")
    args = parser.parse_args()

    cells = list(instances(Path(args.netlist).read_text()))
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
    share = gated / len(flops) if flops else 0.0
    slvt = flavours["SL"] / len(logic) if logic else 0.0
    mix = ", ".join(f"{name} {100 * count / len(logic):.1f}%" for name, count in sorted(flavours.items()))
    print(f"cells {len(logic)}, flops {len(flops)}, clock gates {len(gates)}, flops behind gates {100 * share:.1f}%")
    print(f"threshold mix: {mix}")

    failed = []
    if args.min_gated is not None and share < args.min_gated:
        failed.append(f"{100 * share:.1f}% of flops behind gates (at least {100 * args.min_gated:g}%)")
    if args.max_slvt is not None and slvt > args.max_slvt:
        failed.append(f"{100 * slvt:.1f}% SLVT cells (at most {100 * args.max_slvt:g}%)")
    for line in failed:
        print("FAIL", line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
