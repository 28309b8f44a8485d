#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
RUNS = ("idle", "quarter", "workload")
SRAMS = ("u_vq_ram", "u_pb_ram0", "u_pb_ram1")
TILES = tuple(f"u_tile{n}" for n in range(8))
SCOPE = ("power_bench", "tb", "dut")
KIT_LIB = "platforms/asap7/lib/NLDM"
LIBERTY = (
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
    "asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "fakeram7_64x256.lib",
)
IDLE_SETTLE = 16            # cycles after the last register response before the idle window opens
STOP_AFTER_PS = 1           # the run ends this long after the window, behind the bench's own prints


class Failure(Exception):
    pass


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(Path(path).read_bytes())
    return total.hexdigest()[:16]


# NETLISTS

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "reg", "supply0", "supply1"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_modules(paths):
    """Leaf cells of every module, with each scalar pin and the net on it."""
    modules = {}
    for path in paths:
        for module in MODULE.finditer(Path(path).read_text()):
            cells = []
            for master, name, pins in INSTANCE.findall(module.group(0)):
                if master in KEYWORDS:
                    continue
                connections = [(pin, plain(net)) for pin, net in PIN.findall(pins) if net.strip()]
                cells.append((master, plain(name), connections))
            modules[module.group(1)] = cells
    return modules


def cell_models(modules, models_dir, path):
    """The kit has simulation models for RVT cells only. The LVT and SLVT masters that the
    netlists use are the same functions, so their models are the RVT text under the other name."""
    rvt = {}
    for model in sorted(Path(models_dir).glob("asap7sc7p5t_*.v")):
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", model.read_text(), re.M | re.S):
            rvt[match.group(1)] = match.group(0)
    used = set()
    for cells in modules.values():
        for master, _, _ in cells:
            match = re.fullmatch(r"(\w+)_ASAP7_75t_(\w+)", master)
            if match:
                used.add(match.groups())
    text = ["`timescale 1ns/10ps"]
    for base, flavour in sorted(used):
        if flavour == "R" and base in rvt:
            continue
        if base in rvt:
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", rvt[base], count=1))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", base):
            text.append(f"module {base}_ASAP7_75t_{flavour};\nendmodule")
        else:
            raise Failure(f"no simulation model for {base}_ASAP7_75t_{flavour}")
    Path(path).write_text("\n\n".join(text) + "\n")


# SIMULATION

def split_command(text):
    """A make variable's command, whose leading NAME=VALUE words go into the environment."""
    words = shlex.split(text)
    environment = dict(os.environ)
    while words and re.fullmatch(r"[A-Za-z_]\w*=.*", words[0]):
        name, value = words.pop(0).split("=", 1)
        environment[name] = value
    return environment, words


def simulate(command, sources, plusargs, log, timeout, whole=True):
    started = time.time()
    environment, words = split_command(command)
    with open(log, "w") as stream:
        try:
            result = subprocess.run(words + ["--top", "power_bench"] + sources + plusargs, cwd=REPO, env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"simulation timed out after {timeout} s, see {log}")
    text = Path(log).read_text()
    # A run cut at the end of its window has no verdict of its own, so no bench error may come before the cut.
    ended = "BENCH PASS" in text if whole else re.search(r"^POWER stop_ps", text, re.M)
    if result.returncode != 0 or not ended or re.search(r"^ERROR", text, re.M):
        raise Failure(f"simulation failed (exit {result.returncode}), see {log}")
    return text, time.time() - started


def bench_figures(text, run, log):
    figures = {}
    match = re.search(r"^POWER period_ps (\d+)$", text, re.M)
    first = re.search(r"^POWER first_fall_ps (\d+)$", text, re.M)
    quiet = re.search(r"^POWER quiet_cycles (\d+) (\d+)$", text, re.M)
    if not (match and first and quiet):
        raise Failure(f"{run}: the bench shell printed no clock or quiet stretch, see {log}")
    figures["period_ps"] = int(match.group(1))
    figures["first_fall_ps"] = int(first.group(1))
    window = re.search(rf"^{run} window: cycles (\d+) to (\d+) \((\d+) cycles\), busy fraction per tile:((?: [\d.]+){{8}})$",
                       text, re.M)
    valid = re.search(rf"^{run} window: output valid fraction per tile:((?: [\d.]+){{8}})$", text, re.M)
    if run == "idle" and not window:
        # The bench prints no idle window, so the shell's quiet stretch stands in.
        start, end = int(quiet.group(1)) + IDLE_SETTLE, int(quiet.group(2))
        figures["busy"] = None
        figures["valid"] = None
    else:
        if not (window and valid):
            raise Failure(f"{run}: no window or busy fractions in {log}")
        start, end = int(window.group(1)), int(window.group(2))
        figures["busy"] = [float(word) for word in window.group(4).split()]
        figures["valid"] = [float(word) for word in valid.group(1).split()]
    if end - start < 1000:
        raise Failure(f"{run}: window of {end - start} cycles is too short, see {log}")
    accepted = re.search(r"^(\d+) cycles, (\d+) triangles accepted", text, re.M)
    if not accepted:
        raise Failure(f"{run}: no summary line in {log}")
    figures["triangles"] = int(accepted.group(2))
    if run == "idle" and figures["triangles"] != 0:
        raise Failure(f"idle: {figures['triangles']} triangles accepted")
    figures["cycles"] = [start, end]
    # The bench counts cycle n at the nth falling edge of clk
    figures["window_ps"] = [figures["first_fall_ps"] + (cycle - 1) * figures["period_ps"] for cycle in (start, end)]
    return figures


def check_gate_window(text, run, window, log):
    """The gate-level run must print the RTL run's clock, window and busy fractions exactly."""
    period = re.search(r"^POWER period_ps (\d+)$", text, re.M)
    if not period or int(period.group(1)) != window["period_ps"]:
        raise Failure(f"{run}: the gate-level run's clock differs from the RTL run's, see {log}")
    if run == "idle" and window["busy"] is None:
        return
    found = re.search(rf"^{run} window: cycles (\d+) to (\d+) \(\d+ cycles\), busy fraction per tile:((?: [\d.]+){{8}})$",
                      text, re.M)
    if not found or [int(found.group(1)), int(found.group(2))] != window["cycles"] \
            or [float(word) for word in found.group(3).split()] != window["busy"]:
        raise Failure(f"{run}: the gate-level run's window or busy fractions differ from the RTL run's, see {log}")


# ACTIVITY

NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


def read_saif(path):
    """Net activity of a SAIF file by scope. Every line must be understood."""
    header, scopes, stack = {}, {}, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line == "(SAIFILE":
            continue
        if line.startswith("(INSTANCE "):
            stack.append(line[10:].strip().replace("\\", ""))
            scopes.setdefault("/".join(stack), {})
            continue
        if line == "(NET":
            stack.append(None)
            continue
        if line == ")":
            if stack:
                stack.pop()
            continue
        match = NET.match(line)
        if match and stack and stack[-1] is None:
            scope = "/".join(name for name in stack if name)
            scopes[scope][match.group(1).replace("\\", "")] = tuple(int(value) for value in match.group(2, 3, 4, 5))
            continue
        match = re.fullmatch(r"\((\w+) (.*)\)", line)
        if match and not stack:
            header[match.group(1)] = match.group(2).strip().strip('"')
            continue
        raise Failure(f"{path}:{number}: unparsed line: {line[:80]}")
    if stack:
        raise Failure(f"{path}: unbalanced scopes")
    for key in ("DIVIDER", "TIMESCALE", "DURATION"):
        if key not in header:
            raise Failure(f"{path}: no {key}")
    if header["DIVIDER"] != "/" or header["TIMESCALE"].replace(" ", "") != "1ps":
        raise Failure(f"{path}: divider {header['DIVIDER']} and time scale {header['TIMESCALE']}, expected / and 1 ps")
    return int(header["DURATION"]), scopes


def sta_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_pin_saif(path, duration, scopes, modules, scope_path):
    """The timer reads activity per cell pin, and the simulator writes it per net, so every leaf
    cell gets a scope of its own here with the activity of the net on each of its pins."""
    top = "/".join(scope_path)
    if top not in scopes:
        raise Failure(f"the activity file has no scope {top}")
    counts = {"pins": 0, "missing": 0, "constant": 0, "unknown_pins": 0}
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})"]

    def net_lines(nets):
        return [f"({sta_name(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))" for name, (t0, t1, tx, tc) in nets.items()]

    def cells_lines(cells, nets):
        out = []
        for master, name, connections in cells:
            if "_ASAP7_75t_" not in master or not connections:
                continue
            pins = []
            for pin, net in connections:
                if re.fullmatch(r"1'b[01]|1'h[01]", net):
                    counts["constant"] += 1
                    continue
                value = nets.get(net)
                if value is None:
                    counts["missing"] += 1
                    continue
                counts["pins"] += 1
                if value[2]:
                    counts["unknown_pins"] += 1
                pins.append(f"({pin} (T0 {value[0]}) (T1 {value[1]}) (TX {value[2]}) (TC {value[3]}))")
            if pins:
                out += [f"(INSTANCE {sta_name(name)}", "(NET"] + pins + [")", ")"]
        return out

    for name in scope_path:
        lines.append(f"(INSTANCE {name}")
    lines += ["(NET"] + net_lines(scopes[top]) + [")"]
    lines += cells_lines(modules["rhea_rast"], scopes[top])
    for scope, nets in scopes.items():
        if not scope.startswith(top + "/"):
            continue
        child = scope[len(top) + 1:]
        if child in TILES:
            lines += [f"(INSTANCE {child}", "(NET"] + net_lines(nets) + [")"]
            lines += cells_lines(modules["rast_tile"], nets) + [")"]
        elif child.endswith(".u_macro"):
            lines += [f"(INSTANCE {child}", "(NET"] + net_lines(nets) + [")", ")"]
        else:
            raise Failure(f"unexpected scope {scope} in the activity file")
    lines += [")"] * (len(scope_path) + 1)
    Path(path).write_text("\n".join(lines) + "\n")
    return counts


def sram_enables(scopes, duration):
    top = "/".join(SCOPE)
    enables = {}
    for sram in SRAMS:
        nets = scopes.get(f"{top}/{sram}.u_macro")
        if nets is None or "ce_in" not in nets:
            raise Failure(f"no activity for {sram}.u_macro/ce_in")
        t0, t1, tx, tc = nets["ce_in"]
        if t0 + t1 + tx != duration:
            raise Failure(f"{sram} ce_in: T0 + T1 + TX = {t0 + t1 + tx}, duration {duration}")
        enables[sram] = {"high_share": t1 / duration, "unknown_ps": tx, "toggles": tc}
    return enables


def port_valid_shares(scopes, duration):
    nets = scopes["/".join(SCOPE)]
    shares = []
    for n in range(8):
        value = nets.get(f"blk{n}_valid")
        if value is None:
            raise Failure(f"no activity for port blk{n}_valid")
        shares.append(value[1] / duration)
    return shares


# POWER

def group_power(report_json):
    """Total and macro power in watts from the timer's JSON design report."""
    table = json.loads(Path(report_json).read_text())
    groups = {}

    def walk(node, key=None):
        if isinstance(node, dict):
            if "total" in node and isinstance(node["total"], (int, float)) and key:
                groups[key.lower()] = float(node["total"])
            for name, value in node.items():
                walk(value, name)
        elif isinstance(node, list):
            for value in node:
                walk(value, key)

    walk(table)
    if "total" not in groups:
        raise Failure(f"{report_json}: no total")
    return groups


def instance_power(report_json):
    """Power in watts of every leaf instance, summed by tile, by SRAM and for the top's own cells."""
    rows = json.loads(Path(report_json).read_text())
    if not isinstance(rows, list) or not rows:
        raise Failure(f"{report_json}: no instance rows")
    sums = {"top": 0.0, **{tile: 0.0 for tile in TILES}, **{sram: 0.0 for sram in SRAMS}}
    found, seen = set(), {}
    for row in rows:
        name, total = row.get("name"), row.get("total")
        if name is None or not isinstance(total, (int, float)):
            raise Failure(f"{report_json}: unreadable row {str(row)[:80]}")
        name = name.replace("\\", "")
        # The router's hierarchical search lists the cells of a linked module twice.
        if name in seen:
            if seen[name] != total:
                raise Failure(f"{report_json}: {name} has two rows that differ")
            continue
        seen[name] = total
        if name in TILES:
            continue  # a hierarchical instance, whose cells have rows of their own
        head = name.split("/")[0]
        if head in TILES and "/" in name:
            sums[head] += total
            found.add(head)
        elif name.endswith(".u_macro") and name[:-len(".u_macro")] in SRAMS:
            sums[name[:-len(".u_macro")]] += total
            found.add(name)
        else:
            sums["top"] += total
    if len(found) != len(TILES) + len(SRAMS):
        raise Failure(f"{report_json}: {len(found)} of the eight tiles and three SRAMs have rows")
    return sums


def annotation(report):
    text = Path(report).read_text()
    saif = re.search(r"^saif\s+(\d+)$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not (saif and missing):
        raise Failure(f"{report}: no annotation counts")
    return int(saif.group(1)), int(missing.group(1))


# REPORT

def table(rows):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)


def main():
    parser = argparse.ArgumentParser(description="Idle and quarter-load power against full load, from the testbench's "
                                     "runs on the gate-level netlists, with the SRAM enables on idle cycles.")
    parser.add_argument("--top-netlist", default="build/rhea_rast/layout/6_final.v")
    parser.add_argument("--tile-netlist", default="build/rast_tile/layout/6_final.v")
    parser.add_argument("--top-spef", help="parasitics of the top; without them the figures are estimates")
    parser.add_argument("--tile-spef", help="parasitics of the tile, read for every tile instance")
    parser.add_argument("--sdc", default="constraints/rhea_rast.func.sdc")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--idle-max", type=float, default=0.15, help="idle over full-load standard-cell power")
    parser.add_argument("--quarter-max", type=float, default=0.45, help="quarter over full-load standard-cell power")
    parser.add_argument("--busy-min", type=float, default=0.9, help="busy fraction of a busy tile under quarter load")
    parser.add_argument("--full-max-mw", type=float, help="full-load standard-cell power, mW")
    parser.add_argument("--sram-enabled-mw", type=float, default=6.0)
    parser.add_argument("--sram-disabled-mw", type=float, default=0.4)
    parser.add_argument("--reuse", metavar="FOLDER", help="take the simulations of the same inputs from an earlier call's folder")
    parser.add_argument("--stuck-enable", choices=SRAMS, help="fault run: hold this SRAM's enable high in the idle activity")
    parser.add_argument("--workload-args", default="", help="plusargs for the workload run alone, such as another shape")
    parser.add_argument("--timer", help="command that runs an OpenROAD Tcl script; default: $LAYOUT")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each simulation and for the timer")
    args = parser.parse_args()

    started = time.time()
    out = (REPO / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    failures = []

    simulate_command = os.environ.get("SIMULATE", "")
    timer_environment, timer = split_command(args.timer or os.environ.get("LAYOUT", ""))
    activity_template = os.environ.get("SIMULATE_SAIF", "")
    flow_home = os.environ.get("FLOW_HOME")
    models_dir = os.environ.get("CELL_MODELS") or (f"{flow_home}/platforms/asap7/verilog/stdcell" if flow_home else "")
    if not simulate_command or not activity_template or not timer or not flow_home:
        raise Failure("SIMULATE, SIMULATE_SAIF, LAYOUT (or --timer) and FLOW_HOME must be set")
    for path in (args.top_netlist, args.tile_netlist, args.top_spef, args.tile_spef, args.sdc):
        if path and not (REPO / path).is_file():
            raise Failure(f"{path} does not exist")
    estimate = not (args.top_spef and args.tile_spef)

    # INPUTS
    # The netlists are copied first, so that a layout run that rewrites them cannot change them halfway.
    inputs = out / "inputs"
    inputs.mkdir(exist_ok=True)
    top_netlist, tile_netlist = inputs / "rhea_rast.v", inputs / "rast_tile.v"
    shutil.copyfile(REPO / args.top_netlist, top_netlist)
    shutil.copyfile(REPO / args.tile_netlist, tile_netlist)
    rtl = subprocess.run([sys.executable, "scripts/design_files.py", "design.json"], cwd=REPO, check=True,
                         capture_output=True, text=True).stdout.split()
    bench = subprocess.run([sys.executable, "scripts/design_files.py", "design.json", "--key", "bench"], cwd=REPO,
                           check=True, capture_output=True, text=True).stdout.split()
    bench.append("scripts/power_bench.sv")
    kit_models = [str(path) for path in sorted(Path(models_dir).glob("asap7sc7p5t_*.v"))]
    if not kit_models:
        raise Failure(f"no cell models in {models_dir}")
    modules = read_modules([tile_netlist, top_netlist])
    for name in ("rhea_rast", "rast_tile"):
        if name not in modules:
            raise Failure(f"no module {name} in the netlists")
    models = inputs / "cells_lvt.v"
    cell_models(modules, models_dir, models)
    library = [item for path in kit_models + [str(models)] for item in ("-v", path)]
    model = str(REPO / "rtl/models/fakeram7_64x256.v")
    key = digest([top_netlist, tile_netlist, *(REPO / path for path in rtl + bench), *kit_models]) \
        + " " + activity_template + " " + simulate_command

    # SIMULATION
    figures = {}
    for run in RUNS:
        run_dir = out / run
        run_dir.mkdir(exist_ok=True)
        stamp = run_dir / "simulated.json"
        plusargs = [f"+test={run}"] + (shlex.split(args.workload_args) if run == "workload" else [])
        run_key = key + " " + " ".join(plusargs)
        source = args.reuse
        earlier = (REPO / source / run).resolve() if source else None
        if earlier and (earlier / "simulated.json").is_file() \
                and json.loads((earlier / "simulated.json").read_text()).get("key") == run_key:
            if earlier != run_dir:
                shutil.copyfile(earlier / "nets.saif", run_dir / "nets.saif")
                shutil.copyfile(earlier / "simulated.json", stamp)
            figures[run] = json.loads(stamp.read_text())["figures"]
            print(f"{run}: simulations taken from {source}")
            continue
        stamp.unlink(missing_ok=True)

        # The RTL run gives the window, because the simulator writes activity from a time given ahead.
        text, seconds_rtl = simulate(simulate_command, library + [model] + rtl + bench, plusargs,
                                     run_dir / "rtl.log", args.timeout)
        window = bench_figures(text, run, run_dir / "rtl.log")
        start_ps, end_ps = window["window_ps"]
        saif = run_dir / "nets.saif"
        saif.unlink(missing_ok=True)
        command = activity_template.format(saif=shlex.quote(str(saif)), scope=".".join(SCOPE), from_ps=start_ps)
        text, seconds_gate = simulate(command, library + [model, str(tile_netlist), str(top_netlist)] + bench,
                                      plusargs + [f"+stop_ps={end_ps + STOP_AFTER_PS}"],
                                      run_dir / "gate.log", args.timeout, whole=False)
        check_gate_window(text, run, window, run_dir / "gate.log")
        window["seconds"] = {"rtl": round(seconds_rtl, 1), "gate": round(seconds_gate, 1)}
        figures[run] = window
        stamp.write_text(json.dumps({"key": run_key, "figures": window}, indent=1))
        print(f"{run}: window cycles {window['cycles'][0]} to {window['cycles'][1]}, "
              f"simulated in {seconds_rtl:.0f} s (RTL) and {seconds_gate:.0f} s (gates)")

    # ACTIVITY
    saif_pairs = []
    for run in RUNS:
        run_dir = out / run
        duration, scopes = read_saif(run_dir / "nets.saif")
        window = figures[run]
        expected = window["window_ps"][1] - window["window_ps"][0] + STOP_AFTER_PS
        if abs(duration - expected) > 1:
            failures.append(f"{run}: activity covers {duration} ps, the window {expected} ps")
        clock = scopes["/".join(SCOPE)].get("clk")
        cycles = window["cycles"][1] - window["cycles"][0]
        if clock is None or abs(clock[3] - 2 * cycles) > 1:
            failures.append(f"{run}: clk toggles {clock and clock[3]} times in a window of {cycles} cycles")
        if run == "idle" and args.stuck_enable:
            # Fault run: the enable is held high over the whole idle window.
            net = scopes[f"{'/'.join(SCOPE)}/{args.stuck_enable}.u_macro"]
            net["ce_in"] = (0, duration, 0, 0)
        window["sram"] = sram_enables(scopes, duration)
        window["port_valid"] = port_valid_shares(scopes, duration)
        nets = sum(len(value) for value in scopes.values())
        unknown = sum(1 for value in scopes.values() for net in value.values() if net[2])
        window["nets"] = {"total": nets, "unknown": unknown}
        pin_saif = run_dir / "pins.saif"
        window["pins"] = write_pin_saif(pin_saif, duration, scopes, modules, SCOPE)
        saif_pairs += [run, str(pin_saif)]

    # POWER
    liberty = [f"{flow_home}/{KIT_LIB}/{name}" for name in LIBERTY]
    environment = dict(timer_environment, POWER_LIBERTY=" ".join(liberty), POWER_TOP_NETLIST=str(top_netlist),
                       POWER_TILE_NETLIST=str(tile_netlist), POWER_SDC=str(REPO / args.sdc),
                       POWER_TOP_SPEF=str(REPO / args.top_spef) if args.top_spef else "",
                       POWER_TILE_SPEF=str(REPO / args.tile_spef) if args.tile_spef else "",
                       POWER_SAIF=" ".join(saif_pairs), POWER_SCOPE="/".join(SCOPE), POWER_OUT=str(out),
                       POWER_TILES=" ".join(TILES), THREADS=str(args.threads))
    (out / "parasitics.rpt").unlink(missing_ok=True)
    for run in RUNS:
        for suffix in ("annotation.rpt", "power.rpt", "power.json", "instances.json"):
            (out / f"{run}.{suffix}").unlink(missing_ok=True)
    timer_started = time.time()
    with open(out / "timer.log", "w") as stream:
        try:
            result = subprocess.run(timer + [str(REPO / "scripts/power_report.tcl")],
                                    cwd=REPO, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"the timer timed out, see {out / 'timer.log'}")
    timer_seconds = time.time() - timer_started
    log = (out / "timer.log").read_text()
    if result.returncode != 0 or re.search(r"^(Error|\[ERROR)", log, re.M):
        raise Failure(f"the timer failed (exit {result.returncode}), see {out / 'timer.log'}")

    text = (out / "parasitics.rpt").read_text() if (out / "parasitics.rpt").is_file() else ""
    counts = [re.search(rf"Found (\d+) {kind}unannotated drivers", text) for kind in ("", "partially ")]
    if None in counts:
        raise Failure(f"no parasitic annotation counts in {out / 'parasitics.rpt'}")
    drivers = {"without": int(counts[0].group(1)), "partial": int(counts[1].group(1))}

    power = {}
    for run in RUNS:
        if f"POWER done {run}" not in log:
            raise Failure(f"the timer did not finish {run}, see {out / 'timer.log'}")
        groups = group_power(out / f"{run}.power.json")
        instances = instance_power(out / f"{run}.instances.json")
        macros = {sram: instances[sram] for sram in SRAMS}
        tiles = {tile: instances[tile] for tile in TILES}
        if abs(sum(instances.values()) - groups["total"]) > 1e-3 * groups["total"]:
            raise Failure(f"{run}: the instances add up to {sum(instances.values()):.6e} W, the design to {groups['total']:.6e} W")
        annotated, unannotated = annotation(out / f"{run}.annotation.rpt")
        cells = groups["total"] - sum(macros.values())
        sram_mw = sum(args.sram_enabled_mw * value["high_share"] + args.sram_disabled_mw * (1 - value["high_share"])
                      for value in figures[run]["sram"].values())
        power[run] = {"standard_cells_mw": 1e3 * cells, "tiles_mw": {tile: 1e3 * value for tile, value in tiles.items()},
                      "top_cells_mw": 1e3 * instances["top"],
                      "groups_mw": {name: 1e3 * value for name, value in groups.items()},
                      "sram_liberty_mw": 1e3 * sum(macros.values()), "sram_estimate_mw": sram_mw,
                      "total_mw": 1e3 * cells + sram_mw,
                      "annotated_pins": annotated, "unannotated_pins": unannotated}

    # CHECKS
    full = power["workload"]["standard_cells_mw"]
    if full <= 0:
        raise Failure("full-load standard-cell power is not positive")
    ratios = {run: power[run]["standard_cells_mw"] / full for run in ("idle", "quarter")}
    with_srams = {run: power[run]["total_mw"] / power["workload"]["total_mw"] for run in ("idle", "quarter")}
    if args.full_max_mw is not None and full > args.full_max_mw:
        failures.append(f"full-load standard-cell power is {full:.2f} mW (at most {args.full_max_mw:g} mW)")
    if ratios["idle"] > args.idle_max:
        failures.append(f"idle standard-cell power is {100 * ratios['idle']:.1f}% of full load (at most {100 * args.idle_max:g}%)")
    if ratios["quarter"] > args.quarter_max:
        failures.append(f"quarter-load standard-cell power is {100 * ratios['quarter']:.1f}% of full load "
                        f"(at most {100 * args.quarter_max:g}%)")
    for sram, value in figures["idle"]["sram"].items():
        if value["high_share"] > 0 or value["unknown_ps"] > 0 or value["toggles"] > 0:
            failures.append(f"idle: {sram} ce_in is not low on every cycle (high {100 * value['high_share']:.2f}% "
                            f"of the window, unknown {value['unknown_ps']} ps, {value['toggles']} toggles)")
    for run in RUNS:
        if any(value["unknown_ps"] for value in figures[run]["sram"].values()):
            failures.append(f"{run}: an SRAM enable is unknown for part of the window")
        if power[run]["annotated_pins"] == 0:
            failures.append(f"{run}: no pin activity was annotated")
    busy = figures["workload"]["busy"]
    if figures["quarter"]["busy"][2:] != [0.0] * 6 or min(figures["quarter"]["busy"][:2]) <= 0:
        failures.append("quarter: tiles 0 and 1 alone must be busy")
    if any(share > 0 for share in figures["idle"]["port_valid"]):
        failures.append("idle: a block stream was valid")

    # Full load must be the highest sustained power of every tile, so no tile may draw less than
    # a tile that the quarter load keeps busy.
    quarter_busy = [tile for tile, share in zip(TILES, figures["quarter"]["busy"]) if share >= args.busy_min]
    if not quarter_busy:
        failures.append(f"quarter: no tile is busy for {100 * args.busy_min:g}% of the window")
    else:
        reference = max(quarter_busy, key=lambda tile: power["quarter"]["tiles_mw"][tile])
        reference_mw = power["quarter"]["tiles_mw"][reference]
        for tile in TILES:
            if power["workload"]["tiles_mw"][tile] < reference_mw:
                failures.append(f"full-load power of {tile} is {power['workload']['tiles_mw'][tile]:.3f} mW, below the "
                                f"{reference_mw:.3f} mW of {reference}, which the quarter load keeps busy")

    # REPORT
    parasitics = [name for name, path in (("top", args.top_spef), ("tile", args.tile_spef)) if path]
    state = "with extracted parasitics" if not estimate else \
        "estimate, parasitics of the " + parasitics[0] + " alone" if parasitics else "estimate, without parasitics"
    rows = [("run", "window (cycles)", "std cells mW", "top mW", "tiles mW", "SRAM est. mW", "total mW",
             "annotated pins")]
    for run in RUNS:
        value, window = power[run], figures[run]
        share = value["annotated_pins"] / (value["annotated_pins"] + value["unannotated_pins"])
        rows.append((run, f"{window['cycles'][0]}-{window['cycles'][1]}", f"{value['standard_cells_mw']:.3f}",
                     f"{value['top_cells_mw']:.3f}", f"{sum(value['tiles_mw'].values()):.3f}",
                     f"{value['sram_estimate_mw']:.3f}", f"{value['total_mw']:.3f}", f"{100 * share:.2f}%"))
    print(f"power at SS (0.63 V, 100 C), {state}")
    print(f"netlists: {args.top_netlist} (sha256 {hashlib.sha256(top_netlist.read_bytes()).hexdigest()[:12]}), "
          f"{args.tile_netlist} (sha256 {hashlib.sha256(tile_netlist.read_bytes()).hexdigest()[:12]})")
    print(f"drivers without parasitics {drivers['without']}, with part of them {drivers['partial']}")
    print(table(rows))
    print()
    rows = [("run", "busy fraction per tile (bench)", "SRAM enabled share vq, pb0, pb1")]
    for run in RUNS:
        busy_text = " ".join(f"{value:.3f}" for value in figures[run]["busy"]) if figures[run]["busy"] else \
            "no triangles; valid share " + " ".join(f"{value:.3f}" for value in figures[run]["port_valid"])
        rows.append((run, busy_text, " ".join(f"{figures[run]['sram'][sram]['high_share']:.3f}" for sram in SRAMS)))
    print(table(rows))
    print()
    rows = [("run", "power per tile mW, u_tile0 to u_tile7")]
    for run in ("quarter", "workload"):
        rows.append((run, " ".join(f"{power[run]['tiles_mw'][tile]:.3f}" for tile in TILES)))
    print(table(rows))
    if quarter_busy:
        lowest = min(TILES, key=lambda tile: power["workload"]["tiles_mw"][tile])
        lowest_mw = power["workload"]["tiles_mw"][lowest]
        print(f"lowest full-load tile / busiest quarter-load tile: {lowest_mw:.3f} mW ({lowest}) against "
              f"{reference_mw:.3f} mW ({reference}), {100 * lowest_mw / reference_mw:.1f}% (at least 100%)")
    print()
    print(f"idle / full load: {100 * ratios['idle']:.2f}% of standard-cell power (at most {100 * args.idle_max:g}%), "
          f"{100 * with_srams['idle']:.2f}% with the SRAM estimate")
    print(f"quarter / full load: {100 * ratios['quarter']:.2f}% of standard-cell power (at most {100 * args.quarter_max:g}%), "
          f"{100 * with_srams['quarter']:.2f}% with the SRAM estimate")
    if args.full_max_mw is not None:
        print(f"full load: {full:.3f} mW of standard-cell power (at most {args.full_max_mw:g} mW)")
    print(f"timer {timer_seconds:.0f} s, whole call {time.time() - started:.0f} s")
    summary = {"state": state, "top_netlist": args.top_netlist, "tile_netlist": args.tile_netlist,
               "netlist_sha256": {path.name: hashlib.sha256(path.read_bytes()).hexdigest() for path in (top_netlist, tile_netlist)},
               "top_spef": args.top_spef, "tile_spef": args.tile_spef, "runs": figures, "power": power,
               "ratios": ratios, "ratios_with_srams": with_srams, "failures": failures, "parasitics": drivers,
               "timer_seconds": round(timer_seconds, 1)}
    (out / "power_ratios.json").write_text(json.dumps(summary, indent=1))
    for line in failures:
        print("FAIL", line)
    if not failures:
        print("PASS power ratios, full-load tile power and idle SRAM enables" +
              (", full-load power" if args.full_max_mw is not None else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as problem:
        print("FAIL", problem)
        sys.exit(1)
