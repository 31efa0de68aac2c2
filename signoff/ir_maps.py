#!/usr/bin/env python3
"""Static IR maps of VDD_ENC, VDD_AON and VSS at full load, fed from the bumps, and of the lane's own grid."""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

import numpy

import netlist
import png_map
import views

SUPPLY_V = 0.7
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
LIMITS = {"jenc": "signoff/jenc.limits.toml", "jenc_lane": "signoff/jenc_lane.limits.toml"}
# Three feed points lie 6 um apart along the M9 strap under each 16 um pad, so each gets a 6 um source.
SOURCE_UM = 6.0
MAX_PNG_BYTES = 300_000


def limits():
    """SRAM power for IR and each level's share of the drop, from the sign-off limits"""
    sram_w = {}
    share_pct = {}
    for level, path in LIMITS.items():
        data = tomllib.load(open(path, "rb"))
        share_pct[level] = float(data["limits"]["ir_drop_pct"])
        for master, milliwatts in data["power"]["macro_mw"].items():
            if sram_w.setdefault(master, milliwatts * 1e-3) != milliwatts * 1e-3:
                raise MapError(f"{master} has two powers in the limits")
    return sram_w, share_pct


class MapError(Exception):
    pass


def die_area(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
    raise MapError(f"no DIEAREA in {def_path}")


def read_voltages(path):
    if not os.path.isfile(path):
        raise MapError(f"no voltage file {path}")
    points = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = [name.strip().lower() for name in next(reader)]
        columns = {name: index for index, name in enumerate(header)}
        try:
            x_column = next(columns[name] for name in columns if name.startswith("x"))
            y_column = next(columns[name] for name in columns if name.startswith("y"))
            v_column = next(columns[name] for name in columns if name.startswith("v"))
            i_column = columns["instance"]
        except (StopIteration, KeyError):
            raise MapError(f"{path} has no instance, x, y and voltage columns: {header}")
        names = []
        for row in reader:
            points.append((float(row[x_column]), float(row[y_column]), float(row[v_column])))
            names.append(row[i_column])
    if not points:
        raise MapError(f"{path} holds no pins")
    return numpy.array(points), names


def lane_origins(def_path):
    """Lower left corner of each lane in the top, in um; every lane stands in R0."""
    units = None
    origins = {}
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*- (u_lane\d) jenc_lane \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                if match.group(4) != "N":
                    raise MapError(f"{match.group(1)} stands in {match.group(4)}, not R0")
                origins[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if sorted(origins) != list(LANES):
        raise MapError(f"lanes found in {def_path}: {sorted(origins)}")
    return origins


def drops(net, points):
    return points[:, 2] if net == "VSS" else SUPPLY_V - points[:, 2]


def composite(top_points, top_names, lane_points, origins):
    """Drop over the whole die: top cells as they are, and in each lane its own grid's drop on top of the drop
    that the top delivers to its pins."""
    xy = [top_points[:, :2][[name not in LANES for name in top_names]]]
    values = [top_points[:, 2][[name not in LANES for name in top_names]]]
    for lane, (x, y) in origins.items():
        at_pin = top_points[:, 2][[name == lane for name in top_names]]
        if len(at_pin) == 0:
            raise MapError(f"the top's map has no pin of {lane}")
        xy.append(lane_points[:, :2] + numpy.array([x, y]))
        values.append(lane_points[:, 2] + at_pin.max())
    return numpy.concatenate(xy), numpy.concatenate(values)


def run_level(level, view, scratch, pnr, saif, scope, powers, nets, sources, lefs):
    out = os.path.join(scratch, level)
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(out):
        if name.endswith((".vsrc", ".csv")):
            os.remove(os.path.join(out, name))
    for net, points in sources.items():
        volts = 0.0 if net == "VSS" else SUPPLY_V
        with open(os.path.join(out, f"{net}.vsrc"), "w") as handle:
            for _, x, y in points:
                handle.write(f"{x}, {y}, {SOURCE_UM}, {volts}\n")
    power_file = os.path.join(out, "powers.txt")
    with open(power_file, "w") as handle:
        for inst, watts in powers.items():
            handle.write(f"{{{inst}}} {watts:.6e}\n")
    env = dict(os.environ, IR_OUT=out, IR_DB=view.database, IR_LEFS=lefs, IR_SDC=f"constraints/{level}/func.sdc",
               IR_SPEF=view.spef["TT"], IR_SAIF=saif, IR_SCOPE=scope, IR_POWERS=power_file,
               IR_NETS=" ".join(f"{net} {0.0 if net == 'VSS' else SUPPLY_V}" for net in nets))
    log = os.path.join(out, "ir.log")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(pnr) + ["signoff/ir_maps.tcl"], stdout=handle, stderr=subprocess.STDOUT,
                                env=env, timeout=3600)
    text = open(log).read()
    if result.returncode != 0 or "IR done" not in text:
        raise MapError(f"the IR run of {level} failed, log {log}")
    return {net: read_voltages(os.path.join(out, f"{net}.voltage.csv")) for net in nets}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scratch", default="build/checks/ir_maps")
    parser.add_argument("--power", default="build/checks/idle_power",
                        help="folder of the idle power check, whose full-load SAIF and powers are used")
    parser.add_argument("--maps", default="runs/ir", help="folder for the PNG maps")
    parser.add_argument("--bumps", default="signoff/jenc.bumps.toml")
    parser.add_argument("--pixels-per-um", type=float, default=1.5)
    args = parser.parse_args()
    scratch = os.path.abspath(args.scratch)
    os.makedirs(scratch, exist_ok=True)
    os.makedirs(args.maps, exist_ok=True)
    try:
        pnr = os.environ.get("PNR")
        if not pnr:
            raise MapError("PNR (the layout tool's command from tools/tools.mk) is not set")
        levels = views.resolve_all(args.scratch)
        for view in levels.values():
            print(f"view  {view.describe()}")
        summary_path = os.path.join(args.power, "power.json")
        saif = os.path.abspath(os.path.join(args.power, "full.pins.saif"))
        if not os.path.isfile(summary_path) or not os.path.isfile(saif):
            raise MapError(f"no full-load power in {args.power}: run the idle power check first")
        full = json.load(open(summary_path))["full"]
        sram_w, share_pct = limits()
        bumps = tomllib.load(open(args.bumps, "rb"))["power"]
        sources = {net[len("sources."):] if net.startswith("sources.") else net: points
                   for net, points in bumps.get("sources", {}).items()}
        if sorted(sources) != ["VDD_AON", "VDD_ENC", "VSS"]:
            raise MapError(f"{args.bumps} gives sources for {sorted(sources)}")

        # Each lane as one block drawing its own cells' full-load power and its SRAMs' estimates
        lane = netlist.parse(levels["jenc_lane"].netlist).get("jenc_lane")
        top = netlist.parse(levels["jenc"].netlist).get("jenc")
        if lane is None or top is None:
            raise MapError("the netlists do not hold modules jenc_lane and jenc")
        lane_srams = {item.name: sram_w[item.master] for item in lane.instances if netlist.is_memory(item.master)}
        top_srams = {item.name: sram_w[item.master] for item in top.instances if netlist.is_memory(item.master)}
        top_powers = dict(top_srams)
        for name in LANES:
            top_powers[name] = full[name] + sum(lane_srams.values())
        busiest = max(LANES, key=lambda name: full[name])
        lane_lef = os.environ.get("LANE_LEF", "build/jenc_lane/jenc_lane.lef")

        maps = {}
        maps["jenc"] = run_level("jenc", levels["jenc"], scratch, pnr, saif, "jenc_tb/dut", top_powers,
                                 ["VDD_ENC", "VDD_AON", "VSS"], sources, lane_lef)
        maps["jenc_lane"] = run_level("jenc_lane", levels["jenc_lane"], scratch, pnr, saif, f"jenc_tb/dut/{busiest}",
                                      lane_srams, ["VDD", "VSS"], {}, "")
    except (MapError, netlist.NetlistError, views.ViewError, subprocess.TimeoutExpired, OSError, KeyError,
            tomllib.TOMLDecodeError) as error:
        print(f"FAIL  IR maps could not run: {error}")
        return 2

    try:
        origins = lane_origins(levels["jenc"].layout)
        top_die = die_area(levels["jenc"].layout)
        lane_die = die_area(levels["jenc_lane"].layout)
    except (MapError, OSError) as error:
        print(f"FAIL  IR maps could not run: {error}")
        return 2

    # Drops: the top's share at its cells and lane pins, the lane's share inside it, and both together
    rows = []
    pictures = []
    for net in ("VDD_ENC", "VDD_AON", "VSS"):
        points, names = maps["jenc"][net]
        top_drop = numpy.column_stack([points[:, :2], drops(net, points)])
        rows.append(("top", net, len(points), top_drop[:, 2].max(), share_pct["jenc"]))
        marks = [(x, y) for _, x, y in sources[net]]
        if net == "VDD_AON":
            pictures.append(("jenc_VDD_AON", top_die, top_drop[:, :2], top_drop[:, 2], marks, 1))
            continue
        lane_points, _ = maps["jenc_lane"]["VDD" if net == "VDD_ENC" else "VSS"]
        lane_drop = numpy.column_stack([lane_points[:, :2], drops(net, lane_points)])
        xy, values = composite(top_drop, names, lane_drop, origins)
        rows.append(("top and lane", net, len(values), values.max(), None))
        pictures.append((f"jenc_{net}", top_die, xy, values, marks, 1))
    for net in ("VDD", "VSS"):
        lane_points, _ = maps["jenc_lane"][net]
        rows.append(("lane", net, len(lane_points), drops(net, lane_points).max(), share_pct["jenc_lane"]))
        pictures.append((f"jenc_lane_{net}", lane_die, lane_points[:, :2], drops(net, lane_points), [], 3))

    failed = False
    print(f"{'part':13} {'net':8} {'pins':>7} {'worst mV':>9} {'worst %':>8} {'share %':>8}")
    for part, net, count, worst, share in rows:
        print(f"{part:13} {net:8} {count:7} {worst * 1e3:9.2f} {100 * worst / SUPPLY_V:8.3f} "
              f"{share if share else '':>8}")
    for name, die, xy, values, marks, zoom in pictures:
        path = os.path.join(args.maps, f"{name}.png")
        png_map.draw(path, die, xy, values, name.replace("jenc_lane_", "lane ").replace("jenc_", ""), 1e3, "mV",
                     marks, args.pixels_per_um * zoom)
        size = os.path.getsize(path)
        verdict = "pass" if size <= MAX_PNG_BYTES else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {path}: {size // 1000} kB, limit {MAX_PNG_BYTES // 1000} kB")
    print("      note: lane drops come from the busiest lane's full-load power, applied to all four; shares are the "
          "limits' split of 2.4% at the workload's power, and sign-off's ir check judges the drop")
    print(f"{'FAIL' if failed else 'pass'}  IR maps in {args.maps}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
