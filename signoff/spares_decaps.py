#!/usr/bin/env python3
"""Spare clusters and decaps of a level, read from its stage DEFs."""

import argparse
import bisect
import os
import re
import sys
from collections import Counter, defaultdict

import numpy as np

from check_floorplan import (SKIPPED_SECTIONS, SKIPPED_STATEMENTS, CheckError, default_lefs, instance_box,
                             read_component, read_lefs, row_boxes, statements, strip_comments, unescape)

# Cluster mix of flow/common/spares.tcl: type, count, master, tie of each input
MIX = {
    "tiehi": (1, "TIEHIx1", {}),
    "tielo": (1, "TIELOx1", {}),
    "nand2": (2, "NAND2xp33", {"A": "hi", "B": "hi"}),
    "nor2": (2, "NOR2xp33", {"A": "lo", "B": "lo"}),
    "inv": (2, "INVx1", {"A": "lo"}),
    "and2": (1, "AND2x2", {"A": "hi", "B": "hi"}),
    "or2": (1, "OR2x2", {"A": "lo", "B": "lo"}),
    "xor2": (1, "XOR2xp5", {"A": "lo", "B": "lo"}),
    "aoi22": (1, "AOI22xp33", {"A1": "hi", "A2": "hi", "B1": "hi", "B2": "hi"}),
    "oai22": (1, "OAI22xp33", {"A1": "lo", "A2": "lo", "B1": "lo", "B2": "lo"}),
    "buf": (1, "BUFx2", {"A": "lo"}),
    "dff": (1, "DFFHQNx1", {"CLK": "lo", "D": "lo"}),
    "dffasr": (1, "DFFASRHQNx1", {"CLK": "lo", "D": "lo", "RESETN": "hi", "SETN": "hi"}),
}
TIE_OUTPUT = {"tiehi": ("H", "hi"), "tielo": ("L", "lo")}
CLUSTER_SIZE = sum(count for count, _, _ in MIX.values())
# The top's clusters away from its seven named places (each lane's boundary row, the distributor, the merger and
# the FIFO corner) are lighter: they leave these types out
LIGHTER = {"jenc_lane": set(), "jenc": {"and2", "or2", "xor2", "dffasr"}}
FULL_AT_LEAST = {"jenc_lane": 0, "jenc": 7}

REACH_UM = 20.0
SHARE_LIMIT_PCT = {"jenc_lane": 2.0, "jenc": 4.0}
CLOCK_DECAP_UM = 1.0
CLOCK_SHARE_PCT = 90.0
# DECAPx1 is four sites wide, so a gap of three sites or less takes none
GAP_SITES = 3
LISTED = 20


class Report:
    def __init__(self):
        self.lines = []
        self.summary = []
        self.failures = []

    def text(self, line=""):
        self.lines.append(line)

    def result(self, name, ok, detail, misses=()):
        line = f"{'pass' if ok else 'FAIL'}  {name:<24} {detail}"
        self.lines.append(line)
        self.lines.extend(f"      {miss}" for miss in misses)
        self.lines.append("")
        self.summary.append(line)
        if not ok:
            self.failures.append(name)


def listed(misses):
    return misses[:LISTED] + ([f"and {len(misses) - LISTED} more"] if len(misses) > LISTED else [])


# DEF reading: components, rows, and the pins on every net
class Layout:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.clock_nets = set()
        self.pin_nets = defaultdict(list)
        self.wildcards = defaultdict(list)

    def nets_on(self, instance, pin):
        return self.pin_nets.get((instance, pin), []) + self.wildcards.get(pin, [])


def read_layout(path, with_nets=True):
    if not os.path.isfile(path):
        raise CheckError(f"DEF not found: {path}")
    tokens = re.findall(r'"[^"]*"|\S+', strip_comments(open(path).read()))
    layout = Layout(path)
    section = None
    ended = False
    for statement in statements(tokens):
        head = statement[0]
        if section:
            if head == "END":
                if statement[1] != section:
                    raise CheckError(f"{path}: section {section} closed by END {statement[1]}")
                section = None
            elif section in SKIPPED_SECTIONS or section in ("PINS", "BLOCKAGES"):
                pass
            elif head != "-":
                raise CheckError(f"{path}: {section} item not understood: {' '.join(statement[:8])}")
            elif section == "COMPONENTS":
                read_component(layout, statement)
            elif with_nets:
                read_net(layout, statement, special=section == "SPECIALNETS")
            continue
        if head == "END" and statement[1] == "DESIGN":
            ended = True
        elif head == "DESIGN":
            layout.name = statement[1]
        elif head == "UNITS":
            layout.units = int(statement[3])
        elif head == "ROW":
            layout.rows.append(statement)
        elif head in SKIPPED_STATEMENTS or head == "DIEAREA":
            pass
        elif head in SKIPPED_SECTIONS or head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            section = head
        else:
            raise CheckError(f"{path}: statement not understood: {' '.join(statement[:8])}")
    if not ended or layout.units is None:
        raise CheckError(f"{path}: no END DESIGN or no UNITS")
    if not layout.components:
        raise CheckError(f"{path}: no COMPONENTS")
    return layout


def read_net(layout, statement, special):
    name = unescape(statement[1])
    members = []
    index = 2
    while index < len(statement) and statement[index] == "(":
        if statement[index + 3] != ")":
            raise CheckError(f"net {name}: connection not understood: {' '.join(statement[index:index + 5])}")
        instance, pin = unescape(statement[index + 1]), unescape(statement[index + 2])
        if instance == "*":
            layout.wildcards[pin].append(name)
        else:
            members.append((instance, pin))
            if instance != "PIN":
                layout.pin_nets[(instance, pin)].append(name)
        index += 4
    if index < len(statement) and statement[index] != "+":
        raise CheckError(f"net {name} not understood at {' '.join(statement[index:index + 4])}")
    if special:
        return
    layout.nets[name] = members
    for position in range(index + 1, len(statement) - 1):
        if statement[position] == "USE" and statement[position - 1] == "+":
            if statement[position + 1] == "CLOCK":
                layout.clock_nets.add(name)
            break


# The checks, one a function
class Level:
    """The judged layout with its masters, boxes and cell groups."""

    def __init__(self, name, layout, masters, sites):
        self.name = name
        self.layout = layout
        self.masters = masters
        self.sites = sites
        self.units = layout.units
        self.boxes = {cell: instance_box(c, masters[c["master"]], self.units) for cell, c in layout.components.items()}
        self.centres = {cell: ((box[0] + box[2]) / 2 / self.units, (box[1] + box[3]) / 2 / self.units)
                        for cell, box in self.boxes.items()}
        pattern = re.compile(rf"^spare_{name}_c(\d\d+)_({'|'.join(MIX)})_(\d+)$")
        self.spares = {}
        self.strays = []
        for cell in layout.components:
            match = pattern.match(cell)
            if match:
                self.spares[cell] = (match.group(1), match.group(2), int(match.group(3)))
            elif cell.startswith("spare_"):
                self.strays.append(cell)
        if not self.spares:
            raise CheckError(f"no spare cell named spare_{name}_cNN_TYPE_K")
        self.used = {}
        self.clusters = defaultdict(list)
        for cell, (cluster, kind, index) in sorted(self.spares.items()):
            self.clusters[cluster].append((kind, index, cell))
        self.logic = [cell for cell in layout.components if self.is_logic(cell)]
        if not self.logic:
            raise CheckError("no logic cells")

    def master(self, cell):
        return self.masters[self.layout.components[cell]["master"]]

    def is_logic(self, cell):
        master = self.master(cell)
        return (master.cell_class.startswith("CORE") and cell not in self.spares
                and not master.name.startswith(("TAPCELL", "FILLER", "DECAP")))

    def area(self, cells):
        return sum(self.master(cell).width * self.master(cell).height for cell in cells)

    def at(self, cell):
        box = self.boxes[cell]
        return f"({box[0] / self.units:.3f}, {box[1] / self.units:.3f})"

    def free(self):
        return sorted(cell for cell in self.spares if cell not in self.used)

    def pins(self, cell):
        master = self.master(cell)
        return master.signal_pins("INPUT") + master.signal_pins("OUTPUT") + master.signal_pins("INOUT")

    def wiring(self, cell):
        """Connections that a free spare must not have: an input off its cluster's tie nets, or a driven output."""
        cluster, kind, _ = self.spares[cell]
        tag = f"spare_{self.name}_c{cluster}"
        ties = {f"{tag}_hi", f"{tag}_lo"}
        master = self.master(cell)
        found = []
        for pin in master.signal_pins("INPUT"):
            found += [f"{pin} on {net}" for net in self.layout.nets_on(cell, pin) if net not in ties]
        for pin in master.signal_pins("OUTPUT") + master.signal_pins("INOUT"):
            allowed = {f"{tag}_{TIE_OUTPUT[kind][1]}"} if kind in TIE_OUTPUT and pin == TIE_OUTPUT[kind][0] else set()
            found += [f"{pin} on {net}" for net in self.layout.nets_on(cell, pin) if net not in allowed]
        return found


def check_mix(level, report):
    misses = []
    by_type = Counter()
    used_by_type = Counter(kind for cell, (_, kind, _) in level.spares.items() if cell in level.used)
    expected_by_type = Counter()
    lighter = LIGHTER[level.name]
    full = 0
    for cluster, cells in sorted(level.clusters.items()):
        tag = f"spare_{level.name}_c{cluster}"
        kinds = {cell_kind for cell_kind, _, _ in cells}
        light = bool(lighter) and not kinds & lighter
        full += not light
        for kind, (count, _, _) in MIX.items():
            wanted = 0 if light and kind in lighter else count
            expected_by_type[kind] += wanted
            indices = sorted(index for cell_kind, index, _ in cells if cell_kind == kind)
            by_type[kind] += len(indices)
            if indices != list(range(1, wanted + 1)):
                misses.append(f"{tag} holds {kind} {indices or 'none'}, expected {list(range(1, wanted + 1))}")
        for kind, _, cell in cells:
            component = level.layout.components[cell]
            expected = f"{MIX[kind][1]}_ASAP7_75t_R"
            if component["master"] != expected:
                misses.append(f"{cell} is a {component['master']}, expected {expected}")
            if component["status"] != "FIXED":
                misses.append(f"{cell} is {component['status']}, not FIXED")
    if full < FULL_AT_LEAST[level.name]:
        misses.append(f"{full} clusters hold the full mix, expected at least {FULL_AT_LEAST[level.name]}")
    misses += [f"{cell} ({level.layout.components[cell]['master']}) is named as a spare but is none of the mix"
               for cell in sorted(level.strays)]

    report.text(f"{'type':<8} {'master':<26} {'per cluster':>11} {'found':>6} {'expected':>9} {'used':>5} {'free':>6}")
    for kind, (count, master, _) in MIX.items():
        report.text(f"{kind:<8} {master + '_ASAP7_75t_R':<26} {count:>11} {by_type[kind]:>6} "
                    f"{expected_by_type[kind]:>9} {used_by_type[kind]:>5} {by_type[kind] - used_by_type[kind]:>6}")
    report.text(f"{'total':<8} {'':<26} {CLUSTER_SIZE:>11} {len(level.spares):>6} "
                f"{sum(expected_by_type.values()):>9} {sum(used_by_type.values()):>5} "
                f"{len(level.spares) - sum(used_by_type.values()):>6}")
    report.text()
    report.text(f"{'cluster':<24} {'cells':>5} {'centre x':>9} {'centre y':>9}  (um)")
    for cluster, cells in sorted(level.clusters.items()):
        points = np.array([level.centres[cell] for _, _, cell in cells])
        report.text(f"{'spare_' + level.name + '_c' + cluster:<24} {len(cells):>5} {points[:, 0].mean():>9.3f} "
                    f"{points[:, 1].mean():>9.3f}")
    report.text()
    report.result("spare mix", not misses,
                  f"{len(level.spares)} spares in {len(level.clusters)} clusters, {full} of the full {CLUSTER_SIZE}"
                  + (f" and {len(level.clusters) - full} lighter, without {', '.join(sorted(lighter))}"
                     if lighter else "")
                  + (f", {len(misses)} misses" if misses else ""), misses)


def check_reach(level, report):
    spare_names = level.free()
    if not spare_names:
        report.result("spare reach", False, f"no free spare left, all {len(level.spares)} used")
        return
    logic_points = np.array([level.centres[cell] for cell in level.logic])
    spare_points = np.array([level.centres[cell] for cell in spare_names])
    nearest = np.empty(len(level.logic))
    nearest_spare = np.empty(len(level.logic), dtype=int)
    for start in range(0, len(level.logic), 2048):
        block = logic_points[start:start + 2048]
        distance = (np.abs(block[:, None, 0] - spare_points[None, :, 0])
                    + np.abs(block[:, None, 1] - spare_points[None, :, 1]))
        nearest_spare[start:start + len(block)] = distance.argmin(axis=1)
        nearest[start:start + len(block)] = distance.min(axis=1)
    far = np.flatnonzero(nearest > REACH_UM)
    misses = [f"{level.logic[i]} at {level.at(level.logic[i])} is {nearest[i]:.3f} um from "
              f"{spare_names[nearest_spare[i]]}" for i in far[np.argsort(-nearest[far])]]
    worst = int(nearest.argmax())
    report.result("spare reach", not misses,
                  f"worst {level.logic[worst]} ({level.master(level.logic[worst]).name}) at {nearest[worst]:.3f} um "
                  f"from {spare_names[nearest_spare[worst]]}, limit {REACH_UM:.0f} um (Manhattan, centre to centre, "
                  f"{len(level.logic)} logic cells, free spares only: "
                  + (f"{len(spare_names)} free, {len(level.spares) - len(spare_names)} used left out)" if level.used
                     else f"all {len(spare_names)} free)")
                  + (f"; {len(misses)} cells over" if misses else ""),
                  listed(misses))


def check_area(level, report):
    spare_area = level.area(level.spares)
    logic_area = level.area(level.logic)
    used_area = level.area(cell for cell in level.spares if cell in level.used)
    share = 100.0 * spare_area / (spare_area + logic_area)
    limit = SHARE_LIMIT_PCT[level.name]
    used = f", spares used or free, {used_area:.2f} um2 of them used" if level.used else ""
    report.result("spare area share", share <= limit,
                  f"{share:.3f}%, spares {spare_area:.2f} um2 of {spare_area + logic_area:.2f} um2 of spares and logic "
                  f"(logic {logic_area:.2f} um2{used}), limit {limit:.0f}%")


def check_ties(level, report):
    layout = level.layout
    misses = []
    for cluster, cells in sorted(level.clusters.items()):
        tag = f"spare_{level.name}_c{cluster}"
        ties = {"hi": f"{tag}_hi", "lo": f"{tag}_lo"}
        members = {cell for _, _, cell in cells}
        for tie, net in ties.items():
            if net not in layout.nets:
                misses.append(f"tie net {net} is missing")
                continue
            driver = (f"{tag}_tie{tie}_1", TIE_OUTPUT[f"tie{tie}"][0])
            if driver not in layout.nets[net]:
                misses.append(f"{net} is not driven by {driver[0]} {driver[1]}")
            for instance, pin in layout.nets[net]:
                if instance not in members:
                    misses.append(f"{net} holds {instance} {pin}, which is no spare of {tag}")
        for kind, _, cell in cells:
            if cell in level.used:
                continue
            master = level.master(cell)
            wired = level.wiring(cell)
            if wired:
                misses.append(f"{cell} is wired but not listed as used: {', '.join(wired)}")
            for pin in master.signal_pins("INPUT"):
                on = layout.nets_on(cell, pin)
                tie = MIX[kind][2].get(pin)
                allowed = [ties[tie]] if tie else list(ties.values())
                if len(on) != 1 or on[0] not in allowed:
                    misses.append(f"{cell} {pin} is on {', '.join(on) or 'no net'}, expected {' or '.join(allowed)}")
            for pin in master.signal_pins("OUTPUT") + master.signal_pins("INOUT"):
                on = layout.nets_on(cell, pin)
                if kind in TIE_OUTPUT and pin == TIE_OUTPUT[kind][0]:
                    expected = [ties[TIE_OUTPUT[kind][1]]]
                    if on != expected:
                        misses.append(f"{cell} {pin} is on {', '.join(on) or 'no net'}, expected {expected[0]}")
                elif on:
                    misses.append(f"{cell} {pin} is on {', '.join(on)}, expected open")
    free = len(level.free())
    report.result("spare ties", not misses,
                  f"{2 * len(level.clusters)} tie nets, {free} free spares"
                  + (f" ({len(level.spares) - free} used, checked against the list)" if level.used else "")
                  + (f", {len(misses)} misses" if misses else
                     ", every free input tied in its own cluster, free outputs open"), misses)


def read_used(path):
    """The used-spare list of a metal-only change: name to type, master and the net of every pin."""
    if not os.path.isfile(path):
        raise CheckError(f"used-spare list not found: {path}")
    used = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        pins = {}
        for field in fields[4:]:
            pin, equals, net = field.partition("=")
            if not pin or not equals or not net or pin in pins:
                pins = None
                break
            pins[pin] = None if net == "-" else unescape(net)
        if fields[0] != "used" or len(fields) < 5 or pins is None:
            raise CheckError(f"{path} line {number} not understood: {line.strip()}")
        name = unescape(fields[1])
        if name in used:
            raise CheckError(f"{path} line {number}: {name} is listed twice")
        used[name] = (fields[2], fields[3], pins)
    if not used:
        raise CheckError(f"{path} lists no used spare")
    return used


def check_used(level, path, report):
    layout = level.layout
    misses = []
    for cell, (kind, master_name, pins) in sorted(level.used.items()):
        if cell not in layout.components:
            misses.append(f"{cell} is listed as used but does not exist")
            continue
        if cell not in level.spares:
            misses.append(f"{cell} ({layout.components[cell]['master']}) is listed as used but is no spare")
            continue
        if kind != level.spares[cell][1]:
            misses.append(f"{cell} is listed as a {kind} but is a {level.spares[cell][1]}")
        if master_name != layout.components[cell]["master"]:
            misses.append(f"{cell} is listed as a {master_name} but is a {layout.components[cell]['master']}")
        cell_pins = level.pins(cell)
        misses += [f"{cell} is listed with pin {pin}, which {level.master(cell).name} does not have"
                   for pin in pins if pin not in cell_pins]
        for pin in cell_pins:
            on = layout.nets_on(cell, pin)
            if pin not in pins:
                misses.append(f"{cell} {pin} is on {', '.join(on) or 'no net'}, not in the list")
            elif on != ([pins[pin]] if pins[pin] else []):
                misses.append(f"{cell} {pin} is on {', '.join(on) or 'no net'}, listed on {pins[pin] or 'no net'}")
        if not level.wiring(cell):
            misses.append(f"{cell} is listed as used but is wired as a free spare")
    report.result("used spares", not misses,
                  f"{len(level.used)} listed in {path}"
                  + (f", {len(misses)} misses" if misses else ", each of the listed type and master with every pin "
                     "on exactly its listed net"), misses)


def decaps_of(layout):
    return {cell: (c["master"], c["location"], c["orientation"]) for cell, c in layout.components.items()
            if c["master"].startswith("DECAP")}


def check_stages(level, stages, report, keep_last):
    units = level.units
    first_name, _, first_layout = stages[0]
    last_name, _, last_layout = stages[-1]
    first = decaps_of(first_layout)
    if not first:
        raise CheckError(f"no decaps in the pre-route DEF {stages[0][1]}")
    final = decaps_of(last_layout)

    misses = []
    report.text(f"{'stage':<12} {'decaps':>7} {'area um2':>10}  DEF")
    previous = None
    for stage, path, layout in stages:
        decaps = decaps_of(layout)
        decap_area = sum(level.masters[master].width * level.masters[master].height
                         for master, _, _ in decaps.values())
        report.text(f"{stage:<12} {len(decaps):>7} {decap_area:>10.2f}  {path}")
        if previous and len(decaps) > previous[1]:
            misses.append(f"{stage} holds {len(decaps)} decaps, {len(decaps) - previous[1]} more than {previous[0]}")
        previous = (stage, len(decaps))
    report.text()
    if not final:
        misses.append(f"{last_name} holds no decap")

    # A metal-only change keeps every decap of the layout it changes
    kept = ""
    if keep_last:
        before_name, _, before_layout = stages[-2]
        before = decaps_of(before_layout)
        if len(final) < len(before):
            misses.append(f"{last_name} holds {len(final)} decaps, {len(before) - len(final)} fewer than "
                          f"{before_name}, and a metal-only change removes none")
        for cell in sorted(set(before) - set(final)):
            master, (x, y), orientation = before[cell]
            misses.append(f"{cell} {master} at ({x / units:.3f}, {y / units:.3f}) {orientation} in {before_name} "
                          f"is not in {last_name}")
        kept = f", {last_name} keeps the {len(before)} of {before_name}"

    added = []
    for cell in sorted(final):
        if first.get(cell) == final[cell]:
            continue
        master, (x, y), orientation = final[cell]
        where = f"{cell} {master} at ({x / units:.3f}, {y / units:.3f}) {orientation} in {last_name}"
        if cell in first:
            before, (bx, by), before_orientation = first[cell]
            added.append(f"{where} was {before} at ({bx / units:.3f}, {by / units:.3f}) {before_orientation} "
                         f"in {first_name}")
        else:
            added.append(f"{where} is not in {first_name}")
    report.result("decaps by stage", not misses and not added,
                  f"{len(first)} in {first_name} to {len(final)} in {last_name}"
                  + (f", {len(added)} final decaps not placed before routing" if added
                     else ", every final decap in place since pre-route")
                  + (kept if kept and not misses else ""), listed(misses + added))
    return first, final


def check_clock_decaps(level, first, final, report):
    layout = level.layout
    units = level.units
    clock_cells = []
    for cell in sorted(layout.components):
        master = level.master(cell)
        if master.cell_class != "CORE" or cell in level.spares:
            continue
        if master.name.startswith("ICG") or any(net in layout.clock_nets for pin in master.signal_pins("OUTPUT")
                                                for net in layout.nets_on(cell, pin)):
            clock_cells.append(cell)
    if not clock_cells:
        raise CheckError("no clock cells: no output on a USE CLOCK net and no ICG")

    def by_row(decaps):
        rows = defaultdict(list)
        for master, (x, y), _ in decaps.values():
            rows[y].append((x, x + int(round(level.masters[master].width * units))))
        return rows

    reach = int(round(CLOCK_DECAP_UM * units))

    def near(rows, box):
        return any(x0 - box[2] <= reach and box[0] - x1 <= reach for x0, x1 in rows.get(box[1], []))

    # Free gaps of each row, with fill and decaps counted as free
    if not layout.rows or layout.rows[0][2] not in level.sites:
        raise CheckError("no ROW of a known site")
    site_width = int(round(level.sites[layout.rows[0][2]][0] * units))
    spans = defaultdict(list)
    for box in row_boxes(layout, level.sites):
        spans[box[1]].append((box[0], box[2]))
    row_ys = sorted(spans)
    taken = defaultdict(list)
    for cell, box in level.boxes.items():
        if layout.components[cell]["master"].startswith(("FILLER", "DECAP")):
            continue
        for y in row_ys[bisect.bisect_left(row_ys, box[1]):bisect.bisect_left(row_ys, box[3])]:
            taken[y].append((box[0], box[2]))

    def room_beside(box):
        used = sorted(taken[box[1]])
        for x0, x1 in spans.get(box[1], []):
            cursor = x0
            for start, end in used + [(x1, x1)]:
                gap_end = min(start, x1)
                if gap_end - cursor > GAP_SITES * site_width and cursor - box[2] <= reach and box[0] - gap_end <= reach:
                    return True
                cursor = max(cursor, end)
                if cursor >= x1:
                    break
        return False

    final_rows = by_row(final)
    first_rows = by_row(first)
    rest = []
    reasons = Counter()
    for cell in clock_cells:
        box = level.boxes[cell]
        if near(final_rows, box):
            continue
        if near(first_rows, box):
            why = "decap freed by an ECO"
        elif not room_beside(box):
            why = "abutted on both sides by logic"
        else:
            why = "other"
        reasons[why] += 1
        rest.append(f"{cell} ({level.master(cell).name}) at {level.at(cell)}: {why}")
    covered = len(clock_cells) - len(rest)
    share = 100.0 * covered / len(clock_cells)
    report.result("clock cells with a decap", share >= CLOCK_SHARE_PCT,
                  f"{covered} of {len(clock_cells)} ({share:.1f}%) have a decap in their row within "
                  f"{CLOCK_DECAP_UM:.0f} um, limit {CLOCK_SHARE_PCT:.0f}%"
                  + ("; the rest: " + ", ".join(f"{count} {why}" for why, count in sorted(reasons.items()))
                     if rest else ""), rest)


def check(args, report):
    masters, sites = read_lefs(default_lefs() + args.lef)
    layout = read_layout(args.def_path)
    if layout.name != args.level:
        raise CheckError(f"{args.def_path} holds {layout.name}, not {args.level}")
    unknown = sorted({c["master"] for c in layout.components.values()} - set(masters))
    if unknown:
        raise CheckError(f"cells without a LEF: {', '.join(unknown[:5])}")
    unplaced = [cell for cell, c in layout.components.items() if c["location"] is None]
    if unplaced:
        raise CheckError(f"{len(unplaced)} instances not placed, for example {unplaced[0]}")
    if args.stages_from and not os.path.isdir(args.stages_from):
        raise CheckError(f"stage folder not found: {args.stages_from}")
    stage_folder = args.stages_from or os.path.dirname(args.def_path)
    stages = []
    for item in args.stage:
        stage, equals, path = item.partition("=")
        if not equals:
            path = os.path.join(stage_folder, f"{stage}.def")
        if not stage or not path:
            raise CheckError(f"--stage {item} is not NAME or NAME=DEF")
        if stage in [name for name, _, _ in stages]:
            raise CheckError(f"stage {stage} is given twice")
        same = os.path.isfile(path) and os.path.samefile(path, args.def_path)
        stages.append((stage, path, layout if same else read_layout(path, with_nets=False)))
    if len(stages) < 2:
        raise CheckError("the decap count needs two stages or more, pre-route first and final last")
    if args.used and stages[-1][2] is not layout:
        raise CheckError(f"with --used the last stage must be the judged DEF {args.def_path}, "
                         f"not {stages[-1][1]}")

    level = Level(args.level, layout, masters, sites)
    if args.used:
        level.used = read_used(args.used)
    report.text(f"Spares and decaps of {args.level}: {args.def_path}, {len(layout.components)} instances")
    if args.used:
        report.text(f"Used spares listed in {args.used}")
    report.text()
    check_mix(level, report)
    if args.used:
        check_used(level, args.used, report)
    check_reach(level, report)
    check_area(level, report)
    check_ties(level, report)
    first, final = check_stages(level, stages, report, keep_last=bool(args.used))
    check_clock_decaps(level, first, final, report)
    if args.spare_list:
        write_spare_list(level, args.spare_list, args.def_path)


def write_spare_list(level, path, source):
    """Every spare with its place, state and ties, for metal-only changes after hand-off."""
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        where = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(source))), os.path.basename(source))
        handle.write(f"# Spare cells of {level.name}, from {where}, written by signoff/spares_decaps.py\n")
        handle.write("# name type master x_um y_um orientation state pins: a free spare lists the tie of each "
                     "input (its outputs are open), a used one every pin (pin=net, '-' for none)\n")
        for cell, (cluster, kind, index) in sorted(level.spares.items()):
            component = level.layout.components[cell]
            x, y = component["location"]
            if cell in level.used:
                pins = [f"{pin}={','.join(level.layout.nets_on(cell, pin)) or '-'}" for pin in level.pins(cell)]
            else:
                pins = [f"{pin}={','.join(level.layout.nets_on(cell, pin))}" for pin in MIX[kind][2]]
            handle.write(f"{cell} {kind} {component['master']} {x / level.units:.3f} {y / level.units:.3f} "
                         f"{component['orientation']} {'used' if cell in level.used else 'free'} "
                         f"{' '.join(pins) or '-'}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(SHARE_LIMIT_PCT))
    parser.add_argument("--def", dest="def_path", required=True, help="the layout judged, normally the final one")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME[=DEF]",
                        help="a stage's DEF for the decap count, pre-route first and final last; a bare NAME is "
                        "NAME.def in the --stages-from folder")
    parser.add_argument("--stages-from", metavar="DIR",
                        help="folder of the stages given by NAME alone, by default that of --def; for a metal-only "
                        "change, the released layout's build folder")
    parser.add_argument("--used", metavar="FILE",
                        help="the used-spare list of a metal-only change of the layout; the last stage must then "
                        "be --def and keep every decap of the stage before it")
    parser.add_argument("--lef", action="append", default=[], help="another LEF, such as a partition's")
    parser.add_argument("--report", required=True)
    parser.add_argument("--spare-list", help="also write every spare with its place, state and ties to this file")
    args = parser.parse_args()

    report = Report()
    try:
        check(args, report)
    except CheckError as error:
        report.result("spares and decaps", False, f"could not run: {error}")
    except (OSError, ValueError, IndexError, KeyError) as error:
        report.result("spares and decaps", False, f"could not run: {type(error).__name__}: {error}")
    verdict = f"SPARES DECAPS {'FAIL' if report.failures else 'PASS'} {args.level}"
    if report.failures:
        verdict += ": " + ", ".join(report.failures)
    report.text(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    for line in report.summary:
        print(line)
    print(f"{verdict} (report {args.report})")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
