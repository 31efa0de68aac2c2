#!/usr/bin/env python3
"""Breakdown of a sign-off run's power figure by group, unit, SRAM port and clock gate."""

import argparse
import collections
import json
import math
import os
import re
import shlex
import subprocess
import sys
import tomllib

TOLERANCE_MW = 0.01
ENABLE_PINS = ("ce_in", "wen_in", "ren_in")
INTEREST_PINS = ("we_in",)
DUTY_BANDS = ((0.0, 0.05), (0.05, 0.10), (0.10, 0.25), (0.25, 0.50), (0.50, 0.75), (0.75, 0.95), (0.95, 1.0))
FLAGS = ("is_sequential", "is_clock_gate", "is_buffer", "is_inverter", "is_memory", "is_macro")

UNITS = {
    "jenc_lane": [
        ("input buffer", r"u_inbuf[./]"),
        ("stager", r"u_coder\.u_stager[./]"),
        ("scanner", r"u_coder\.u_scanner[./]"),
        ("Huffman lookup and tables", r"u_coder\.u_huffman[./]"),
        ("packer", r"u_coder\.u_packer[./]"),
        ("coded banks", r"u_banks[./]"),
        ("table port", r"tbl_(we|addr|wdata)_q"),
    ],
    "jenc": [
        ("distributor", r"u_distributor(_gate)?[./]"),
        ("lane boundaries and read hops", r"(u_boundary\d|u_\w+_repeater)[./]"),
        ("stuffer", r"u_merger\.u_stuffer[./]"),
        ("output FIFO", r"u_merger\.u_out_fifo[./]"),
        ("merger", r"u_merger(_gate|_hold)?[./]"),
        ("register port", r"(u_regs|u_cfg_port)[./]"),
        ("power control", r"(u_power_ctrl|u_lane_gate\d)[./]"),
    ],
}
UNIT_NOTES = {
    "jenc_lane": "The lane has no DC coder of its own. The scanner forms the DC difference and the Huffman lookup "
                 "holds the DC code tables in flops beside the AC table SRAM.",
    "jenc": "The lane clock gates (u_lane_gateN) count under power control, which drives their enables.",
}
# Cells that the layout flow adds outside the units, by name
OUTSIDE = [
    ("clock tree", r"clkbuf_"),
    ("repair and hold buffers", r"(hold|rebuffer|input|output|load_slew|max_length)\d+$"),
    ("spare cells", r"spare_"),
    ("scan lockup latches", r"scan_lockup_"),
]
# Logic that synthesis or timing repair named by number alone goes to the unit that its output reaches.
NUMBERED = r"(_\d+_|remap\d+)$"
BETWEEN = "logic between units"


class CannotRun(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing file {path}")
    return path


def read_tsv(path, columns):
    with open(need(path)) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t")[:len(columns)] != list(columns):
        raise CannotRun(f"{path} does not start with the columns {', '.join(columns)}")
    rows = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(lines[0].split("\t")):
            raise CannotRun(f"{path} line {line_number} has {len(fields)} fields")
        rows.append(dict(zip(lines[0].split("\t"), fields)))
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is no number") from None
    if not math.isfinite(value):
        raise CannotRun(f"{where}: '{text}' is no finite number")
    return value


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def tcl_string(text, name, path):
    found = re.search(rf'^set ::so::{name} "([^"]*)"$', text, re.MULTILINE)
    if not found:
        raise CannotRun(f"{path} sets no ::so::{name}")
    return found[1]


def tcl_list(text, name, path):
    found = re.search(rf"^set ::so::{name} \[list (.*)\]$", text, re.MULTILINE)
    if not found:
        raise CannotRun(f"{path} sets no ::so::{name} list")
    return re.findall(r'"([^"]*)"', found[1])


# Activity
def read_activity(path):
    """Each pin's and port's (density per s, static probability), by the dotted name that sign-off uses."""
    activity = {}
    lines = open(need(path)).read().splitlines()
    depth = 0
    for line_number, line in enumerate(lines, 1):
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        if not line.strip() or line.startswith("#"):
            continue
        found = re.fullmatch(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}', line)
        if found:
            where = f"{path} line {line_number}"
            density, duty = number(found[2], where), number(found[3], where)
            if density < 0 or not 0 <= duty <= 1:
                raise CannotRun(f"{where}: density {density} or probability {duty} out of range")
            activity[tcl_unescape(found[1])] = (density, duty)
        elif line.startswith("foreach {objects setter}") and "set_power_pin_activity" in line:
            depth = line.count("{") - line.count("}")
        else:
            raise CannotRun(f"{path} line {line_number} is no activity line: {line[:80]}")
    if not activity:
        raise CannotRun(f"{path} holds no activity")
    return activity


def pin_key(instance, pin):
    return f"{instance}.{pin}".replace("/", ".")


# Liberty of the SRAMs
def liberty_groups(text):
    """Nested (kind, name, attributes, children) groups of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL).replace("\\\n", " ")
    tokens = re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^()]*)\)\s*;?|(\})',
                         text)
    root = ("library", "", {}, [])
    stack = [root]
    for token in tokens:
        if token[1]:
            group = (token[1], token[2].strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token[3]:
            stack[-1][2][token[3]] = token[4].strip().strip('"')
        elif token[5]:
            stack[-1][2][token[5]] = token[6].strip()
        elif token[7]:
            if len(stack) == 1:
                raise CannotRun("unbalanced braces in a Liberty file")
            stack.pop()
    return root


def table_mean(group):
    values = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", group[2].get("values", ""))]
    return sum(values) / len(values) if values else 0.0


def sram_views(paths):
    """Each SRAM cell's clock-pin energy a transition (J), the largest of any other pin, the clock pin that each
    pin is timed against, and whether every power table is flat."""
    views = {}
    for path in paths:
        text = open(need(path)).read()
        if "memory" not in text:
            continue
        library = liberty_groups(text)[3]
        if not library:
            raise CannotRun(f"{path} holds no library group")
        library = library[0]
        volts = float(re.match(r"[\d.]+", library[2].get("voltage_unit", "1V"))[0])
        load = re.fullmatch(r"([\d.]+)\s*,\s*(\w+)", library[2].get("capacitive_load_unit", ""))
        if not load:
            raise CannotRun(f"{path} states no capacitive_load_unit")
        scale = {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9}.get(load[2].lower())
        if scale is None:
            raise CannotRun(f"{path} has a capacitive_load_unit of {load[2]}")
        farads = float(load[1]) * scale
        for cell in (group for group in library[3] if group[0] == "cell"):
            if not any(group[0] == "memory" for group in cell[3]):
                continue
            view = {"energy_j": {}, "related": {}, "flat": True, "other_energy": 0.0}
            for pin in (group for group in cell[3] if group[0] in ("pin", "bus")):
                for power in (group for group in pin[3] if group[0] == "internal_power"):
                    tables = [group for group in power[3] if group[0] in ("rise_power", "fall_power")]
                    energy = sum(table_mean(table) for table in tables) / max(len(tables), 1) * volts * farads
                    view["flat"] &= all(len(set(re.findall(r"-?[\d.]+", table[2].get("values", "")))) <= 1
                                        for table in tables)
                    if pin[2].get("clock") == "true":
                        view["energy_j"][pin[1]] = view["energy_j"].get(pin[1], 0) + energy
                    else:
                        view["other_energy"] = max(view["other_energy"], energy)
                for timing in (group for group in pin[3] if group[0] == "timing"):
                    if "related_pin" in timing[2]:
                        view["related"].setdefault(pin[1], timing[2]["related_pin"].strip('"'))
            views[cell[1]] = view
    return views


# Inputs of the run
def run_inputs(run, lef_overrides):
    power_tcl = open(need(os.path.join(run, "power", "power.tcl"))).read()
    here = tcl_string(power_tcl, "here", "power.tcl")
    original = os.path.dirname(here)

    def local(path):
        return os.path.join(run, path[len(original) + 1:]) if path.startswith(original + "/") else path

    libs = [local(path) for path in tcl_list(power_tcl, "libs", "power.tcl")]
    spef = local(tcl_string(power_tcl, "spef", "power.tcl"))
    export = open(need(os.path.join(run, "layout", "export.tcl"))).read()
    overrides = {os.path.basename(path): path for path in lef_overrides}
    lefs = [overrides.get(os.path.basename(path), path) for path in tcl_list(export, "lefs", "export.tcl")]
    for path in libs + lefs + [spef, os.path.join(run, "layout", "final.def")]:
        need(path)
    need(os.path.join(run, "power", "ports.sdc"))
    return libs, lefs, spef


def run_timer(run, scratch, lef_overrides):
    pnr = os.environ.get("PNR")
    if not pnr:
        raise CannotRun("PNR (the layout tool's command from tools/tools.mk) is not set")
    libs, lefs, spef = run_inputs(run, lef_overrides)
    os.makedirs(scratch, exist_ok=True)
    for name in ("cells.tsv", "pins.tsv", "ports.tsv", "quiet.tsv"):
        if os.path.exists(os.path.join(scratch, name)):
            os.remove(os.path.join(scratch, name))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")
    env = dict(os.environ, BREAKDOWN_RUN=os.path.abspath(run), BREAKDOWN_OUT=os.path.abspath(scratch),
               BREAKDOWN_LEFS=" ".join(lefs), BREAKDOWN_LIBS=" ".join(libs), BREAKDOWN_SPEF=spef)
    log = os.path.join(scratch, "session.log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(pnr) + [script], stdout=handle, stderr=subprocess.STDOUT, env=env,
                                timeout=3600)
    text = open(log).read()
    if result.returncode != 0 or "BREAKDOWN done" not in text:
        raise CannotRun(f"the power session ended with exit {result.returncode} and no closing line, log {log}")
    return text


def read_session(scratch):
    cells = {}
    for row in read_tsv(os.path.join(scratch, "cells.tsv"), ("instance", "cell") + FLAGS + ("is_block",)):
        where = f"cells.tsv {row['instance']}"
        cells[row["instance"]] = {
            "cell": row["cell"], "liberty": row["is_sequential"] != "-", "is_block": row["is_block"] == "1",
            **{flag: row[flag] == "1" for flag in FLAGS},
            "power": [number(row[column], where) for column in ("internal_w", "switching_w", "leakage_w", "total_w")]}
    pins = read_tsv(os.path.join(scratch, "pins.tsv"), ("instance", "pin", "direction", "net", "is_clock"))
    ports = read_tsv(os.path.join(scratch, "ports.tsv"), ("port", "direction", "net"))
    quiet = {row["instance"]: [number(row[column], f"quiet.tsv {row['instance']}")
                               for column in ("internal_w", "switching_w", "leakage_w", "total_w")]
             for row in read_tsv(os.path.join(scratch, "quiet.tsv"), ("instance", "internal_w"))}
    for row in pins:
        if row["instance"] not in cells:
            raise CannotRun(f"pins.tsv names {row['instance']}, which cells.tsv lacks")
    return cells, pins, ports, quiet


def read_signoff(run):
    report = json.load(open(need(os.path.join(run, "report.json"))))
    figures = report.get("figures", {})
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise CannotRun(f"{run}/report.json has no figure {name}")
    instances = {}
    for row in read_tsv(os.path.join(run, "power", "instances.tsv"),
                        ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")):
        where = f"instances.tsv {row['instance']}"
        instances[row["instance"]] = {
            "cell": row["cell"],
            "power": [number(row[column], where) for column in ("internal_w", "switching_w", "leakage_w", "total_w")]}
    log = open(need(os.path.join(run, "power", "clocks.log"))).read()
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", log, re.MULTILINE):
        groups[name] = group
    clocks = re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", log, re.MULTILINE)
    if not clocks or "SCRIPT FINISHED" not in log:
        raise CannotRun(f"{run}/power/clocks.log names no clock or did not finish")
    return report, instances, groups, [source for source, _, _ in clocks]


def macro_estimates(limits):
    with open(need(limits), "rb") as handle:
        data = tomllib.load(handle)
    estimates = data.get("power", {}).get("macro_mw", {})
    if not estimates:
        raise CannotRun(f"{limits} has no [power] macro_mw")
    return {name: float(value) for name, value in estimates.items()}


# Clock network
def trace_clocks(cells, pins, ports, roots):
    """Cells on the way from the clock ports to register and macro clock pins, each register's nearest
    clock gate, and what the trace met on the way."""
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for row in pins:
        if row["direction"] == "output":
            outputs[row["instance"]].append(row["net"])
        else:
            loads[row["net"]].append(row)
    port_nets = {row["port"]: row["net"] for row in ports}
    missing = [root for root in roots if root not in port_nets]
    if missing:
        raise CannotRun(f"the clock sources {', '.join(missing)} are no ports of the layout")

    def is_terminal(cell):
        return cell["is_memory"] or cell["is_macro"] or cell["is_block"] or not cell["liberty"] or \
            (cell["is_sequential"] and not cell["is_clock_gate"])

    gate_of, leaves, data_loads = {}, {}, 0
    parent = {}
    queue = collections.deque((port_nets[root], None, None) for root in roots)
    seen_nets = set()
    while queue:
        net, gate, driver = queue.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for row in loads[net]:
            name, cell = row["instance"], cells[row["instance"]]
            if is_terminal(cell):
                if row["is_clock"] == "1" or cell["is_block"]:
                    leaves[(name, row["pin"])] = driver
                    gate_of.setdefault(name, gate)
                else:
                    data_loads += 1
                continue
            if cell["is_clock_gate"] and row["is_clock"] != "1":
                data_loads += 1
                continue
            if name in parent:
                continue
            parent[name] = driver
            for out in outputs[name]:
                queue.append((out, name if cell["is_clock_gate"] else gate, name))
    network = set()
    for driver in leaves.values():
        while driver is not None and driver not in network:
            network.add(driver)
            driver = parent[driver]
    return network, gate_of, leaves, parent, data_loads


def tree_roles(network, parent, leaves, cells):
    """What each clock buffer or inverter drives: clock gates, ungated registers, SRAMs or blocks, or the
    registers behind a gate."""
    roles = collections.defaultdict(set)

    def climb(driver, role):
        path = []
        while driver is not None and not cells[driver]["is_clock_gate"]:
            path.append(driver)
            driver = parent[driver]
        for name in path:
            roles[name].add("registers behind a gate" if driver is not None else role)

    for (name, _), driver in leaves.items():
        cell = cells[name]
        climb(driver, "SRAMs" if cell["is_memory"] else "lanes" if cell["is_block"] else "ungated registers")
    for gate in network:
        if cells[gate]["is_clock_gate"]:
            climb(parent[gate], "clock gates")
    return {name: " + ".join(sorted(found)) for name, found in roles.items()}


# Units
def unit_rules(top):
    return [(unit, re.compile(pattern)) for unit, pattern in UNITS.get(top, [])]


def name_unit(name, rules):
    for unit, pattern in rules:
        if pattern.match(name):
            return unit
    return None


def outside_kind(name):
    for kind, pattern in OUTSIDE:
        if re.match(pattern, name):
            return kind
    return None


def assign_units(names, cells, pins, ports, rules, network, gate_of, lane_cell):
    """Unit of every instance, by name, by the registers behind a clock gate, or by where a numbered logic
    cell's output goes."""
    units = {}
    for name in names:
        if cells.get(name, {}).get("cell") == lane_cell:
            units[name] = "lanes"
        else:
            units[name] = name_unit(name, rules)
    behind = collections.defaultdict(set)
    for register, gate in gate_of.items():
        if gate is not None:
            behind[gate].add(units.get(register) or "outside")
    for gate, found in behind.items():
        if units.get(gate) is None and found != {"outside"}:
            found.discard("outside")
            units[gate] = found.pop() if len(found) == 1 else BETWEEN

    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for row in pins:
        if row["direction"] == "output":
            outputs[row["instance"]].append(row["net"])
        else:
            loads[row["net"]].append(row["instance"])
    out_nets = {row["net"] for row in ports if row["direction"] == "output"}
    memo = {}

    def reach(start):
        """Units that the output of a numbered or outside buffer cell reaches, depth first without recursion."""
        stack = [(start, iter([load for net in outputs[start] for load in loads[net]]), set())]
        memo[start] = None
        while stack:
            name, pending, found = stack[-1]
            advanced = False
            for load in pending:
                unit = units.get(load)
                transparent = unit is None and load in cells and cells[load]["liberty"] and \
                    not cells[load]["is_sequential"] and not cells[load]["is_memory"] and load not in network
                if not transparent:
                    found.add(unit or "outside")
                elif load in memo:
                    found |= memo[load] or set()
                else:
                    memo[load] = None
                    stack.append((load, iter([next_load for net in outputs[load] for next_load in loads[net]]),
                                  set()))
                    advanced = True
                    break
            if advanced:
                continue
            if any(net in out_nets for net in outputs[name]):
                found.add("outside")
            memo[name] = found
            stack.pop()
            if stack:
                stack[-1][2].update(found)
        return memo[start]

    numbered = [name for name in names
                if units[name] is None and re.fullmatch(NUMBERED, name) and name in cells and name not in network]
    reached = {name: reach(name) - {"outside"} for name in numbered}
    for name, found in reached.items():
        if found:
            units[name] = found.pop() if len(found) == 1 else BETWEEN
    return units


# Tables
def table(header, rows, aligns=None):
    """An RST simple table."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(str(header[column]))] + [len(row[column]) for row in rows]) for column in range(len(header))]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(f"{cell:{align}{width}}" for cell, align, width in zip(cells, aligns, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def mw(watts):
    return f"{watts * 1e3:.4f}"


class Breakdown:
    """Sign-off's run, the power session and the clock trace of one level."""

    def __init__(self, args):
        self.report, self.instances, self.signoff_groups, self.roots = read_signoff(args.run)
        self.figures = self.report["figures"]
        self.top = self.report.get("top")
        self.estimates = macro_estimates(args.limits)
        self.activity = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
        power_tcl = open(need(os.path.join(args.run, "power", "power.tcl"))).read()
        original = os.path.dirname(tcl_string(power_tcl, "here", "power.tcl"))
        own = [os.path.join(args.run, path[len(original) + 1:]) for path in tcl_list(power_tcl, "libs", "power.tcl")
               if path.startswith(original + "/")]
        self.srams = sram_views(own)

        scratch = args.readings or args.scratch
        if not args.readings:
            run_timer(args.run, scratch, args.lef)
        self.cells, self.pins, self.ports, self.quiet = read_session(scratch)
        log = open(need(os.path.join(scratch, "session.log"))).read()
        found = re.search(r"^BREAKDOWN layout (.*)$", log, re.MULTILINE)
        if not found or "BREAKDOWN done" not in log:
            raise CannotRun(f"{scratch}/session.log does not say which layout it read, or did not finish")
        self.layout_read = found[1]
        if set(self.cells) != set(self.instances):
            only = sorted(set(self.cells) ^ set(self.instances))
            raise CannotRun(f"the session and instances.tsv name different instances, such as {only[:3]}")

        self.blocks = {name: row["cell"] for name, row in self.instances.items()
                       if self.cells[name]["is_block"] and not self.cells[name]["is_memory"]}
        self.lane_cell = self.lane_mw = self.lane_std_mw = None
        self.read_lane(args.lane)

        self.network, self.gate_of, self.leaves, self.parent, self.data_loads = trace_clocks(
            self.cells, self.pins, self.ports, self.roots)
        self.registers = {name for name, cell in self.cells.items() if cell["liberty"] and cell["is_sequential"]
                          and not cell["is_clock_gate"] and name not in self.network}
        self.sram_cells = {name for name, cell in self.cells.items() if cell["liberty"] and cell["is_memory"]}
        self.physical = {name for name, cell in self.cells.items() if not cell["liberty"] and name not in self.blocks}
        missing = sorted((self.registers | self.sram_cells) - set(self.quiet))
        if missing:
            raise CannotRun(f"no clock-pin reading of {len(missing)} cells, such as {missing[:3]}")
        masters = {self.instances[name]["cell"] for name in self.sram_cells}
        if masters - set(self.srams):
            raise CannotRun(f"no SRAM Liberty view of {sorted(masters - set(self.srams))} among the run's own files")
        if masters - set(self.estimates):
            raise CannotRun(f"{args.limits} gives no macro_mw of {sorted(masters - set(self.estimates))}")
        powered = [name for name in self.physical if any(self.instances[name]["power"])]
        if powered:
            raise CannotRun(f"{len(powered)} cells without Liberty have power in instances.tsv, such as {powered[0]}")

    def toggles(self, instance, pin=None):
        """Density and static probability of a pin, or of a port where pin is None."""
        key = instance if pin is None else pin_key(instance, pin)
        if key not in self.activity:
            raise CannotRun(f"the activity file has no line for {key}")
        return self.activity[key]

    def read_lane(self, lane):
        if self.blocks and not lane:
            raise CannotRun(f"the hardened blocks {sorted(set(self.blocks.values()))} need the lane's run (--lane)")
        powered = sorted(name for name in self.blocks if any(self.instances[name]["power"]))
        if powered:
            raise CannotRun(f"the blocks {powered[:3]} have a power of their own in instances.tsv")
        if not lane:
            return
        report = json.load(open(need(os.path.join(lane, "report.json"))))
        figures = report.get("figures", {})
        self.lane_cell = report.get("top")
        if not all(isinstance(figures.get(name), (int, float)) for name in ("power_mw", "macro_power_mw")):
            raise CannotRun(f"{lane}/report.json lacks power_mw or macro_power_mw")
        if self.blocks and set(self.blocks.values()) != {self.lane_cell}:
            raise CannotRun(f"the blocks are {sorted(set(self.blocks.values()))}, and --lane is {self.lane_cell}")
        self.lane_mw = figures["power_mw"]
        self.lane_std_mw = figures["power_mw"] - figures["macro_power_mw"]


GROUPS = ("SRAM estimates (limits)", "SRAM clock pins", "SRAM other pins and outputs", "SRAM leakage",
          "clock buffers and inverters", "clock gates (ICG)", "other clock-path logic", "register clock pins",
          "register data", "combinational logic", "standard-cell leakage", "lanes at their own power_mw")
COLUMN_OF = {"SRAM estimates (limits)": "SRAM", "SRAM clock pins": "SRAM", "SRAM other pins and outputs": "SRAM",
             "SRAM leakage": "SRAM", "clock buffers and inverters": "clock", "clock gates (ICG)": "clock",
             "other clock-path logic": "clock", "register clock pins": "clock", "register data": "register data",
             "combinational logic": "combinational", "standard-cell leakage": "leakage",
             "lanes at their own power_mw": "lanes"}


def share_out(b):
    """Each instance's watts by group."""
    shares, clock_part = {}, {}
    for name, row in b.instances.items():
        internal, switching, leakage, _ = row["power"]
        cell, dynamic = b.cells[name], internal + switching
        if name in b.blocks:
            shares[name] = {"lanes at their own power_mw": b.lane_mw / 1e3}
        elif name in b.sram_cells:
            clock = b.quiet[name][0] + b.quiet[name][1]
            shares[name] = {"SRAM estimates (limits)": b.estimates[row["cell"]] / 1e3, "SRAM clock pins": clock,
                            "SRAM other pins and outputs": dynamic - clock, "SRAM leakage": leakage}
        elif name in b.network:
            kind = "clock gates (ICG)" if cell["is_clock_gate"] else \
                "clock buffers and inverters" if cell["is_buffer"] or cell["is_inverter"] else "other clock-path logic"
            shares[name] = {kind: dynamic, "standard-cell leakage": leakage}
        elif name in b.registers:
            clock_part[name] = b.quiet[name][0] + b.quiet[name][1]
            shares[name] = {"register clock pins": clock_part[name], "register data": dynamic - clock_part[name],
                            "standard-cell leakage": leakage}
        else:
            shares[name] = {"combinational logic": dynamic, "standard-cell leakage": leakage}
    return shares, clock_part


def section_groups(b, shares, clock_part, say):
    parts = {name: 0.0 for name in GROUPS}
    counts = collections.Counter()
    for name, share in shares.items():
        for part, watts in share.items():
            parts[part] += watts
            counts[part] += name not in b.physical
    total = sum(parts.values())
    say("Power by group")
    say()
    rows = [(part, counts[part], mw(watts), f"{100 * watts / total:.1f}") for part, watts in parts.items()
            if counts[part] or watts]
    rows.append(("total", len(b.instances) - len(b.physical), mw(total), "100.0"))
    say(table(("group", "cells", "mW", "%"), rows))
    say()
    ours = b.network
    theirs = {name for name, group in b.signoff_groups.items() if group == "clock"}
    gates = sum(b.cells[name]["is_clock_gate"] for name in ours)
    say(f"The clock network is traced from the clock ports ({', '.join(b.roots)}) through buffers, inverters, "
        f"other logic and the clock pins of clock gates, and a cell is kept where its output reaches a register, "
        f"SRAM or block clock pin. The trace found {len(ours)} cells, {gates} of them clock gates, ahead of "
        f"{len(b.leaves)} clock pins, and met {b.data_loads} other pins on clock nets. Sign-off's own clock group "
        f"(cells with a clocked output pin) holds {len(theirs)} cells, {len(theirs & ours)} of them in both, "
        f"{len(theirs - ours)} only in sign-off's and {len(ours - theirs)} only in the trace.")
    say()
    say("The register clock-pin part is each register's internal and switching power in a second reading, "
        "where every other pin of every register and SRAM keeps its static probability and stops toggling. "
        "The rest of the register's dynamic power is its data part. Standard-cell leakage is one group of its own.")
    say()
    return total


def section_session(b, clock_part, say):
    def both(names):
        session = sum(b.cells[name]["power"][3] for name in names)
        signoff = sum(b.instances[name]["power"][3] for name in names)
        return (mw(signoff), mw(session), f"{(session - signoff) * 1e3:+.6f}"), session, signoff

    register_row, registers_session, registers_signoff = both(b.registers)
    others = set(b.instances) - b.registers - set(b.blocks)
    rows = [(f"{len(b.registers)} registers", *register_row)]
    if b.blocks:
        rows.append((f"{len(b.blocks)} lanes", *both(b.blocks)[0]))
    rows.append((f"{len(others)} other cells", *both(others)[0]))
    worst = max(b.registers, key=lambda name: abs(b.cells[name]["power"][3] - b.instances[name]["power"][3]))
    worst_nw = (b.cells[worst]["power"][3] - b.instances[worst]["power"][3]) * 1e9
    data = sum(sum(b.instances[name]["power"][:2]) for name in b.registers) - sum(clock_part.values())
    say("Register readings")
    say()
    rows += [("register clock-pin part", "", mw(sum(clock_part.values())), ""),
             ("register data part", mw(data), "", "")]
    say(table(("reading", "sign-off mW", "session mW", "difference mW"), rows))
    say()
    say(f"The session read {b.layout_read}. With sign-off's activity unchanged, the largest difference of one "
        f"register is {worst_nw:+.4f} nW ({worst}).")
    if b.blocks:
        say("Sign-off's session gives the lanes no power of their own. The session here counts the switching of "
            "the top's nets that the lanes drive, which is the lanes' difference above.")
    say()
    return ("register totals, session against sign-off", registers_session * 1e3, registers_signoff * 1e3)


def section_sram_liberty(b, say):
    """Each SRAM's clock-pin reading, shared between its clock pins as Liberty energy times toggles."""
    rows, split = [], {}
    for name in sorted(b.sram_cells):
        view = b.srams[b.instances[name]["cell"]]
        expected = {}
        for pin, energy in view["energy_j"].items():
            expected[pin] = energy * b.toggles(name, pin)[0]
        alone = b.quiet[name][0] + b.quiet[name][1]
        whole = sum(expected.values())
        if not whole:
            raise CannotRun(f"{b.instances[name]['cell']} has no internal power on a toggling clock pin")
        split[name] = {pin: alone * value / whole for pin, value in expected.items()}
        dynamic = sum(b.instances[name]["power"][:2])
        rows.append((name, b.instances[name]["cell"], " ".join(sorted(expected)), mw(whole), mw(alone), mw(dynamic),
                     f"{100 * alone / dynamic:.2f}"))
    say("SRAM clock pins")
    say()
    say(table(("macro", "cell", "clock pins", "Liberty x toggles", "clock pins alone", "all dynamic", "clock %"),
              rows, ["<", "<", "<", ">", ">", ">", ">"]))
    say()
    flat = all(view["flat"] for view in b.srams.values())
    used = sorted({b.instances[name]["cell"] for name in b.sram_cells})

    def energies(pick):
        found = {cell: f"{pick(b.srams[cell]) * 1e12:.3f} pJ" for cell in used}
        if len(set(found.values())) == 1:
            return next(iter(found.values()))
        return ", ".join(f"{value} ({cell})" for cell, value in found.items())

    say("The Liberty column multiplies each clock pin's internal_power energy by its toggle density. "
        + ("Every table is flat. " if flat else "Some tables vary with slew and their mean is taken. ")
        + f"A clock pin takes {energies(lambda view: max(view['energy_j'].values()))} a transition and any other "
        f"pin at most {energies(lambda view: view['other_energy'])}, so these views put nearly all internal power "
        "on the clock pins.")
    say()
    return split


def section_units(b, shares, say):
    rules = unit_rules(b.top)
    units = assign_units(list(b.instances), b.cells, b.pins, b.ports, rules, b.network, b.gate_of, b.lane_cell)
    b.units = units
    by_unit = collections.defaultdict(collections.Counter)
    outside = collections.Counter()
    for name, share in shares.items():
        unit = units.get(name)
        if unit is None and name not in b.physical:
            unit = "outside any unit"
            kind = outside_kind(name) or ("clock tree" if name in b.network else
                                          "port and top-level registers" if name in b.registers else
                                          "logic toward ports and outside registers")
            outside[kind] += sum(share.values())
        elif unit is None:
            unit = "outside any unit"
        for part, watts in share.items():
            by_unit[unit][COLUMN_OF[part]] += watts
            if part.startswith("SRAM estimates"):
                by_unit[unit]["estimate"] += watts
    columns = ["SRAM", "clock", "register data", "combinational", "leakage"] + (["lanes"] if b.blocks else [])
    order = [unit for unit, _ in rules] + (["lanes"] if b.blocks else []) + [BETWEEN, "outside any unit"]
    order += sorted(set(by_unit) - set(order))
    rows, total = [], 0.0
    for unit in order:
        if unit not in by_unit:
            continue
        row = by_unit[unit]
        total += sum(row[column] for column in columns)
        sram = f"{mw(row['SRAM'])} ({mw(row['estimate'])})" if row["SRAM"] else "-"
        rows.append([unit, sram] + [mw(row[column]) if row[column] else "-" for column in columns[1:]]
                    + [mw(sum(row[column] for column in columns))])
    rows.append(["total"] + [""] * len(columns) + [mw(total)])
    say("Power by unit")
    say()
    say(table(["unit", "SRAM (estimate)"] + columns[1:] + ["total"], rows))
    say()
    say("The SRAM column holds Liberty's power with the limits' estimate, which is also given in brackets. Clock "
        "holds the unit's clock gates and buffers and its registers' clock-pin part. " + UNIT_NOTES.get(b.top, "")
        + " A clock gate without a unit in its name belongs to the unit of the registers behind it. A logic cell "
        "named by number alone belongs to the unit that its output reaches through other such cells and buffers, "
        f"and to '{BETWEEN}' where it reaches more than one.")
    say()
    say(table(("outside any unit", "mW"), [(kind, mw(watts)) for kind, watts in outside.most_common()]))
    say()
    return ("units add up to power_mw", total * 1e3, b.figures["power_mw"])


def section_sram_duty(b, split, say):
    rows, total = [], 0.0
    present = {(row["instance"], row["pin"]) for row in b.pins}
    for name in sorted(b.sram_cells):
        view = b.srams[b.instances[name]["cell"]]
        for pin in ENABLE_PINS + INTEREST_PINS:
            if (name, pin) not in present:
                continue
            density, duty = b.toggles(name, pin)
            clock = view["related"].get(pin)
            if clock not in split[name]:
                raise CannotRun(f"{b.instances[name]['cell']} {pin} times against no clock pin with internal power")
            watts = split[name][clock]
            saving = mw((1 - duty) * watts) if pin in ENABLE_PINS else "-"
            total += (1 - duty) * watts if pin in ENABLE_PINS else 0
            rows.append((name, pin, f"{duty:.4f}", f"{density:.4g}", clock, mw(watts), saving))
    rows.append(("total", "", "", "", "", "", mw(total)))
    say("SRAM access duty")
    say()
    say(table(("macro", "pin", "duty", "toggles/s", "clock pin", "clock-pin mW", "saving mW"), rows,
              ["<", "<", ">", ">", "<", ">", ">"]))
    say()
    say("Duty is the pin's static probability. The saving is (1 - duty) x clock-pin power, for a clock pin that "
        "toggles only in cycles with its enable high. The write enable we_in is shown for interest and saves "
        "nothing of its own. A macro with two clock pins has its clock-pin reading shared between them as their "
        "Liberty energy and toggle density are.")
    say()


def section_gates(b, clock_part, say, listing):
    behind = collections.defaultdict(list)
    for register in b.registers:
        if register in b.gate_of:
            behind[b.gate_of[register]].append(register)
    root_density = max(b.toggles(root)[0] for root in b.roots)
    if not root_density:
        raise CannotRun(f"the clock ports {b.roots} do not toggle in the activity file")
    gates = []
    for gate in sorted(name for name in b.network if b.cells[name]["is_clock_gate"]):
        duty = b.toggles(gate, "ENA")[1]
        rate = b.toggles(gate, "GCLK")[0] / root_density
        gates.append((gate, duty, len(behind[gate]), b.instances[gate]["power"][3],
                      sum(clock_part[register] for register in behind[gate]), rate))
    rows = []
    for low, high in DUTY_BANDS:
        band = [gate for gate in gates if low <= gate[1] < high or (high == 1.0 and gate[1] == 1.0)]
        rows.append((f"{low:.2f} to {high:.2f}", len(band), sum(gate[2] for gate in band),
                     mw(sum(gate[3] for gate in band)), mw(sum(gate[4] for gate in band))))
    ungated = behind[None]
    rows.append(("ungated registers", "", len(ungated), "", mw(sum(clock_part[name] for name in ungated))))
    say("Clock gates by enable duty")
    say()
    say(table(("ENA duty", "gates", "registers", "gate mW", "register clock-pin mW"), rows))
    say()
    unreached = sorted(b.registers - set(b.gate_of))
    spare = sum(name.startswith("spare_") for name in unreached)
    say(f"Duty is the ENA pin's static probability, and each register counts behind its nearest clock gate. "
        f"{len(unreached)} registers ({spare} of them spare cells) sit on no traced clock net and are left out of "
        f"this table, with {mw(sum(clock_part[name] for name in unreached))} mW of clock-pin part.")
    say()
    outputs = collections.defaultdict(list)
    for row in b.pins:
        if row["direction"] == "output" and row["instance"] in ungated:
            outputs[row["instance"]].append(b.toggles(row["instance"], row["pin"])[0])
    changes = {name: min(1.0, 2 * max(outputs[name], default=0) / root_density) for name in ungated}
    quiet_ones = [name for name in ungated if changes[name] < 0.05]
    ceiling = sum(clock_part[name] * (1 - changes[name]) for name in ungated)
    say(f"Of the ungated registers, {len(quiet_ones)} change in fewer than 5% of cycles, with "
        f"{mw(sum(clock_part[name] for name in quiet_ones))} mW of clock-pin part. An enable that is high exactly in "
        f"the cycles where a register changes would save at most {mw(ceiling)} mW of their clock-pin part, before "
        "the new gates' own power. A register's change rate is its output's toggle density over the clock "
        "frequency.")
    say()
    largest = sorted(gates, key=lambda gate: -gate[4])[:10]
    say(table(("gates with most clock-pin power behind", "ENA duty", "registers", "gate mW", "register clock-pin mW",
               "GCLK rate"),
              [(gate[0], f"{gate[1]:.4f}", gate[2], mw(gate[3]), mw(gate[4]), f"{gate[5]:.4f}") for gate in largest]))
    say()
    say("GCLK rate is the gated clock's toggle density over the clock port's. Every clock gate is listed in "
        f"{listing}.")
    say()
    with open(listing, "w") as handle:
        handle.write("gate\tunit\tena_duty\tgclk_rate\tregisters\tgate_mw\tregister_clock_pin_mw\n")
        for gate, duty, count, watts, behind_w, rate in gates:
            handle.write(f"{gate}\t{b.units.get(gate) or 'outside any unit'}\t{duty:.6f}\t{rate:.6f}\t{count}\t"
                         f"{watts * 1e3:.6f}\t{behind_w * 1e3:.6f}\n")
    roles = tree_roles(b.network, b.parent, b.leaves, b.cells)
    power = collections.Counter()
    count = collections.Counter()
    for name in b.network:
        if not b.cells[name]["is_clock_gate"]:
            role = roles.get(name, "nothing traced")
            power[role] += sum(b.instances[name]["power"][:2])
            count[role] += 1
    say(table(("clock buffers and logic ahead of", "cells", "mW"),
              [(role, count[role], mw(watts)) for role, watts in power.most_common()]))
    say()
    say("Each clock buffer counts by what it feeds, down to the next clock gate or clock pin.")
    say()


def section_idle(b, idle_path, say):
    say("Standard cells against the idle check")
    say()
    if not idle_path:
        say("Not compared, since no idle check file was given (--idle).")
        say()
        return
    idle = json.load(open(need(idle_path))).get("full")
    if not isinstance(idle, dict):
        raise CannotRun(f"{idle_path} has no full-load figures")
    own = sum(row["power"][3] for name, row in b.instances.items()
              if name not in b.sram_cells and name not in b.blocks) * 1e3
    lanes = sorted(key for key in idle if re.fullmatch(r"u_lane\d+", key))
    if b.blocks:
        compared = [("top", own)] + [(lane, b.lane_std_mw) for lane in sorted(b.blocks)]
    else:
        compared = [(lane, own) for lane in lanes]
    rows = []
    for name, signoff in compared:
        if not isinstance(idle.get(name), (int, float)):
            raise CannotRun(f"{idle_path} has no full-load figure of {name}")
        rows.append((name, f"{signoff:.4f}", f"{idle[name] * 1e3:.4f}", f"{signoff - idle[name] * 1e3:+.4f}"))
    say(table(("standard cells", "sign-off mW", "idle check mW", "difference mW"), rows))
    say()
    cells_mw = sum(value for key, value in idle.items() if not key.endswith("_sram")) * 1e3
    sram_mw = sum(value for key, value in idle.items() if key.endswith("_sram")) * 1e3
    say(f"The idle check's full load counts {cells_mw:.2f} mW of standard cells and {sram_mw:.2f} mW of SRAM in "
        f"all." + (" Each of its four lanes stands beside the one lane run." if not b.blocks else ""))
    say()


def signoff_sums(b, total):
    liberty = sum(b.instances[name]["power"][3] for name in b.sram_cells)
    estimates = sum(b.estimates[b.instances[name]["cell"]] / 1e3 for name in b.sram_cells)
    lanes = b.lane_mw / 1e3 * len(b.blocks) if b.blocks else 0.0
    own = collections.Counter()
    for name, row in b.instances.items():
        if name not in b.sram_cells and name not in b.blocks:
            own[b.signoff_groups.get(name, "combinational")] += row["power"][3]
    kinds = [sum(row["power"][column] for row in b.instances.values()) for column in range(3)]
    return [
        ("groups add up to power_mw", total * 1e3, b.figures["power_mw"]),
        ("SRAM Liberty, estimates and lanes against macro_power_mw", (liberty + estimates + lanes) * 1e3,
         b.figures["macro_power_mw"]),
        ("internal_power_mw", kinds[0] * 1e3, b.figures["internal_power_mw"]),
        ("switching_power_mw", kinds[1] * 1e3, b.figures["switching_power_mw"]),
        ("leakage_power_mw", kinds[2] * 1e3, b.figures["leakage_power_mw"]),
        ("clock_power_mw by sign-off's grouping", own["clock"] * 1e3, b.figures["clock_power_mw"]),
        ("sequential_power_mw by sign-off's grouping", own["sequential"] * 1e3, b.figures["sequential_power_mw"]),
        ("combinational_power_mw by sign-off's grouping", own["combinational"] * 1e3,
         b.figures["combinational_power_mw"]),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("limits", help="the level's limits file, for [power] macro_mw")
    parser.add_argument("out", help="output file")
    parser.add_argument("--lane", help="the lane's sign-off run folder, needed at the top")
    parser.add_argument("--idle", help="the idle check's power.json, for its full-load figures")
    parser.add_argument("--lef", action="append", default=[], help="a LEF in place of the run's own of that file name")
    parser.add_argument("--scratch", default="build/checks/power_breakdown", help="folder of the power session")
    parser.add_argument("--readings", help="read the power session already left in this folder")
    args = parser.parse_args()
    lines = []

    def say(text=""):
        lines.append(text)

    try:
        b = Breakdown(args)
        say(f"Power breakdown of {b.top}, sign-off run {os.path.abspath(args.run)}")
        say()
        say(f"Sign-off's power_mw is {b.figures['power_mw']:.4f} mW, and every figure below is in mW.")
        say()
        shares, clock_part = share_out(b)
        total = section_groups(b, shares, clock_part, say)
        checks = signoff_sums(b, total)
        checks.append(section_session(b, clock_part, say))
        split = section_sram_liberty(b, say)
        checks.append(section_units(b, shares, say))
        section_sram_duty(b, split, say)
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        section_gates(b, clock_part, say, os.path.splitext(args.out)[0] + ".gates.tsv")
        section_idle(b, args.idle, say)
    except CannotRun as error:
        print("\n".join(lines + [f"FAIL  power breakdown could not run: {error}"]))
        return 2
    except (OSError, ValueError, KeyError, IndexError, subprocess.TimeoutExpired, tomllib.TOMLDecodeError) as error:
        print("\n".join(lines + [f"FAIL  power breakdown could not run: {type(error).__name__}: {error}"]))
        return 2

    say("Checks")
    say()
    rows, failed = [], False
    for label, found, expected in checks:
        good = abs(found - expected) <= TOLERANCE_MW
        failed |= not good
        rows.append(("pass" if good else "FAIL", label, f"{found:.4f}", f"{expected:.4f}", f"{found - expected:+.4f}"))
    say(table(("", "check", "found mW", "expected mW", "difference"), rows, ["<", "<", ">", ">", ">"]))
    say()
    say(f"{'FAIL' if failed else 'pass'}  power breakdown of {b.top}: groups {total * 1e3:.4f} mW against power_mw "
        f"{b.figures['power_mw']:.4f} mW, each check within {TOLERANCE_MW} mW")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
