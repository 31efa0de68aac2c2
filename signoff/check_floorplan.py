#!/usr/bin/env python3
"""Floorplan and scan targets of a placed or routed level, read from its DEF and its flow settings."""

import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict

LAYER = re.compile(r"^M(\d+)$")

# Targets by level
TARGETS = {
    "jenc_lane": {
        # Upright: the long side runs north-south, the height twice the width (specification, section Lane outline)
        "aspect": 2.0,
        "aspect_tolerance": 0.01,
        "utilization_pct": 53.0,
        "pin_edges": [("*", "south")],
        "keep_out_um": 2.0,
        "signal_layers": (1, 6),
        "supply_layers": (1, 6),
        "supply_required": [],
        "chains": list(range(5)),
        "chain_port_offset": 0,
        "chain_flops": 1000,
        "utilization_tolerance_pct": 2.0,
        # Placed band: the routed band less the least and the most growth from placement to routing that the
        # lane's releases showed, 1.47 and 3.09 points (specification, section Lane outline)
        "placed_utilization_pct": (49.6, 51.9),
        # The lane's logic fills the columns beside its macros, so only gaps between two macros are channels.
        "channel_um": 10.0,
        "channel_edges": (),
    },
    "jenc": {
        "aspect": None,
        "aspect_tolerance": None,
        "utilization_pct": None,
        "pin_edges": [("s_axis_*", "west"), ("m_axis_*", "east"), ("*", "south")],
        "keep_out_um": 2.0,
        # The specification caps the top at M7; the router reaches the cells' pins on M1.
        "signal_layers": (1, 7),
        "supply_layers": (1, 9),
        "supply_required": [8, 9],
        "chains": list(range(20, 24)),
        "chain_port_offset": 0,
        "chain_flops": 1000,
        "utilization_tolerance_pct": None,
        "placed_utilization_pct": None,
        # The top's logic is the strip south of every macro, so each gap beside or above a macro is a channel.
        "channel_um": 10.0,
        "channel_edges": ("west", "east", "north"),
    },
}

ALLOWED_ORIENTATIONS = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY"}
DEF_ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SYNC_FIRST_STAGE = re.compile(r"(^|[./])stage1(\[\d+\])?(\$|$|_reg)")
# Latches open while their clock is low or high; a lockup latch is of the first kind
LATCH = re.compile(r"^(DLL|DHL)")
LOCKUP_LATCH = re.compile(r"^DLL")


class CheckError(Exception):
    pass


class Report:
    def __init__(self, pending):
        self.failures = []
        self.listed = []
        self.pending = pending

    def result(self, name, ok, detail, key=None):
        print(f"{'pass' if ok else 'FAIL'}  {name:<22} {detail}")
        if ok:
            return
        if key in self.pending:
            print(f"      listed in the pending rows as {key}")
            self.listed.append(name)
        else:
            self.failures.append(name)

    def note(self, text):
        print(f"note  {text}")


# LEF reading
class Master:
    def __init__(self, name):
        self.name = name
        self.cell_class = None
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF not found: {path}")
        tokens = re.findall(r'"[^"]*"|\S+', strip_comments(open(path).read()))
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "PROPERTYDEFINITIONS":
                while not (tokens[index] == "END" and tokens[index + 1] == "PROPERTYDEFINITIONS"):
                    index += 1
                index += 2
            elif token == "MACRO":
                index = read_lef_macro(tokens, index, masters)
            elif token == "SITE":
                name = tokens[index + 1]
                end = tokens.index("END", index)
                size = tokens.index("SIZE", index)
                if size < end:
                    sites[name] = (float(tokens[size + 1]), float(tokens[size + 3]))
                index = end + 2
            else:
                index += 1
    return masters, sites


def read_lef_macro(tokens, index, masters):
    master = Master(tokens[index + 1])
    index += 2
    while not (tokens[index] == "END" and tokens[index + 1] == master.name):
        token = tokens[index]
        if token == "CLASS":
            master.cell_class = " ".join(tokens[index + 1:tokens.index(";", index)])
        elif token == "SIZE":
            master.width = float(tokens[index + 1])
            master.height = float(tokens[index + 3])
        elif token == "PIN":
            pin = tokens[index + 1]
            direction = "INPUT"
            use = "SIGNAL"
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == pin):
                if tokens[index] == "DIRECTION":
                    direction = tokens[index + 1]
                elif tokens[index] == "USE":
                    use = tokens[index + 1]
                elif tokens[index] == "PORT":
                    while tokens[index] != "END":
                        index += 1
                index += 1
            master.pins[pin] = (direction, use)
        elif token == "OBS":
            while tokens[index] != "END":
                index += 1
        index += 1
    if master.width is None or master.cell_class is None:
        raise CheckError(f"LEF macro {master.name} has no SIZE or CLASS")
    masters[master.name] = master
    return index + 2


def strip_comments(text):
    return re.sub(r"#[^\n]*", "", text)


# DEF reading
class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.net_layers = set()
        self.blockages = 0


SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "GROUPS", "REGIONS", "SCANCHAINS",
                    "STYLES", "FILLS", "COMPONENTMASKSHIFT", "SLOTS", "PINPROPERTIES"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY",
                      "NAMESCASESENSITIVE"}


def statements(tokens):
    current = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and not current:
            yield ["END", tokens[index + 1]]
            index += 2
            continue
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
        index += 1
    if current:
        raise CheckError(f"DEF ends inside a statement: {' '.join(current[:8])}")


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"DEF not found: {path}")
    tokens = re.findall(r'"[^"]*"|\S+', strip_comments(open(path).read()))
    design = Design()
    section = None
    ended = False
    for statement in statements(tokens):
        head = statement[0]
        if section:
            if head == "END":
                if statement[1] != section:
                    raise CheckError(f"DEF section {section} closed by END {statement[1]}")
                section = None
            elif section not in SKIPPED_SECTIONS:
                read_section_item(design, section, statement)
            continue
        if head == "END" and statement[1] == "DESIGN":
            ended = True
        elif head == "DESIGN":
            design.name = statement[1]
        elif head == "UNITS":
            design.units = int(statement[3])
        elif head == "DIEAREA":
            points = [(int(statement[i + 1]), int(statement[i + 2]))
                      for i, token in enumerate(statement) if token == "("]
            if len(points) != 2:
                raise CheckError(f"DIEAREA is not a rectangle: {' '.join(statement)}")
            design.die = (points[0][0], points[0][1], points[1][0], points[1][1])
        elif head == "ROW":
            design.rows.append(statement)
        elif head in SKIPPED_STATEMENTS:
            pass
        elif head in SKIPPED_SECTIONS or head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            section = head
        else:
            raise CheckError(f"DEF statement not understood: {' '.join(statement[:8])}")
    if not ended:
        raise CheckError("DEF has no END DESIGN")
    if design.units is None or design.die is None:
        raise CheckError("DEF has no UNITS or DIEAREA")
    return design


def read_section_item(design, section, statement):
    if statement[0] != "-":
        raise CheckError(f"DEF {section} item not understood: {' '.join(statement[:8])}")
    if section == "COMPONENTS":
        read_component(design, statement)
    elif section == "PINS":
        read_pin(design, statement)
    elif section == "NETS":
        read_net(design, statement)
        design.net_layers |= routed_layers(statement)
    elif section == "SPECIALNETS":
        design.special_layers |= routed_layers(statement)
    elif section == "BLOCKAGES":
        design.blockages += 1


def placement(statement, index, what):
    if statement[index + 1] != "(" or statement[index + 4] != ")" or statement[index + 5] not in DEF_ORIENTATIONS:
        raise CheckError(f"placement of {what} not understood: {' '.join(statement[index:index + 6])}")
    return int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]


def read_component(design, statement):
    name = unescape(statement[1])
    component = {"master": statement[2], "location": None, "orientation": None, "status": "UNPLACED",
                 "halo": None}
    for index, token in enumerate(statement):
        if statement[index - 1] != "+":
            continue
        if token in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = placement(statement, index, name)
            component.update(location=(x, y), orientation=orientation, status=token)
        elif token == "HALO":
            values = [value for value in statement[index + 1:index + 6] if value != "SOFT"][:4]
            component["halo"] = [int(value) for value in values]
    design.components[name] = component


def read_pin(design, statement):
    name = unescape(statement[1])
    pin = {"net": None, "use": "SIGNAL", "special": False, "direction": None, "ports": []}
    shapes = []
    for index, token in enumerate(statement):
        if statement[index - 1] != "+":
            continue
        if token == "NET":
            pin["net"] = unescape(statement[index + 1])
        elif token == "SPECIAL":
            pin["special"] = True
        elif token == "USE":
            pin["use"] = statement[index + 1]
        elif token == "DIRECTION":
            pin["direction"] = statement[index + 1]
        elif token == "PORT":
            shapes = []
        elif token == "LAYER":
            corners = [i for i in range(index, len(statement)) if statement[i] == "("][:2]
            if len(corners) != 2:
                raise CheckError(f"pin shape of {name} not understood")
            box = [int(statement[corners[0] + 1]), int(statement[corners[0] + 2]),
                   int(statement[corners[1] + 1]), int(statement[corners[1] + 2])]
            shapes.append((statement[index + 1], box))
        elif token in ("POLYGON", "VIA"):
            raise CheckError(f"pin {name} has a {token} shape, which this check does not read")
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = placement(statement, index, name)
            pin["ports"].append([(layer, transform(box, x, y, orientation)) for layer, box in shapes])
    design.pins[name] = pin


def transform(box, x, y, orientation):
    corners = [(box[0], box[1]), (box[2], box[3])]
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a),
            "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
            "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}[orientation]
    points = [turn(a, b) for a, b in corners]
    xs = [x + a for a, _ in points]
    ys = [y + b for _, b in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_net(design, statement):
    name = unescape(statement[1])
    connections = []
    index = 2
    while index < len(statement) and statement[index] == "(":
        if statement[index + 3] != ")":
            raise CheckError(f"connection of net {name} not understood: {' '.join(statement[index:index + 4])}")
        connections.append((unescape(statement[index + 1]), unescape(statement[index + 2])))
        index += 4
    if index < len(statement) and statement[index] != "+":
        raise CheckError(f"net {name} not understood at {' '.join(statement[index:index + 4])}")
    design.nets[name] = connections


def routed_layers(statement):
    layers = set()
    for index, token in enumerate(statement[:-1]):
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "RECT", "POLYGON", "SHIELD"):
            match = LAYER.match(statement[index + 1])
            if match:
                layers.add(int(match.group(1)))
    return layers


def unescape(name):
    return name.replace("\\", "")


# Flow settings
# A single pin's layer is left out, since the top takes each pin's layer from release 2.2's abstract; every pin
# layer must still lie among the routing layers that the flow names.
SIGNAL_OPTIONS = {"set_routing_layers": ["-signal", "-clock"], "detailed_route": ["-bottom_routing_layer",
                  "-top_routing_layer"], "place_pins": ["-hor_layers", "-ver_layers"]}
SUPPLY_OPTIONS = {"add_pdn_stripe": ["-layer"], "add_pdn_ring": ["-layers"], "add_pdn_connect": ["-layers"],
                  "define_pdn_grid": ["-pins"]}


def tcl_commands(path):
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def layer_numbers(value, where):
    numbers = []
    for part in re.split(r"[\s{}]+", value.strip("{}")):
        if not part:
            continue
        bounds = part.split("-")
        if not all(LAYER.match(bound) for bound in bounds) or len(bounds) > 2:
            raise CheckError(f"{where}: layer value '{value}' not understood")
        values = [int(LAYER.match(bound).group(1)) for bound in bounds]
        numbers.extend(range(values[0], values[-1] + 1))
    return numbers


def option_values(line, option):
    match = re.search(re.escape(option) + r"\s+(\{[^}]*\}|\S+)", line)
    return match.group(1) if match else None


def flow_layers(flow_dir):
    scripts = sorted(glob.glob(os.path.join(flow_dir, "*.tcl")))
    if not scripts:
        raise CheckError(f"no flow scripts in {flow_dir}")
    found = {"signal": defaultdict(list), "supply": defaultdict(list)}
    for path in scripts:
        for number, line in tcl_commands(path):
            command = line.split()[0]
            for kind, table in (("signal", SIGNAL_OPTIONS), ("supply", SUPPLY_OPTIONS)):
                for option in table.get(command, []):
                    value = option_values(line, option)
                    if value is None:
                        continue
                    where = f"{os.path.basename(path)}:{number}"
                    for layer in layer_numbers(value, where):
                        found[kind][layer].append(where)
            if command == "set_routing_layers" and "-signal" not in line:
                raise CheckError(f"{path}:{number}: set_routing_layers without -signal")
    return found


# Measurements
def microns(design, value):
    return value / design.units


def row_boxes(design, sites):
    boxes = []
    for row in design.rows:
        if len(row) < 6 or row[2] not in sites:
            raise CheckError(f"ROW not understood or of an unknown site: {' '.join(row[:6])}")
        site_width, site_height = (int(round(size * design.units)) for size in sites[row[2]])
        x, y = int(row[3]), int(row[4])
        count_x, count_y, step_x, step_y = 1, 1, 0, 0
        if "DO" in row:
            at = row.index("DO")
            count_x, count_y = int(row[at + 1]), int(row[at + 3])
            if "STEP" in row:
                step_x, step_y = int(row[at + 5]), int(row[at + 6])
        width = (count_x - 1) * step_x + site_width if count_x > 1 else site_width
        height = (count_y - 1) * step_y + site_height if count_y > 1 else site_height
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise CheckError("DEF has no ROW")
    return boxes


def instance_box(component, master, units):
    x, y = component["location"]
    width = int(round(master.width * units))
    height = int(round(master.height * units))
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def name_matches(pattern, name):
    return pattern == "*" or re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def short(name):
    return name.split("/")[0].replace("u_merger.u_out_fifo.", "")


def channels(boxes, core, edges):
    """Gaps between macros that face each other with nothing between them, and between a macro and the core's
    edges named, as (name, name or edge, gap in DEF units)."""
    found = []
    names = sorted(boxes)
    for a in names:
        for b in names:
            box_a, box_b = boxes[a], boxes[b]
            if a == b:
                continue
            # Side by side, a west of b
            if box_a[2] <= box_b[0] and min(box_a[3], box_b[3]) > max(box_a[1], box_b[1]):
                span = (box_a[2], max(box_a[1], box_b[1]), box_b[0], min(box_a[3], box_b[3]))
                if not any(overlap(boxes[c], span) for c in names if c not in (a, b)):
                    found.append((a, b, box_b[0] - box_a[2]))
            # One above the other, a south of b
            if box_a[3] <= box_b[1] and min(box_a[2], box_b[2]) > max(box_a[0], box_b[0]):
                span = (max(box_a[0], box_b[0]), box_a[3], min(box_a[2], box_b[2]), box_b[1])
                if not any(overlap(boxes[c], span) for c in names if c not in (a, b)):
                    found.append((a, b, box_b[1] - box_a[3]))
    for a in names:
        box = boxes[a]
        spans = {"west": (core[0], box[1], box[0], box[3]), "east": (box[2], box[1], core[2], box[3]),
                 "north": (box[0], box[3], box[2], core[3]), "south": (box[0], core[1], box[2], box[1])}
        for edge in edges:
            span = spans[edge]
            if span[2] < span[0] or span[3] < span[1]:
                raise CheckError(f"macro {a} lies outside the core's {edge} edge")
            if not any(overlap(boxes[c], span) for c in names if c != a):
                width = span[2] - span[0] if edge in ("west", "east") else span[3] - span[1]
                found.append((a, f"{edge} edge", width))
    return found


# Scan chains
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.pin_net[(instance, pin)] = net

    def master(self, instance):
        return self.masters[self.design.components[instance]["master"]]

    def transparent_output(self, instance):
        master = self.master(instance)
        inputs = master.signal_pins("INPUT")
        outputs = master.signal_pins("OUTPUT")
        if re.match(r"^(BUF|INV|HB|CKINV|CKBUF)", master.name) and len(inputs) == 1 and len(outputs) == 1:
            return outputs[0]
        return None

    def scan_loads(self, net, out_pattern, latches=None):
        """Scan inputs and scan-out ports reached from a net through buffers, inverters and latches; the latches
        passed are added to the given list."""
        loads = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.design.nets.get(current, []):
                if instance == "PIN":
                    if re.fullmatch(out_pattern, pin):
                        loads.append(("PIN", pin))
                    continue
                master = self.master(instance)
                if master.pins.get(pin, ("", ""))[0] != "INPUT":
                    continue
                if pin == "SI":
                    loads.append((instance, pin))
                    continue
                output = self.transparent_output(instance)
                if LATCH.match(master.name) and pin == "D":
                    output = "Q"
                    if latches is not None:
                        latches.append(instance)
                if output and (instance, output) in self.pin_net:
                    pending.append(self.pin_net[(instance, output)])
        return loads

    def clock_source(self, instance, pin="CLK"):
        """Port that clocks an instance's pin, through buffers, inverters and clock gates."""
        for _ in range(200):
            net = self.pin_net.get((instance, pin))
            if net is None:
                return f"{instance}/{pin} (unconnected)"
            driver = None
            for other, other_pin in self.design.nets.get(net, []):
                if other == "PIN":
                    if self.design.pins.get(other_pin, {}).get("direction") == "INPUT":
                        return other_pin
                    continue
                if self.master(other).pins.get(other_pin, ("", ""))[0] == "OUTPUT":
                    driver = (other, other_pin)
            if driver is None:
                return f"net {net} (undriven)"
            instance, output = driver
            master = self.master(instance)
            if re.match(r"^ICG", master.name):
                pin = "CLK"
            elif self.transparent_output(instance) == output:
                pin = master.signal_pins("INPUT")[0]
            else:
                return f"{instance}/{output}"
        return f"{instance} (too deep)"


def scan_output_pin(master):
    outputs = master.signal_pins("OUTPUT")
    for name in ("Q", "QN"):
        if name in outputs:
            return name
    raise CheckError(f"scan flop {master.name} has no Q or QN")


def trace_chain(netlist, index, latches_before=None):
    """Flops of a chain in order, and what broke it; latches_before, if given, gets the latches on the way into
    each flop."""
    port = f"scan_in[{index}]"
    if port not in netlist.design.pins:
        raise CheckError(f"no port {port}")
    net = netlist.design.pins[port]["net"]
    flops = []
    seen = set()
    end_pattern = r"scan_out\[\d+\]"
    while True:
        latches = []
        loads = netlist.scan_loads(net, end_pattern, latches)
        if len(loads) != 1:
            where = flops[-1] if flops else port
            shown = ", ".join(f"{a}/{b}" for a, b in loads[:4]) or "nothing"
            return flops, f"after {where} the chain reaches {shown}"
        instance, pin = loads[0]
        if instance == "PIN":
            if pin != f"scan_out[{index}]":
                return flops, f"ends on {pin}"
            return flops, None
        if instance in seen:
            return flops, f"loops back to {instance}"
        seen.add(instance)
        flops.append(instance)
        if latches_before is not None:
            latches_before[instance] = latches
        output = scan_output_pin(netlist.master(instance))
        net = netlist.pin_net.get((instance, output))
        if net is None:
            return flops, f"{instance}/{output} is unconnected"


def design_has_synchronizer(design_json):
    if not design_json or not os.path.isfile(design_json):
        raise CheckError(f"design file not found: {design_json}")
    files = json.load(open(design_json))["files"]
    return any(os.path.basename(path) == "jenc_sync.sv" for path in files)


# Checks
def read_pending(path):
    """Keys of the pending rows: a key, then its reason."""
    if not os.path.isfile(path):
        return set()
    keys = set()
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def check(level, def_path, flow_dir, lefs, design_json, stage, pending):
    targets = TARGETS[level]
    report = Report(read_pending(pending))
    masters, sites = read_lefs(lefs)
    design = read_def(def_path)
    if design.name != level:
        raise CheckError(f"DEF is of {design.name}, not {level}")
    unknown = sorted({c["master"] for c in design.components.values()} - set(masters))
    if unknown:
        raise CheckError(f"cells without a LEF: {', '.join(unknown[:5])}")
    unplaced = [name for name, c in design.components.items() if c["location"] is None]
    if unplaced:
        raise CheckError(f"{len(unplaced)} instances not placed, for example {unplaced[0]}")
    units = design.units
    die = design.die
    die_width = microns(design, die[2] - die[0])
    die_height = microns(design, die[3] - die[1])
    print(f"level {level}, {stage} layout {def_path}: die {die_width:.3f} x {die_height:.3f} um, "
          f"{len(design.components)} instances")

    # Outline
    if targets["aspect"]:
        ratio = die_height / die_width
        error = abs(ratio / targets["aspect"] - 1.0)
        report.result("outline", error <= targets["aspect_tolerance"],
                      f"height / width {ratio:.4f}, {100 * error:.2f}% from {targets['aspect']:.0f}:1 upright "
                      f"(limit {100 * targets['aspect_tolerance']:.0f}%)")

    # Utilization
    rows = row_boxes(design, sites)
    core = (min(b[0] for b in rows), min(b[1] for b in rows), max(b[2] for b in rows), max(b[3] for b in rows))
    core_area = microns(design, core[2] - core[0]) * microns(design, core[3] - core[1])
    counted = 0.0
    for component in design.components.values():
        master = masters[component["master"]]
        if master.cell_class.startswith("CORE SPACER") or master.name.startswith("DECAP"):
            continue
        counted += master.width * master.height
    if targets["utilization_pct"]:
        utilization = 100.0 * counted / core_area
        target = targets["utilization_pct"]
        tolerance = targets["utilization_tolerance_pct"]
        detail = (f"{utilization:.2f}% ({counted:.0f} um2 of cells, taps and macros over a core of "
                  f"{core_area:.0f} um2; target {target:.0f}% within {tolerance:.0f} points on the routed layout")
        # The clock tree, hold buffers and repair come after placement, so a placed layout is held to the band
        # from which its routed figure stays within the target.
        if stage == "routed":
            report.result("utilization", abs(utilization - target) <= tolerance, detail + ")",
                          key="lane_utilization")
        else:
            low, high = targets["placed_utilization_pct"]
            report.result("utilization", low <= utilization <= high,
                          detail + f", {low:.1f} to {high:.1f}% placed)", key="lane_utilization")

    # Pin sides
    edges = {"south": lambda box: box[1] == die[1], "north": lambda box: box[3] == die[3],
             "west": lambda box: box[0] == die[0], "east": lambda box: box[2] == die[2]}
    misplaced = []
    signal_pins = {name: pin for name, pin in design.pins.items()
                   if not pin["special"] and pin["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal_pins.items()):
        edge = next(side for pattern, side in targets["pin_edges"] if name_matches(pattern, name))
        boxes = [box for port in pin["ports"] for _, box in port]
        if not boxes:
            misplaced.append(f"{name} (not placed)")
        elif not all(edges[edge](box) for box in boxes):
            misplaced.append(f"{name} (not on the {edge} edge)")
    if not signal_pins:
        raise CheckError("DEF has no signal pins")
    report.result("pin sides", not misplaced,
                  f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)} signal pins on their edge"
                  + (": " + ", ".join(misplaced[:6]) if misplaced else ""))

    # Macro orientation and keep-outs
    macros = {name: c for name, c in design.components.items()
              if masters[c["master"]].cell_class.startswith("BLOCK")}
    if not macros:
        raise CheckError("DEF has no macro")
    wrong = [f"{name} {c['orientation']}" for name, c in sorted(macros.items())
             if c["orientation"] not in ALLOWED_ORIENTATIONS]
    report.result("macro orientation", not wrong,
                  f"{len(macros) - len(wrong)} of {len(macros)} macros in R0, R180, MX or MY"
                  + (": " + ", ".join(wrong) if wrong else ""))

    keep_out = int(round(targets["keep_out_um"] * units))
    macro_boxes = {name: instance_box(c, masters[c["master"]], units) for name, c in macros.items()}
    cells = [(name, instance_box(c, masters[c["master"]], units)) for name, c in design.components.items()
             if name not in macros]
    intruders = []
    for name, box in sorted(macro_boxes.items()):
        zone = grow(box, keep_out)
        crossing_rows = sum(1 for row in rows if overlap(row, zone))
        crossing_cells = [cell for cell, cell_box in cells if overlap(cell_box, zone)]
        if crossing_rows or crossing_cells:
            intruders.append(f"{name}: {crossing_rows} rows, {len(crossing_cells)} cells"
                             + (f" ({crossing_cells[0]})" if crossing_cells else ""))
    report.result("macro keep-outs", not intruders,
                  f"{len(macros) - len(intruders)} of {len(macros)} macros clear of rows and cells for "
                  f"{targets['keep_out_um']:.1f} um" + ("; " + "; ".join(intruders[:4]) if intruders else ""))

    # Channels
    if targets["channel_um"]:
        limit = targets["channel_um"]
        # Rows stop at the macros' keep-outs, so the core edge is that of the rows and the macros together.
        boxes = list(macro_boxes.values()) + rows
        outline = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                   max(b[3] for b in boxes))
        found = channels(macro_boxes, outline, targets["channel_edges"])
        lanes = [name for name, c in macros.items() if c["master"] == "jenc_lane"]
        if level == "jenc" and len(lanes) != 4:
            raise CheckError(f"{len(lanes)} lane instances, expected 4")
        if not found:
            raise CheckError("no channel found between macros")
        wide = [(a, b, gap) for a, b, gap in found if microns(design, gap) > limit]
        shown = wide if wide else found
        report.result("channels", not wide,
                      f"{len(found) - len(wide)} of {len(found)} channels at most {limit:.0f} um"
                      + (", over: " if wide else ": ")
                      + ", ".join(f"{short(a)} to {short(b)} {microns(design, gap):.2f}" for a, b, gap in shown))

    # Routing layers
    low, high = targets["signal_layers"]
    supply_low, supply_high = targets["supply_layers"]
    settings = flow_layers(flow_dir)
    if not settings["signal"]:
        raise CheckError(f"no signal layer setting in {flow_dir}")
    if not settings["supply"]:
        raise CheckError(f"no supply layer setting in {flow_dir}")
    outside = [f"M{layer} ({places[0]})" for layer, places in sorted(settings["signal"].items())
               if not low <= layer <= high]
    report.result("signal layer settings", not outside,
                  f"M{min(settings['signal'])} to M{max(settings['signal'])} in the flow's settings, "
                  f"allowed M{low} to M{high}" + (": outside " + ", ".join(outside) if outside else ""))
    outside = [f"M{layer} ({places[0]})" for layer, places in sorted(settings["supply"].items())
               if not supply_low <= layer <= supply_high]
    missing = [f"M{layer}" for layer in targets["supply_required"] if layer not in settings["supply"]]
    report.result("supply layer settings", not outside and not missing,
                  f"M{min(settings['supply'])} to M{max(settings['supply'])} in the flow's settings, "
                  f"allowed M{supply_low} to M{supply_high}"
                  + (", required " + " ".join(f"M{n}" for n in targets["supply_required"])
                     if targets["supply_required"] else "")
                  + (": outside " + ", ".join(outside) if outside else "")
                  + (": missing " + ", ".join(missing) if missing else ""))

    pin_layers = set()
    for pin in signal_pins.values():
        for port in pin["ports"]:
            for layer, _ in port:
                match = LAYER.match(layer)
                if not match:
                    raise CheckError(f"pin layer {layer} not understood")
                pin_layers.add(int(match.group(1)))
    signal_used = pin_layers | design.net_layers
    outside = sorted(layer for layer in signal_used if not low <= layer <= high)
    report.result("signal layers in DEF", not outside,
                  f"pins on {' '.join(f'M{n}' for n in sorted(pin_layers))}, "
                  + (f"wires on M{min(design.net_layers)} to M{max(design.net_layers)}"
                     if design.net_layers else "no signal wires yet")
                  + (": outside " + ", ".join(f"M{n}" for n in outside) if outside else ""))
    if not design.special_layers:
        raise CheckError("DEF has no supply wiring")
    outside = sorted(layer for layer in design.special_layers if not supply_low <= layer <= supply_high)
    report.result("supply layers in DEF", not outside,
                  f"supply wires on M{min(design.special_layers)} to M{max(design.special_layers)}"
                  + (": outside " + ", ".join(f"M{n}" for n in outside) if outside else ""))

    # Scan chains
    netlist = Netlist(design, masters)
    scan_flops = {name for name, c in design.components.items() if "SI" in masters[c["master"]].pins}
    if not scan_flops:
        report.result("scan chains", False, "no scan flop in the layout")
        return report
    on_chain = defaultdict(list)
    clock_changes = []
    for index in targets["chains"]:
        latches_before = {}
        flops, problem = trace_chain(netlist, index, latches_before)
        for earlier, flop in zip(flops, flops[1:]):
            launch = netlist.clock_source(earlier)
            capture = netlist.clock_source(flop)
            if launch != capture:
                lockups = [latch for latch in latches_before.get(flop, [])
                           if LOCKUP_LATCH.match(netlist.master(latch).name)
                           and netlist.clock_source(latch) == launch]
                clock_changes.append((index, earlier, flop, launch, capture, lockups))
        for flop in flops:
            on_chain[flop].append(index)
        limit = targets["chain_flops"]
        last = flops[-1] if flops else None
        ends_on_sync = bool(last and SYNC_FIRST_STAGE.search(last))
        ok = problem is None and 0 < len(flops) <= limit and not ends_on_sync
        detail = f"{len(flops)} flops (limit {limit})"
        if problem:
            detail += f", broken: {problem}"
        if ends_on_sync:
            detail += f", ends on synchronizer first stage {last}"
        elif last:
            detail += f", last {last}"
        report.result(f"scan chain {index}", ok, detail)
    # Lockup latches where a chain changes clock: one open while the launching flop's clock is low, on that clock,
    # between the two flops. The top's latches are added on the routed layout, so a placed layout has none yet.
    missing = [change for change in clock_changes if not change[5]]
    shown = "; ".join(f"chain {c[0]} from {c[1]} ({c[3]}) to {c[2]} ({c[4]})" for c in missing[:2])
    if stage == "routed":
        report.result("lockup latches", not missing,
                      f"{len(clock_changes) - len(missing)} of {len(clock_changes)} clock changes on chains "
                      f"have a lockup latch" + (f"; none at {shown}" if missing else ""))
    else:
        report.note(f"{len(clock_changes)} clock changes on chains; lockup latches are checked on the routed "
                    f"layout, since the flow adds them there")
    off_chain = sorted(scan_flops - set(on_chain))
    twice = sorted(flop for flop, chains in on_chain.items() if len(chains) > 1)
    report.result("scan flops on chains", not off_chain and not twice,
                  f"{len(scan_flops) - len(off_chain)} of {len(scan_flops)} scan flops on a chain"
                  + (f"; not on any: {', '.join(off_chain[:3])}" if off_chain else "")
                  + (f"; on two: {twice[0]}" if twice else ""))
    first_stages = [name for name in scan_flops if SYNC_FIRST_STAGE.search(name)]
    if design_has_synchronizer(design_json) and not first_stages:
        raise CheckError("the design has synchronizers, but no flop matches their first stage's name")
    report.note(f"{len(first_stages)} synchronizer first stages found by name")
    plain_flops = [name for name, c in design.components.items()
                   if re.match(r"^DFF", c["master"]) and "SI" not in masters[c["master"]].pins]
    if plain_flops:
        report.note(f"{len(plain_flops)} flops without scan, for example {plain_flops[0]}")
    return report


def default_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    names += ["fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]
    return [os.path.join(platform, name) for name in names]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow", help="folder of the level's flow scripts (default flow/LEVEL)")
    parser.add_argument("--design", help="the level's design file (default designs/LEVEL.json)")
    parser.add_argument("--lef", action="append", default=[], help="another LEF, such as a partition's")
    parser.add_argument("--stage", default="placed", choices=["placed", "routed"])
    parser.add_argument("--pending", default="signoff/pending",
                        help="pending rows; a miss under a listed key leaves the level open, not failed")
    args = parser.parse_args()
    try:
        report = check(args.level, args.def_path, args.flow or f"flow/{args.level}", default_lefs() + args.lef,
                       args.design or f"designs/{args.level}.json", args.stage, args.pending)
    except CheckError as error:
        print(f"FAIL  floorplan check could not run: {error}")
        return 2
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  floorplan check could not run: {type(error).__name__}: {error}")
        return 2
    if report.failures:
        print(f"FLOORPLAN FAIL {args.level}: {', '.join(report.failures + report.listed)}")
        return 1
    if report.listed:
        print(f"FLOORPLAN OPEN {args.level}: {', '.join(report.listed)} missed and listed as pending")
        return 0
    print(f"FLOORPLAN PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
