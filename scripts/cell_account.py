#!/usr/bin/env python3
import argparse
import collections
import json
import multiprocessing
import os
import re
import sys
import time
import traceback
from pathlib import Path

LEVELS = ("rast_tile", "rhea_rast")
TILE = "rast_tile"
STAGES = ("3_place", "4_cts", "5_route", "5_shift", "6_eco", "6_final")
HOLD_STAGES = ("4_cts", "5_route", "5_shift", "6_eco", "6_final")
KIT_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef")

# CELL KINDS
KINDS = ("synthesized logic", "flops", "scan swap", "lockup latches", "scan-input gates", "scan-enable tree",
         "clock gates", "clock buffers", "slew and load buffers", "timing repair", "hold buffers", "port buffers",
         "stream buffers", "ties", "tile instances", "SRAM macros", "other")
PHYSICAL = ("taps", "fill", "decaps")
NAMED_KINDS = (
    ("scan_input_gate", "scan-input gates"),
    ("scan_enable_buffer", "scan-enable tree"),
    ("clkbuf_", "clock buffers"),
    ("load_slew", "slew and load buffers"),
    ("max_length", "slew and load buffers"),
    ("max_fanout", "slew and load buffers"),
    ("max_cap", "slew and load buffers"),
    ("wire", "slew and load buffers"),
    ("rebuffer", "timing repair"),
    ("split", "timing repair"),
    ("remap", "timing repair"),
    ("clone", "timing repair"),
    ("hold", "hold buffers"),
    ("port_buffer", "port buffers"),
    ("stream_buffer", "stream buffers"),
)
SPLIT_BY_PREFIX = ("slew and load buffers", "timing repair")

PASSING = ("BUF", "HB", "INV", "CKINV")
REGISTER = re.compile(r"(DFF|SDF|DLL|DHL)")
FLOP = re.compile(r"(DFF|SDF)")
FLAVOUR = re.compile(r"_ASAP7_75t_[A-Z]+$")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
WIRING = re.compile(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b|\+ NOSHIELD\b")

# CLASSES
NET_CLASSES = ("scan", "clock/reset", "block commands", "band descriptor", "stream", "configuration copies", "others")
HOLD_CLASSES = ("scan hop", "tile pin", "input port", "functional, same gate", "functional, different gates",
                "functional, a flop ungated", "functional, launch at an SRAM", "SRAM input", "output port", "other")
STAGE_MODES = "4_cts, 5_route and 6_eco -> functional mode, SS and FF together; 5_shift -> shift mode at FF"


class Unreadable(Exception):
    pass


def base(master):
    return FLAVOUR.sub("", master)


def passes(master):
    return base(master).startswith(PASSING)


def is_register(master):
    return bool(REGISTER.match(master))


def is_macro(master):
    return master == TILE or master.startswith("fakeram")


def unescape(name):
    return name.replace("\\", "") if "\\" in name else name


def grouped(value):
    return f"{value:,}"


# LEF

class Library:
    def __init__(self):
        self.macros = {}

    def read(self, path):
        path = Path(path)
        if not path.is_file():
            raise Unreadable(f"{path}: missing")
        count = len(self.macros)
        macro = pin = None
        in_port = False
        for line in path.read_text(errors="replace").splitlines():
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if word == "MACRO":
                macro = {"size": None, "pins": {}}
                self.macros[fields[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif word == "SIZE" and pin is None:
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif word == "PIN":
                pin = {"direction": "INPUT", "box": None}
                macro["pins"][fields[1]] = pin
                in_port = False
            elif word == "OBS":
                pin = None
            elif pin is not None and word == "DIRECTION":
                pin["direction"] = fields[1]
            elif pin is not None and word == "PORT":
                in_port = pin["box"] is None
            elif pin is not None and word == "END" and len(fields) == 1:
                in_port = False
            elif pin is not None and in_port and word in ("RECT", "POLYGON"):
                numbers = [float(value) for value in fields[1:] if re.fullmatch(r"-?[\d.]+", value)]
                if "MASK" in fields:
                    numbers = numbers[1:]
                xs, ys = numbers[0::2], numbers[1::2]
                box = pin["box"] or (min(xs), min(ys), max(xs), max(ys))
                pin["box"] = (min(box[0], *xs), min(box[1], *ys), max(box[2], *xs), max(box[3], *ys))
        if len(self.macros) == count:
            raise Unreadable(f"{path}: no MACRO found")

    def macro(self, master):
        if master not in self.macros:
            raise Unreadable(f"master {master} is in no LEF read")
        return self.macros[master]

    def direction(self, master, pin):
        pins = self.macro(master)["pins"]
        if pin not in pins:
            raise Unreadable(f"pin {pin} of {master} is not in its LEF")
        return pins[pin]["direction"]

    def area(self, master):
        size = self.macro(master)["size"]
        if size is None:
            raise Unreadable(f"master {master} has no SIZE")
        return size[0] * size[1]

    def bus(self, master, name):
        indices = []
        for pin in self.macro(master)["pins"]:
            if pin.startswith(name + "[") and pin.endswith("]"):
                indices.append(int(pin[len(name) + 1:-1]))
        return sorted(indices, reverse=True)

    def pin_point(self, master, pin, place, units):
        x, y, orient = place
        macro = self.macro(master)
        width, height = macro["size"]
        box = macro["pins"].get(pin, {}).get("box")
        if box is None:
            raise Unreadable(f"pin {pin} of {master} has no shape in its LEF")
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        dx, dy = {"N": (cx, cy), "S": (width - cx, height - cy), "FN": (width - cx, cy), "FS": (cx, height - cy),
                  "W": (height - cy, cx), "E": (cy, width - cx), "FW": (cy, cx), "FE": (height - cy, width - cx)}[orient]
        return x / units + dx, y / units + dy


def read_library(build):
    platform = Path(os.environ.get("PLATFORM_DIR") or Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7")
    library = Library()
    for name in KIT_LEFS:
        library.read(platform / "lef" / name)
    library.read(Path(build) / TILE / "layout" / f"{TILE}.lef")
    return library


# NETLIST

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "reg")


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    text = path.read_text()
    if re.search(r"^\s*assign\s", text, re.M):
        raise Unreadable(f"{path}: assign statements are not read")
    vectors, ports = {}, {}
    for kind, high, low, name in DECLARATION.findall(text):
        name = unescape(name)
        bits = [f"{name}[{index}]" for index in bit_range(int(high), int(low))] if high else [name]
        if high:
            vectors[name] = bits
        if kind != "wire":
            for bit in bits:
                ports[bit] = kind.upper()

    cells = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        cells[unescape(name.strip())] = (master, {pin: expand(expression, vectors, path) for pin, expression in PIN.findall(body)})
    if not cells:
        raise Unreadable(f"{path}: no cell instances found")
    return {"cells": cells, "ports": ports}


def expand(expression, vectors, path):
    parts = expression[1:-1].split(",") if expression.startswith("{") else [expression]
    bits = []
    for part in parts:
        part = part.strip()
        if not part:
            continue
        if part.startswith("\\"):
            bits.append(unescape(part))
            continue
        match = re.fullmatch(r"([A-Za-z_][\w$]*)(?:\[(\d+)(?::(\d+))?\])?", part)
        if not match:
            raise Unreadable(f"{path}: connection {part} not understood")
        name, high, low = match.groups()
        if high is None:
            bits += vectors.get(name, [name])
        elif low is None:
            bits.append(f"{name}[{high}]")
        else:
            bits += [f"{name}[{index}]" for index in bit_range(int(high), int(low))]
    return bits


def netlist_design(netlist, library):
    masters, nets = {}, collections.defaultdict(list)
    for name, (master, pins) in netlist["cells"].items():
        masters[name] = master
        for pin, bits in pins.items():
            if len(bits) == 1 and pin in library.macro(master)["pins"]:
                nets[bits[0]].append((name, pin))
                continue
            indices = library.bus(master, pin)
            if len(indices) != len(bits):
                raise Unreadable(f"{name} ({master}) pin {pin}: {len(bits)} bits against {len(indices)} in the LEF")
            for index, bit in zip(indices, bits):
                nets[bit].append((name, f"{pin}[{index}]"))
    for port in netlist["ports"]:
        nets[port].append(("PIN", port))
    return Design(masters, nets, netlist["ports"], library)


# DEF

def read_def(path, wants):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    design = {"path": str(path), "units": None, "declared": None, "statements": 0, "cells": {},
              "physical": collections.Counter(), "place": {}, "ports": {}, "port_place": {},
              "nets": {}, "declared_nets": None, "wires": {}}
    needed = {"COMPONENTS"}
    if wants & {"place", "nets"}:
        needed.add("PINS")
    if "nets" in wants:
        needed.add("NETS")
    found = set()
    with path.open(errors="replace") as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                design["declared"] = int(line.split()[1])
                read_components(lines, design, "place" in wants)
                found.add("COMPONENTS")
            elif line.startswith("PINS ") and "PINS" in needed:
                read_pins(lines, design)
                found.add("PINS")
            elif line.startswith("NETS ") and "NETS" in needed:
                design["declared_nets"] = int(line.split()[1])
                read_nets(lines, design, "wires" in wants)
                found.add("NETS")
            if found == needed:
                break
    if needed - found:
        raise Unreadable(f"{path}: section {' '.join(sorted(needed - found))} not found")
    if design["units"] is None:
        raise Unreadable(f"{path}: UNITS DISTANCE MICRONS not found")
    return design


def read_components(lines, design, keep_place):
    path, pending = design["path"], []
    for number, line in lines:
        if line.startswith("END COMPONENTS"):
            if pending:
                raise Unreadable(f"{path}:{number - 1}: unparsed COMPONENTS line: {pending[-1][:100]}")
            if design["statements"] != design["declared"]:
                raise Unreadable(f"{path}: COMPONENTS declares {design['declared']}, {design['statements']} read")
            return
        text = line.strip()
        if not text:
            continue

        # A statement may run over lines, but a new one must not start before the last one ends.
        if pending and text.startswith("- "):
            raise Unreadable(f"{path}:{number - 1}: unparsed COMPONENTS line: {pending[-1][:100]}")
        if pending or not text.endswith(";"):
            pending.append(text)
            if not text.endswith(";"):
                continue
            text = " ".join(pending)
            pending = []

        fields = text.split()
        if len(fields) < 4 or fields[0] != "-" or fields[-1] != ";":
            raise Unreadable(f"{path}:{number}: unparsed COMPONENTS line: {text[:100]}")
        design["statements"] += 1
        master = fields[2]
        if master.startswith(("TAPCELL", "FILL", "DECAP")):
            design["physical"]["taps" if master[0] == "T" else "fill" if master[1] == "I" else "decaps"] += 1
            continue
        name = unescape(fields[1])
        design["cells"][name] = master
        if keep_place:
            for key in ("PLACED", "FIXED", "COVER"):
                if key in fields:
                    at = fields.index(key)
                    design["place"][name] = (int(fields[at + 2]), int(fields[at + 3]), fields[at + 5])
                    break
    raise Unreadable(f"{path}: END COMPONENTS not found")


def read_pins(lines, design):
    pending = []
    for number, line in lines:
        if line.startswith("END PINS"):
            return
        pending.append(line.strip())
        if not pending[-1].endswith(";"):
            continue
        fields = " ".join(pending).split()
        pending = []
        if fields[0] != "-":
            raise Unreadable(f"{design['path']}:{number}: unparsed PINS statement")
        if "SPECIAL" in fields:
            continue
        name = unescape(fields[1])
        design["ports"][name] = fields[fields.index("DIRECTION") + 1] if "DIRECTION" in fields else "INPUT"
        for key in ("PLACED", "FIXED", "COVER"):
            if key in fields:
                at = fields.index(key)
                design["port_place"][name] = (int(fields[at + 2]), int(fields[at + 3]))
    raise Unreadable(f"{design['path']}: END PINS not found")


def read_nets(lines, design, keep_wires):
    path, nets, wires = design["path"], design["nets"], design["wires"]
    name = None
    for number, line in lines:
        if line.startswith("END NETS"):
            if name is not None:
                raise Unreadable(f"{path}:{number}: net {name} not closed")
            if len(nets) != design["declared_nets"]:
                raise Unreadable(f"{path}: NETS declares {design['declared_nets']} nets, {len(nets)} read")
            return
        text = line.strip()
        if not text:
            continue
        if text.startswith("- "):
            if name is not None:
                raise Unreadable(f"{path}:{number}: net {name} not closed")
            name, _, text = text[2:].partition(" ")
            name = unescape(name)
            connections, lengths, connecting = [], collections.Counter(), True
        elif name is None:
            raise Unreadable(f"{path}:{number}: unparsed NETS line: {text[:100]}")

        if connecting and (not text or text[0] in "(;"):
            head, plus, tail = text.partition("+")
            connections += [(unescape(inst), unescape(pin)) for inst, pin in CONNECTION.findall(head)]
            if plus:
                connecting = False
                text = "+" + tail
        else:
            connecting = False
        if keep_wires and not connecting and (text.startswith("NEW ") or WIRING.search(text)):
            measure(text, lengths)

        if text.endswith(";"):
            nets[name] = connections
            if keep_wires:
                wires[name] = dict(lengths)
            name = None
    raise Unreadable(f"{path}: END NETS not found")


def measure(text, lengths):
    for element in WIRING.split(text):
        cut = element.find("RECT")
        if cut >= 0:
            element = element[:cut]
        if element.count("(") < 2:
            continue
        layer = element.split(None, 1)[0]
        total, last = 0, None
        for x, y in POINT.findall(element):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
        lengths[layer] += total


def read_task(task):
    level, stage, path, wants = task
    try:
        result = read_netlist(path) if stage == "synthesized" else read_def(path, set(wants))
    except Unreadable as error:
        return level, stage, {"error": str(error)}
    return level, stage, result


# CONNECTIVITY

class Design:
    def __init__(self, masters, nets, ports, library):
        self.masters = masters
        self.ports = ports
        self.library = library
        self.drivers, self.loads, self.port_nets = {}, {}, {}
        self.pins = collections.defaultdict(dict)
        self.outputs = collections.defaultdict(list)
        for net, connections in nets.items():
            loads = []
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_nets[pin] = net
                    if ports.get(pin, "INPUT") == "INPUT":
                        self.drivers[net] = (None, pin)
                    else:
                        loads.append((None, pin))
                    continue
                if inst not in masters:
                    raise Unreadable(f"net {net} connects {inst}, which is not a component")
                self.pins[inst][pin] = net
                if library.direction(masters[inst], pin) == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                    self.outputs[inst].append(net)
                else:
                    loads.append((inst, pin))
            self.loads[net] = loads

    def source(self, net):
        seen = set()
        while True:
            driver = self.drivers.get(net)
            if driver is None or driver[0] is None:
                return driver, net
            inst = driver[0]
            upstream = self.pins[inst].get("A")
            if not passes(self.masters[inst]) or upstream is None or upstream in seen:
                return driver, net
            seen.add(upstream)
            net = upstream

    def spread(self, net):
        nets, buffers, loads, queue = [], [], [], [net]
        seen = {net}
        while queue:
            current = queue.pop()
            nets.append(current)
            for inst, pin in self.loads.get(current, ()):
                if inst is not None and passes(self.masters[inst]):
                    buffers.append(inst)
                    for downstream in self.outputs[inst]:
                        if downstream not in seen:
                            seen.add(downstream)
                            queue.append(downstream)
                else:
                    loads.append((inst, pin))
        return nets, buffers, loads

    def is_end(self, inst):
        master = self.masters[inst]
        return is_register(master) or is_macro(master) or base(master).startswith("ICG")

    def forward_ends(self, loads):
        ends = [(inst, pin) for inst, pin in loads if inst is None or self.is_end(inst)]
        frontier = [inst for inst, pin in loads if inst is not None and not self.is_end(inst)]
        seen = set(frontier)
        while frontier and not ends:
            following = []
            for inst in frontier:
                for net in self.outputs[inst]:
                    for load, pin in self.loads.get(net, ()):
                        if load is None or self.is_end(load):
                            ends.append((load, pin))
                        elif load not in seen:
                            seen.add(load)
                            following.append(load)
            frontier = following
        return ends

    def backward_starts(self, driver):
        if driver is None:
            return []
        if driver[0] is None or self.is_end(driver[0]):
            return [driver]
        starts, frontier, seen = [], [driver[0]], {driver[0]}
        while frontier and not starts:
            following = []
            for inst in frontier:
                for pin, net in self.pins[inst].items():
                    if net in self.outputs[inst]:
                        continue
                    upstream = self.drivers.get(net)
                    if upstream is None:
                        continue
                    if upstream[0] is None or self.is_end(upstream[0]):
                        starts.append(upstream)
                    elif upstream[0] not in seen:
                        seen.add(upstream[0])
                        following.append(upstream[0])
            frontier = following
        return starts


# UNITS

def unit_assignment(design, level):
    named, anonymous = {}, []
    for name, master in design.masters.items():
        if master == TILE:
            named[name] = "tiles"
        elif "." in name:
            named[name] = name.split(".", 1)[0]
        elif is_register(master) or is_macro(master):
            named[name] = f"{level} own"
        else:
            anonymous.append(name)
    assigned = dict(named)
    for name in anonymous:
        unit = cone_unit(design, name, named)
        assigned[name] = "tile pins" if unit == "tiles" else unit
    return assigned


def cone_unit(design, start, named):
    frontier, seen, ports = [start], {start}, False
    while frontier:
        reached, following = set(), []
        for inst in frontier:
            for net in design.outputs[inst]:
                for load, pin in design.loads.get(net, ()):
                    if load is None:
                        ports = True
                    elif load in named:
                        reached.add(load)
                    elif load not in seen:
                        seen.add(load)
                        following.append(load)
        if reached:
            counts = collections.Counter(named[inst] for inst in reached)
            return min(counts.items(), key=lambda item: (-item[1], item[0]))[0]
        frontier = following
    return "ports" if ports else "unloaded"


def unit_table(design, assigned, library):
    rows = collections.defaultdict(collections.Counter)
    for name, unit in assigned.items():
        master = design.masters[name]
        row = rows[unit]
        row["cells"] += 1
        row["area"] += library.area(master)
        if is_register(master):
            row["registers"] += 1
        elif base(master).startswith("ICG"):
            row["clock gates"] += 1
        elif is_macro(master):
            row["macros"] += 1
        else:
            row["logic"] += 1
    return {unit: dict(row) for unit, row in rows.items()}


# STAGE ACCOUNT

def kind_of(name, master, synthesized):
    if master == TILE:
        return "tile instances", ""
    if master.startswith("fakeram"):
        return "SRAM macros", ""
    short = base(master)
    if FLOP.match(short):
        if short.startswith("SDF") and synthesized.get(name, "").startswith("DFF"):
            return "scan swap", ""
        return "flops", ""
    if short.startswith(("DLL", "DHL")):
        return "lockup latches", ""
    if short.startswith("ICG"):
        return "clock gates", ""
    if short.startswith("TIE"):
        return "ties", ""
    if name in synthesized:
        return "synthesized logic", ""
    for prefix, kind in NAMED_KINDS:
        if name.startswith(prefix):
            if kind == "clock buffers":
                return kind, master
            return kind, prefix if kind in SPLIT_BY_PREFIX else ""
    word = re.match(r"[A-Za-z_]*[A-Za-z]", name)
    return "other", word[0] if word else name[:12]


def account(cells, synthesized):
    counts, resized = collections.Counter(), 0
    for name, master in cells.items():
        kind = kind_of(name, master, synthesized)
        counts[kind] += 1
        if kind[0] == "synthesized logic" and synthesized[name] != master:
            resized += 1
    return counts, resized


def gate_summary(design):
    gates = [name for name, master in design.masters.items() if base(master).startswith("ICG")]
    flops = [name for name, master in design.masters.items() if FLOP.match(base(master))]
    leaves, followers = 0, collections.Counter()
    for gate in gates:
        net = design.pins[gate].get("GCLK")
        loads = design.spread(net)[2] if net else []
        if any(inst is not None and base(design.masters[inst]).startswith("ICG") for inst, _ in loads):
            continue
        leaves += 1
        direct = design.loads.get(net, [])
        if len(direct) == 1 and direct[0][0] and direct[0][0].startswith("clkbuf_"):
            followers[design.masters[direct[0][0]]] += 1
    return {"gates": len(gates), "flops": len(flops), "leaf gates": leaves, "leaf gates with one clock buffer": dict(followers)}


# LOAD_SLEW NETS

def is_scan_load(design, inst, pin):
    if inst is None:
        return pin.startswith("scan_")
    master = design.masters[inst]
    if master == TILE:
        return pin.startswith(("scan_in", "scan_en"))
    if pin in ("SI", "SE"):
        return True
    return base(master).startswith(("DLL", "DHL")) or inst.startswith("scan_input_gate")


def is_scan_source(design, driver):
    inst, pin = driver
    if inst is None:
        return pin.startswith("scan_")
    master = design.masters[inst]
    return base(master).startswith(("DLL", "DHL")) or inst.startswith("scan_") or (master == TILE and pin.startswith("scan_out"))


def net_class(design, driver, loads):
    functional = [(inst, pin) for inst, pin in loads if not is_scan_load(design, inst, pin)]
    names = [inst for inst, _ in functional if inst is not None]
    tile_pins = [pin for inst, pin in functional if inst is not None and design.masters[inst] == TILE]
    tile_pins += ["out_" for inst, pin in functional if inst is None and re.match(r"blk\d+_", pin)]
    clock = any(pin in ("CLK", "clk", "rst_n", "RESETN", "SETN") for inst, pin in functional if inst is not None)
    if driver and driver[0] is None:
        clock |= driver[1] in ("clk", "rst_n", "reg_rst_n", "scan_clk")
    elif driver:
        names.append(driver[0])
        clock |= base(design.masters[driver[0]]).startswith("ICG") or driver[0].startswith(("clkbuf_", "u_clocks."))
    band = [name for name in names if name.startswith(("u_dispatch.", "u_repeater"))]

    matches = []
    if (driver and is_scan_source(design, driver)) or (loads and not functional):
        matches.append("scan")
    if clock:
        matches.append("clock/reset")
    if any(pin.startswith("cmd_") for pin in tile_pins) or any("cmd_" in name for name in band):
        matches.append("block commands")
    if any(pin.startswith("desc_") for pin in tile_pins) or (band and not any("cmd_" in name for name in band)):
        matches.append("band descriptor")
    if any(pin.startswith("out_") for pin in tile_pins):
        matches.append("stream")
    if any(name.startswith(("u_regs.", "u_config.")) and is_register(design.masters[name]) for name in names):
        matches.append("configuration copies")
    return (matches or ["others"])[0], len(matches)


def driver_unit(driver, assigned, routed, synthesized):
    if not driver:
        return "undriven"
    inst, pin = driver
    if inst is None:
        return "ports"
    if inst in assigned:
        return assigned[inst]
    kind = kind_of(inst, routed.masters[inst], synthesized)
    return f"({kind[0]})"


def load_slew_nets(routed, placed, final, library, assigned, synthesized):
    buffers = sorted(name for name in routed.masters if name.startswith("load_slew"))
    roots = {}
    for name in buffers:
        roots.setdefault(routed.source(routed.pins[name]["A"])[1], []).append(name)

    nets, traced = [], set()
    for root in roots:
        _, tree_buffers, loads = routed.spread(root)
        members = [name for name in tree_buffers if name.startswith("load_slew")]
        traced.update(members)
        served = set()
        for name in members:
            served.update(routed.spread(routed.pins[name]["Y"])[2])
        driver = routed.drivers.get(root)
        kind, matches = net_class(routed, driver, sorted(served, key=str))
        hpwl, missing = placed_span(placed, ([driver] if driver else []) + loads, library)
        lengths, found = final_lengths(final, driver)
        nets.append({"driver": describe(driver), "unit": driver_unit(driver, assigned, routed, synthesized),
                     "master": routed.masters[driver[0]] if driver and driver[0] else "port",
                     "single": sum(len(routed.loads[routed.pins[name]["Y"]]) == 1 for name in members),
                     "class": kind, "classes matched": matches, "buffers": len(members), "loads": len(loads),
                     "hpwl": hpwl, "pins missing at 3_place": missing, "routed": lengths,
                     "routed total": sum(lengths.values()), "found at 6_final": found})
    return buffers, nets, traced


def describe(driver):
    if not driver:
        return "undriven"
    inst, pin = driver
    return f"port {pin}" if inst is None else f"{inst}/{pin}"


def placed_span(placed, pins, library):
    units = placed["units"]
    xs, ys, missing = [], [], 0
    for inst, pin in pins:
        if inst is None:
            point = placed["port_place"].get(pin)
            point = (point[0] / units, point[1] / units) if point else None
        elif inst in placed["place"]:
            point = library.pin_point(placed["cells"][inst], pin, placed["place"][inst], units)
        else:
            point = None
        if point is None:
            missing += 1
            continue
        xs.append(point[0])
        ys.append(point[1])
    if not xs:
        return 0.0, missing
    return (max(xs) - min(xs)) + (max(ys) - min(ys)), missing


def final_lengths(final, driver):
    if driver is None:
        return {}, False
    design, (inst, pin) = final["design"], driver
    net = design.port_nets.get(pin) if inst is None else design.pins.get(inst, {}).get(pin)
    if net is None:
        return {}, False
    lengths = collections.Counter()
    for member in design.spread(net)[0]:
        for layer, length in final["wires"].get(member, {}).items():
            lengths[layer] += length / final["units"]
    return dict(lengths), True


# HOLD BUFFERS

def clock_gate(design, flop, memo):
    if flop not in memo:
        driver = design.source(design.pins[flop].get("CLK"))[0]
        memo[flop] = driver[0] if driver and driver[0] and base(design.masters[driver[0]]).startswith("ICG") else None
    return memo[flop]


def hold_class(design, level, buffer, memo):
    driver = design.source(design.pins[buffer]["A"])[0]
    ends = design.forward_ends(design.spread(design.pins[buffer]["Y"])[2])
    if any(is_scan_load(design, inst, pin) for inst, pin in ends):
        return "scan hop"
    from_port = bool(driver) and driver[0] is None
    if level == TILE and from_port:
        return "tile pin"
    if any(inst is not None and design.masters[inst] == TILE for inst, _ in ends):
        return "tile pin"
    if from_port:
        return "input port"

    captures = [inst for inst, pin in ends if inst is not None and pin == "D" and FLOP.match(base(design.masters[inst]))]
    if captures:
        starts = design.backward_starts(driver)
        launches = [inst for inst, _ in starts if inst is not None and FLOP.match(base(design.masters[inst]))]
        if launches:
            gates = {clock_gate(design, flop, memo) for flop in launches + captures}
            if None in gates:
                return "functional, a flop ungated"
            return "functional, same gate" if len(gates) == 1 else "functional, different gates"
        masters = {design.masters[inst] if inst else "port" for inst, _ in starts}
        if TILE in masters:
            return "tile pin"
        if any(master.startswith("fakeram") for master in masters):
            return "functional, launch at an SRAM"
        if "port" in masters:
            return "input port"
    if any(inst is not None and design.masters[inst].startswith("fakeram") for inst, _ in ends):
        return "SRAM input"
    if any(inst is None for inst, _ in ends):
        return "output port"
    return "other"


def hold_account(stages, final, level):
    names = {stage: {name for name in stages[stage]["cells"] if name.startswith("hold")} for stage in HOLD_STAGES}
    first = {}
    for stage in HOLD_STAGES:
        for name in names[stage]:
            first.setdefault(name, stage)
    memo, classes = {}, {kind: collections.Counter() for kind in HOLD_CLASSES}
    chains = collections.defaultdict(set)
    for name in sorted(names["6_final"]):
        kind = hold_class(final, level, name, memo)
        classes[kind][first[name]] += 1
        chains[kind].add(final.source(final.pins[name]["A"])[1])
    for kind in HOLD_CLASSES:
        classes[kind]["driver nets"] = len(chains[kind])
    removed = {stage: len(names[stage] - names["6_final"]) for stage in HOLD_STAGES}
    present = {stage: len(names[stage]) for stage in HOLD_STAGES}
    return {kind: dict(row) for kind, row in classes.items()}, removed, present


# REPORT

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = []
    for index, row in enumerate([headers] + rows):
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def layer_order(layer):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", layer)
    return (match[1], int(match[2])) if match else (layer, 0)


class Checks:
    def __init__(self):
        self.failed = []

    def equal(self, label, value, expected):
        if value != expected:
            self.failed.append(f"{label}: {value} against {expected}")


def report_units(level, units, cells):
    keys = ("cells", "registers", "clock gates", "macros", "logic")
    total = {key: sum(row.get(key, 0) for row in units.values()) for key in keys + ("area",)}
    rows = []
    for unit, row in sorted(units.items(), key=lambda item: (-item[1].get("cells", 0), item[0])):
        rows.append([unit] + [grouped(row.get(key, 0)) for key in keys]
                    + [f"{row['area']:,.1f}", f"{100 * row['area'] / total['area']:.1f}"])
    rows.append(["total"] + [grouped(total[key]) for key in keys] + [f"{total['area']:,.1f}", "100.0"])
    print(f"\n{level}: synthesized cells by unit ({grouped(cells)} cells)")
    print("Named cells take the unit of their name. Anonymous cells take the unit of the registers that their output "
          "cone reaches first (forward through logic, most registers at the first depth reached, ties by name), "
          "and cells whose cone reaches only ports count as ports.")
    print(table(["unit"] + list(keys) + ["area um2", "area %"], rows))
    return total


def report_stages(level, counts, physical, statements, declared, resized, checks):
    columns = ["synthesized"] + list(STAGES)
    keys = set()
    for stage in columns:
        keys.update(counts[stage])
    rows, others = [], collections.Counter()
    for key in sorted(keys, key=lambda key: (KINDS.index(key[0]), key[1])):
        if key[0] == "other":
            for stage in columns:
                others[key[1]] += counts[stage].get(key, 0)
            continue
        label = f"{key[0]}, {key[1]}" if key[1] else key[0]
        rows.append([label] + [grouped(counts[stage].get(key, 0)) for stage in columns])
    if others:
        rows.append(["other"] + [grouped(sum(value for key, value in counts[stage].items() if key[0] == "other")) for stage in columns])
    totals = {stage: sum(counts[stage].values()) for stage in columns}
    rows.append(["cells"] + [grouped(totals[stage]) for stage in columns])
    for kind in PHYSICAL:
        rows.append([kind, "-"] + [grouped(physical[stage].get(kind, 0)) for stage in STAGES])
    rows.append(["COMPONENTS", "-"] + [grouped(declared[stage]) for stage in STAGES])
    rows.append(["synthesized logic resized"] + [grouped(resized[stage]) for stage in columns])
    print(f"\n{level}: cells present at each stage, macros counted as cells, taps, fill and decaps apart")
    print(table(["kind"] + columns, rows))
    if others:
        print("other, by name prefix and stage: " + ", ".join(
            f"{prefix} " + "/".join(grouped(counts[stage].get(("other", prefix), 0)) for stage in columns)
            for prefix, _ in others.most_common(12)))
    for stage in STAGES:
        whole = totals[stage] + sum(physical[stage].values())
        checks.equal(f"{level} {stage}: cells, taps, fill and decaps against COMPONENTS", whole, declared[stage])
        checks.equal(f"{level} {stage}: component statements against COMPONENTS", statements[stage], declared[stage])
    return totals


def report_gates(level, summary):
    followers = summary["leaf gates with one clock buffer"]
    listed = ", ".join(f"{master} {grouped(count)}" for master, count in sorted(followers.items(), key=lambda item: -item[1]))
    ratio = summary["flops"] / summary["gates"] if summary["gates"] else 0.0
    print(f"{level} 6_final: {grouped(summary['gates'])} clock gates on {grouped(summary['flops'])} flops "
          f"({ratio:.1f} flops a gate), {grouped(summary['leaf gates'])} leaf gates, "
          f"{grouped(sum(followers.values()))} of them driving a single clock buffer ({listed or 'none'})")


def report_slew(level, buffers, nets, traced, checks):
    classes = {kind: collections.Counter() for kind in NET_CLASSES}
    layers = collections.defaultdict(collections.Counter)
    units = collections.defaultdict(collections.Counter)
    masters, spans = collections.Counter(), collections.defaultdict(list)
    for net in nets:
        row = classes[net["class"]]
        row["nets"] += 1
        row["buffers"] += net["buffers"]
        row["hpwl"] += net["hpwl"]
        row["routed"] += net["routed total"]
        row["several"] += net["classes matched"] > 1
        row["missing"] += not net["found at 6_final"]
        layers[net["class"]].update(net["routed"])
        units[net["unit"]][net["class"]] += net["buffers"]
        masters[net["master"]] += net["buffers"]
        spans[net["class"]].append(net["hpwl"])

    print(f"\n{level}: load_slew buffers at 5_route by net class "
          f"({grouped(len(buffers))} buffers on {grouped(len(nets))} original nets)")
    print("Each buffer is traced back through buffers and inverters to the original driver, and forward to the final loads. "
          "A net is scan when its driver is a scan port, lockup latch or tile scan_out, or when every load behind its "
          "load_slew buffers is a scan pin. Otherwise it takes the first class of the table that its driver or "
          "functional loads match. Routed length is summed at 6_final over the net and the nets between its buffers, "
          "HPWL is taken at 3_place over the driver and the final loads.")
    all_layers = sorted({layer for row in layers.values() for layer in row}, key=layer_order)

    def line(label, row, layer_row, hpwl):
        ratio = row["routed"] / row["hpwl"] if row["hpwl"] else 0.0
        middle = sorted(hpwl)[len(hpwl) // 2] if hpwl else 0.0
        return ([label, grouped(row["nets"]), grouped(row["buffers"]), grouped(row["several"]), f"{middle:,.1f}",
                 f"{row['hpwl']:,.0f}", f"{row['routed']:,.0f}", f"{ratio:.2f}"]
                + [f"{layer_row.get(layer, 0.0):,.0f}" for layer in all_layers])

    rows = [line(kind, classes[kind], layers[kind], spans[kind]) for kind in NET_CLASSES]
    total = sum(classes.values(), collections.Counter())
    rows.append(line("total", total, sum(layers.values(), collections.Counter()), sum(spans.values(), [])))
    print(table(["class", "nets", "buffers", "2+ classes", "median HPWL um", "HPWL um", "routed um", "ratio"]
                + [f"{layer} um" for layer in all_layers], rows))
    single = sum(net["single"] for net in nets)
    listed = ", ".join(f"{master} {grouped(count)}" for master, count in masters.most_common(6))
    print(f"{grouped(single)} of the {grouped(len(buffers))} buffers drive a single pin. Buffers by master of the original driver: {listed}.")
    if total["missing"]:
        print(f"{grouped(total['missing'])} drivers are not at 6_final, so their routed length is not counted")
    checks.equal(f"{level}: load_slew buffers traced to a driver", len(traced), len(buffers))
    checks.equal(f"{level}: load_slew buffers summed over the classes", total["buffers"], len(buffers))

    print(f"{level}: load_slew buffers by unit of the original driver and net class")
    ranked = sorted(units.items(), key=lambda item: (-sum(item[1].values()), item[0]))
    print(table(["driver unit"] + list(NET_CLASSES) + ["total"],
                [[unit] + [grouped(row.get(kind, 0)) for kind in NET_CLASSES] + [grouped(sum(row.values()))]
                 for unit, row in ranked]))

    longest = sorted(nets, key=lambda net: -net["routed total"])[:10]
    print(f"{level}: longest routed nets with load_slew buffers")
    print(table(["driver", "class", "loads", "HPWL um", "routed um", "buffers"],
                [[net["driver"], net["class"], grouped(net["loads"]), f"{net['hpwl']:,.1f}", f"{net['routed total']:,.1f}",
                  grouped(net["buffers"])] for net in longest]))
    return {"classes": {kind: dict(classes[kind]) for kind in NET_CLASSES},
            "layers": {kind: dict(row) for kind, row in layers.items()},
            "units": {unit: dict(row) for unit, row in units.items()}, "longest": longest}


def report_hold(level, classes, removed, present, checks):
    print(f"\n{level}: hold buffers at 6_final by path class and by the stage that added them")
    print(f"Stage -> mode: {STAGE_MODES}. Each buffer is followed through buffers and inverters to its driver "
          "and its loads, and loads behind logic forward to the first registers, pins or macros. "
          "A launch flop is the nearest register behind the driver, and a flop's gate the first clock gate behind its CLK.")
    rows = []
    for kind in HOLD_CLASSES:
        row = classes[kind]
        total = sum(row.get(stage, 0) for stage in HOLD_STAGES)
        rows.append([kind] + [grouped(row.get(stage, 0)) for stage in HOLD_STAGES]
                    + [grouped(total), grouped(row["driver nets"]), f"{total / row['driver nets']:.1f}" if row["driver nets"] else "-"])
    sums = [sum(classes[kind].get(stage, 0) for kind in HOLD_CLASSES) for stage in HOLD_STAGES]
    nets = sum(classes[kind]["driver nets"] for kind in HOLD_CLASSES)
    rows.append(["total"] + [grouped(value) for value in sums] + [grouped(sum(sums)), grouped(nets), f"{sum(sums) / nets:.1f}" if nets else "-"])
    rows.append(["present at the stage"] + [grouped(present[stage]) for stage in HOLD_STAGES] + ["", "", ""])
    rows.append(["gone by 6_final"] + [grouped(removed[stage]) for stage in HOLD_STAGES] + ["", "", ""])
    print(table(["class"] + list(HOLD_STAGES) + ["total", "driver nets", "per net"], rows))
    checks.equal(f"{level}: hold buffers classified against those at 6_final", sum(sums), present["6_final"])


# MAIN

def tasks_for(build, levels):
    tasks = []
    for level in levels:
        tasks.append((level, "synthesized", str(Path(build) / level / "synth" / f"{level}.v"), ()))
        for stage in STAGES:
            wants = {"3_place": ("place",), "5_route": ("nets",), "6_final": ("nets", "wires")}.get(stage, ())
            tasks.append((level, stage, str(Path(build) / level / "layout" / f"{stage}.def"), wants))
    return sorted(tasks, key=lambda task: -(os.path.getsize(task[2]) if os.path.isfile(task[2]) else 0))


def account_level(level, data, library, checks):
    netlist = data["synthesized"]
    synthesized = {name: master for name, (master, _) in netlist["cells"].items()}
    design = netlist_design(netlist, library)
    assigned = unit_assignment(design, level)
    units = unit_table(design, assigned, library)
    unit_total = report_units(level, units, len(synthesized))
    checks.equal(f"{level}: cells summed over the units", unit_total["cells"], len(synthesized))

    counts, physical, statements, declared, resized = {}, {}, {}, {}, {}
    counts["synthesized"], resized["synthesized"] = account(synthesized, synthesized)
    for stage in STAGES:
        result = data[stage]
        counts[stage], resized[stage] = account(result["cells"], synthesized)
        physical[stage], statements[stage], declared[stage] = result["physical"], result["statements"], result["declared"]
    totals = report_stages(level, counts, physical, statements, declared, resized, checks)

    final = data["6_final"]
    final_design = Design(final["cells"], final["nets"], final["ports"], library)
    gates = gate_summary(final_design)
    report_gates(level, gates)

    routed = data["5_route"]
    routed_design = Design(routed["cells"], routed["nets"], routed["ports"], library)
    buffers, nets, traced = load_slew_nets(routed_design, data["3_place"],
                                           {"design": final_design, "wires": final["wires"], "units": final["units"]},
                                           library, assigned, synthesized)
    slew = report_slew(level, buffers, nets, traced, checks)

    hold, removed, present = hold_account(data, final_design, level)
    report_hold(level, hold, removed, present, checks)

    return {"units": units, "synthesized cells": totals["synthesized"], "final cells": totals["6_final"],
            "tile instances": counts["6_final"].get(("tile instances", ""), 0),
            "stages": {stage: {", ".join(filter(None, key)): value for key, value in counts[stage].items()} for stage in counts},
            "physical": {stage: dict(physical[stage]) for stage in STAGES}, "resized": resized,
            "clock gates": gates, "load_slew": slew, "load_slew nets": nets,
            "hold": hold, "hold gone": removed, "hold present": present}


def main():
    parser = argparse.ArgumentParser(description="Accounts for the cells of each level by unit and by stage and kind, "
                                     "and for the load_slew and hold buffers by net and path class.")
    parser.add_argument("--build", default="build", help="build folder holding LEVEL/synth and LEVEL/layout")
    parser.add_argument("--level", choices=LEVELS, action="append", help="a level to read, both by default")
    parser.add_argument("--json", help="also write the figures to this file")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5), help="processes reading the files")
    args = parser.parse_args()
    started = time.time()
    levels = args.level or list(LEVELS)

    # READ FILES
    data, failed = collections.defaultdict(dict), []
    with multiprocessing.Pool(args.jobs) as pool:
        pending = pool.imap_unordered(read_task, tasks_for(args.build, levels))
        try:
            library = read_library(args.build)
        except Unreadable as error:
            failed.append(str(error))
        for level, stage, result in pending:
            if "error" in result:
                failed.append(result["error"])
            data[level][stage] = result
    if failed:
        for line in failed:
            print("FAIL", line)
        return 1
    read_seconds = time.time() - started

    # ACCOUNT
    checks = Checks()
    figures = {level: account_level(level, data[level], library, checks) for level in levels}
    if set(levels) == set(LEVELS):
        top, tile = figures["rhea_rast"], figures[TILE]
        copies = top["tile instances"]
        block = top["final cells"] - copies + copies * tile["final cells"]
        figures["block cells"] = block
        print(f"\nblock at 6_final: {grouped(top['final cells'])} - {copies} + {copies} x {grouped(tile['final cells'])} "
              f"= {grouped(block)} cells, each tile instance counted as the tile's cells")

    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=1, sort_keys=True))
    for line in checks.failed:
        print("FAIL", line)
    print(f"\ncell account: {len(checks.failed)} checks failed, files read in {read_seconds:.0f} s, "
          f"{time.time() - started:.0f} s in all")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print("FAIL", error)
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print("FAIL cell account stopped on an error")
        sys.exit(1)
