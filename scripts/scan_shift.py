#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import gate_models

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "scan_shift_tb.sv"
SRAM_MODEL = ROOT / "rtl" / "models" / "fakeram7_64x256.v"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
TILE_HOP = re.compile(r"(u_tile\d+):(\d+)$")
REPORT = re.compile(r"SCAN chain (\d+): length (-?\d+) expected (\d+), (\w+) expected (\w+), (\d+) bits compared, "
                    r"(\d+) cells read (\d+) times, (\d+) wrong")
SIM_TIMEOUT_S = 7200


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def escape(name):
    return name if PLAIN.fullmatch(name) else f"\\{name} "


def netlist_cells(text):
    cells = {}
    for master, name in INSTANCE.findall(text):
        if master not in KEYWORDS:
            cells[name.lstrip("\\")] = master
    return cells


def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, position, element = int(fields[0]), int(fields[1]), fields[2]
        order = chains.setdefault(chain, [])
        if position != len(order):
            fail(f"{path}:{number}: position {position} out of order")
        order.append(element)
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains missing")
    for chain, order in chains.items():
        if order[0] != f"scan_in[{chain}]" or order[-1] != f"scan_out[{chain}]":
            fail(f"{path}: chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
    return chains


# PATH OF EVERY CHAIN
# Each cell is listed with the SV path of its output and the number of flops up to and
# including it. Lockup latches and the gates at the partitions' scan inputs pass their input on
# within the cycle, so they add no flop.
def chain_cells(chains, cells, tile_chains, tile_cells):
    paths = {}
    for chain, order in chains.items():
        listed = []
        flops = 0
        for element in order[1:-1]:
            hop = TILE_HOP.match(element)
            if hop:
                tile, tile_chain = hop[1], int(hop[2])
                if tile_chains is None or cells.get(tile) != "rast_tile":
                    fail(f"chain {chain}: {element} is not a tile of the netlist")
                if tile_chain not in tile_chains:
                    fail(f"chain {chain}: the tile has no chain {tile_chain}")
                for name in tile_chains[tile_chain][1:-1]:
                    flops, entry = classify(chain, name, tile_cells.get(name), flops, f"{escape(tile)}.{escape(name)}")
                    listed.append(entry)
                continue
            flops, entry = classify(chain, element, cells.get(element), flops, escape(element))
            listed.append(entry)
        paths[chain] = (flops, listed)
    return paths


def classify(chain, name, master, flops, path):
    if master is None:
        fail(f"chain {chain}: {name} is not in the netlist")
    if master.startswith("SDFH"):
        return flops + 1, (flops + 1, f"dut.{path}.QN", name)
    if master.startswith("DLL"):
        return flops, (flops, f"dut.{path}.Q", name)
    if master.startswith("AND2"):
        return flops, (flops, f"dut.{path}.Y", name)
    fail(f"chain {chain}: {name} is a {master}, neither a scan flop, a lockup latch nor a scan input gate")


def write_map(path, paths, lengths):
    cycles = 2 * max(lengths.values()) + 64
    chains = len(paths)
    lines = [
        f"localparam int CHAINS = {chains};",
        f"localparam int CYCLES = {cycles};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(lengths[k]) for k in range(chains)) + "};",
        "localparam int CELLS [CHAINS] = '{" + ", ".join(str(len(paths[k][1])) for k in range(chains)) + "};",
        "",
    ]
    for chain in range(chains):
        lines.append(f"task automatic peek_chain_{chain}();")
        for flops, signal, name in paths[chain][1]:
            lines.append(f'  peek({chain}, {flops}, {signal}, "{name}");')
        lines.append("endtask")
        lines.append("")
    lines.append("task automatic peek_all();")
    lines.extend(f"  peek_chain_{chain}();" for chain in range(chains))
    lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")
    return cycles


# FAULTS
def instance_span(text, name):
    match = re.search(rf"^\s*\w+\s+{re.escape(escape(name))}\s*\(", text, re.M)
    if not match:
        fail(f"fault: {name} not found in the netlist")
    return match.start(), text.index(";", match.end())


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if not match:
        fail(f"fault: {name} has no pin {pin}")
    return match[1].strip()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    return text[:start] + body + text[end:]


# A run of three flops of the level's own segment, each feeding the next without a buffer
def flop_run(text, order, cells):
    own = [name for name in order[1:-1] if cells.get(name, "").startswith("SDFH")]
    middle = len(own) // 2
    for first in range(middle, len(own) - 2):
        a, b, c = own[first:first + 3]
        if pin_net(text, b, "SI") == pin_net(text, a, "QN") and pin_net(text, c, "SI") == pin_net(text, b, "QN"):
            return a, b, c
    fail("fault: no three directly linked flops found")


def inject(kind, netlist, order, cells, out):
    text = Path(netlist).read_text()
    a, b, c = flop_run(text, order, cells)
    if kind == "cut":
        text = set_pin(text, b, "SI", "1'b0")
        print(f"fault: scan input of {b} tied low")
    else:
        feed = pin_net(text, a, "SI")
        a_out = pin_net(text, a, "QN")
        b_out = pin_net(text, b, "QN")
        text = set_pin(text, b, "SI", feed)
        text = set_pin(text, a, "SI", b_out)
        text = set_pin(text, c, "SI", a_out)
        print(f"fault: {a} and {b} swapped in their chain")
    Path(out).write_text(text)
    return out


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a gate-level netlist and "
                                                 "checks each chain's length, inversion and order against its chain table.")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--top-netlist", help="with --top-chains, run the top with the tile inside it")
    parser.add_argument("--top-chains")
    parser.add_argument("--out", required=True, help="build folder of the run")
    parser.add_argument("--fault", choices=["cut", "swap", "length"],
                        help="cut a link or swap two flops in a copy of the netlist, or expect a wrong length")
    parser.add_argument("--fault-chain", type=int, default=2)
    args = parser.parse_args()

    simulator = os.environ.get("SIMULATE")
    models = os.environ.get("CELL_MODELS")
    if not simulator or not models:
        fail("SIMULATE and CELL_MODELS must be set")
    top = args.top_netlist is not None
    if top != (args.top_chains is not None):
        fail("--top-netlist and --top-chains go together")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # NETLISTS AND CHAIN TABLES
    for path in [args.tile_netlist, args.tile_chains] + ([args.top_netlist, args.top_chains] if top else []):
        if not Path(path).is_file():
            fail(f"{path} not found")
    tile_text = Path(args.tile_netlist).read_text()
    tile_cells = netlist_cells(tile_text)
    tile_chains = read_chains(args.tile_chains)
    if top:
        level_netlist, level_chains = args.top_netlist, read_chains(args.top_chains)
        level_cells = netlist_cells(Path(args.top_netlist).read_text())
        paths = chain_cells(level_chains, level_cells, tile_chains, tile_cells)
    else:
        level_netlist, level_chains, level_cells = args.tile_netlist, tile_chains, tile_cells
        paths = chain_cells(tile_chains, tile_cells, None, None)
    lengths = {chain: flops for chain, (flops, _) in paths.items()}

    netlists = [args.tile_netlist] + ([args.top_netlist] if top else [])
    if args.fault == "length":
        lengths[args.fault_chain] += 2
        print(f"fault: chain {args.fault_chain} expected 2 flops longer than its table")
    elif args.fault:
        copy = inject(args.fault, level_netlist, level_chains[args.fault_chain], level_cells, out / f"fault_{args.fault}.v")
        netlists[-1] = str(copy)

    # SIMULATION
    cycles = write_map(out / "scan_map.svh", paths, lengths)
    files = gate_models.write(out, models)
    command = shlex.split(simulator) + ["--top", "scan_shift_tb"]
    for path in files:
        command += ["-v", str(path)]
    command += ["-v", str(out / "cells_vt.v"), f"+incdir+{out}"]
    if top:
        command += ["+define+SCAN_TOP", str(SRAM_MODEL)]
    command += netlists + [str(TESTBENCH)]
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    level = "rhea_rast" if top else "rast_tile"
    print(f"scan shift: {level}, {len(paths)} chains, {cycles} shift cycles, netlists {' '.join(netlists)}")

    start = time.monotonic()
    with open(out / "sim.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran past {SIM_TIMEOUT_S} s (log {out / 'sim.log'})")
    seconds = time.monotonic() - start

    # REPORT
    text = (out / "sim.log").read_text()
    measured = {int(match[1]): match for match in REPORT.finditer(text)}
    print(f"{'chain':>5} {'table':>6} {'measured':>8} {'inversion':>9} {'compared':>8} {'cells':>6} {'wrong':>6}")
    problems = []
    for chain in sorted(paths):
        match = measured.get(chain)
        if match is None:
            problems.append(f"chain {chain}: no result in the log")
            continue
        length, inversion, compared = int(match[2]), match[4], int(match[6])
        cells, wrong = int(match[7]), int(match[9])
        shown = str(length) if length >= 0 else "none"
        print(f"{chain:>5} {paths[chain][0]:>6} {shown:>8} {inversion if length >= 0 else '-':>9} {compared:>8} {cells:>6} {wrong:>6}")
        if length < 0:
            problems.append(f"chain {chain}: scan_out matches the pattern at no lag")
        elif length != lengths[chain]:
            problems.append(f"chain {chain}: {length} flops measured, {lengths[chain]} expected")
        elif inversion != ("inverted" if lengths[chain] % 2 else "straight"):
            problems.append(f"chain {chain}: {inversion} at scan_out")
        if cells != len(paths[chain][1]):
            problems.append(f"chain {chain}: {cells} cells read, {len(paths[chain][1])} in the table")
        if wrong:
            problems.append(f"chain {chain}: {wrong} wrong reads of its cells")
    if result.returncode != 0:
        problems.append(f"the simulator exited with {result.returncode}")
    if "SCAN PASS" not in text:
        problems.append("the testbench did not pass")
    print(f"scan shift: simulation {seconds:.0f} s, log {out / 'sim.log'}")
    if problems:
        if not measured:
            print("\n".join(text.splitlines()[-10:]))
        for problem in problems:
            print(f"  {problem}")
        fail(problems[0] + (f", and {len(problems) - 1} more" if len(problems) > 1 else ""))
    print(f"scan shift: PASS: {len(paths)} chains of {level}")


if __name__ == "__main__":
    main()
