#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
FLAVOURS = ("L", "SL")
PHYSICAL = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*;", re.M)


def model_files(folder):
    files = sorted(Path(folder).glob("asap7sc7p5t_*.v"))
    if not files:
        sys.exit(f"gate models: no cell models in {folder}")
    return files + [Path(folder) / "empty.v"]


def cells(files):
    for path in files:
        text = path.read_text()
        for name in PHYSICAL.findall(text):
            yield name, [], {}
        for name, ports, body in MODULE.findall(text):
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            yield name, [port.strip() for port in ports.split(",") if port.strip()], directions


# The kit models RVT alone. An LVT or SLVT cell has the same function, so it wraps its RVT
# twin, and the fill, tap and decap cells of any flavour have no ports at all.
def flavour_wrappers(files):
    lines = ["`timescale 1ns/10ps", ""]
    for name, ports, directions in cells(files):
        for flavour in FLAVOURS:
            if not ports:
                lines += [f"module {name}_ASAP7_75t_{flavour};", "endmodule", ""]
                continue
            lines.append(f"module {name}_ASAP7_75t_{flavour} ({', '.join(ports)});")
            for port in ports:
                lines.append(f"  {directions[port]} {port};")
            pins = ", ".join(f".{port}({port})" for port in ports)
            lines.append(f"  {name}_ASAP7_75t_R u_cell ({pins});")
            lines.append("endmodule")
            lines.append("")
    return "\n".join(lines)


def write(folder, models):
    files = model_files(models)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "cells_vt.v").write_text(flavour_wrappers(files))
    return files


def main():
    parser = argparse.ArgumentParser(description="Writes wrappers that give the kit's LVT and SLVT cells the function of their RVT twins.")
    parser.add_argument("out", help="folder for cells_vt.v")
    parser.add_argument("--models", default=os.environ.get("CELL_MODELS"), help="the kit's cell models (default $CELL_MODELS)")
    args = parser.parse_args()
    if not args.models:
        sys.exit("gate models: give --models or set CELL_MODELS")
    write(args.out, args.models)


if __name__ == "__main__":
    main()
