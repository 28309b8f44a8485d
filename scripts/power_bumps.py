#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def die_and_straps(def_path, layer):
    """The die in um and {net: [(x0, y0, x1, y1)]} of the straps on the layer, as centre lines."""
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    points = [float(value) / units for value in re.search(r"DIEAREA\s+((?:\(\s*[-\d]+\s+[-\d]+\s*\)\s*)+);", text)[1].replace("(", " ").replace(")", " ").split()]
    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
    straps = {}
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    for net_text in re.findall(r"^\s*-\s+(.*?);", section[0] if section else "", re.M | re.S):
        net = net_text.split()[0]
        for match in re.finditer(rf"(?:ROUTED|NEW)\s+{layer}\s+\d+\s+(?:\+\s+\w+\s+\w+\s+)*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", net_text):
            x0, y0 = float(match[1]), float(match[2])
            x1 = x0 if match[3] == "*" else float(match[3])
            y1 = y0 if match[4] == "*" else float(match[4])
            straps.setdefault(net, []).append(tuple(value / units for value in (x0, y0, x1, y1)))
    return die, straps


def nearest(point, segments):
    """The point on the nearest segment."""
    best, where = None, point
    for x0, y0, x1, y1 in segments:
        x = min(max(point[0], min(x0, x1)), max(x0, x1))
        y = min(max(point[1], min(y0, y1)), max(y0, y1))
        distance = (x - point[0]) ** 2 + (y - point[1]) ** 2
        if best is None or distance < best:
            best, where = distance, (x, y)
    return where


def main():
    parser = argparse.ArgumentParser(description="Writes the top's supply bumps as sign-off feed points, snapped onto the top metal straps.")
    parser.add_argument("--def", dest="def_path", help="the top's layout; without it the die is --die and no strap is known")
    parser.add_argument("--die", default="430x205", help="width x height in um, where no layout is given")
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    straps = {}
    if args.def_path and Path(args.def_path).is_file():
        die, straps = die_and_straps(args.def_path, args.layer)
    else:
        width, height = (float(value) for value in args.die.split("x"))
        die = (0.0, 0.0, width, height)

    # Bumps stand on a square grid centred on the die, and the nets alternate along rows and columns.
    columns = int((die[2] - die[0] - args.pitch / 2) // args.pitch) + 1
    rows = int((die[3] - die[1] - args.pitch / 2) // args.pitch) + 1
    left = die[0] + (die[2] - die[0] - (columns - 1) * args.pitch) / 2
    bottom = die[1] + (die[3] - die[1] - (rows - 1) * args.pitch) / 2
    sources = {args.power: [], args.ground: []}
    for row in range(rows):
        for column in range(columns):
            net = args.power if (row + column) % 2 == 0 else args.ground
            point = (left + column * args.pitch, bottom + row * args.pitch)
            if straps.get(net):
                point = nearest(point, straps[net])
            sources[net].append(point)

    lines = ["[power]"]
    for net, points in sources.items():
        entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{entries}]")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    snapped = "snapped to the straps" if straps else "on the grid alone, since no straps were found"
    print(f"power bumps: {rows} x {columns} at {args.pitch:g} um on {args.layer}, {snapped}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
