#!/usr/bin/env python3
"""Port times of the top's Liberty models against flat routed timing, corner by corner."""

import argparse
import os
import re
import shlex
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")
# Largest difference between model and flat of any port time, in ps (Integration notes, Timing model of the block)
TOLERANCE_PS = 5.0
PENDING_KEY = "model_check"


class CheckError(Exception):
    pass


def run_session(pnr, role, log, **settings):
    env = dict(os.environ, MODEL_ROLE=role, **{f"MODEL_{key.upper()}": str(value) for key, value in settings.items()})
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(pnr) + ["signoff/model_check.tcl"], stdout=handle,
                                stderr=subprocess.STDOUT, env=env, timeout=1800)
    text = open(log).read()
    if result.returncode != 0 or not re.search(r"^MODEL ", text, re.MULTILINE):
        raise CheckError(f"the {role} session failed, log {log}")
    return text


def read_times(path):
    """{(kind, name, clock, transition): (early, late)} and the ports with their directions."""
    times = {}
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "port":
                ports[fields[1]] = fields[2]
            elif len(fields) == 6 and fields[0] in ("arrival", "required", "reference"):
                try:
                    values = tuple(None if value == "---" else float(value) for value in fields[4:])
                except ValueError:
                    raise CheckError(f"{path}:{number}: unread time: {line.strip()}")
                times[fields[0], fields[1], fields[2], fields[3]] = values
            else:
                raise CheckError(f"{path}:{number}: unread line: {line.strip()}")
    if not ports:
        raise CheckError(f"{path} lists no port")
    return times, ports


def portable_sdc(handoff_sdc, times, out):
    """The hand-off constraints with each -reference_pin replaced by that pin's clock arrival at this corner.

    Inputs count from the late arrival for -max and the early one for -min, outputs the other way round, as the
    timer does with the pin itself. Flat and model then read the same constraints, and no path credits the
    common part of two clock paths inside the block, which the model cannot hold."""
    pattern = re.compile(r"^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^}]+)\}\] (.*)$")
    lines = []
    replaced = 0
    for line in open(handoff_sdc):
        if line.startswith("current_design"):
            continue
        match = pattern.match(line.rstrip("\n"))
        if "-reference_pin" in line and not match:
            raise CheckError(f"{handoff_sdc}: unread reference pin: {line.strip()}")
        if match:
            command, direction, value, middle, pin, rest = match.groups()
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", middle)
            late = " -max " in f" {middle} "
            if not clock or late == (" -min " in f" {middle} ") or "-clock_fall" in middle:
                raise CheckError(f"{handoff_sdc}: unread port delay: {line.strip()}")
            arrival = times.get(("reference", pin, clock.group(1) + "^", "rise"))
            if not arrival or None in arrival:
                raise CheckError(f"no clock arrival at reference pin {pin}")
            early_arrival, late_arrival = arrival
            if direction == "input":
                shifted = float(value) + (late_arrival if late else early_arrival)
            else:
                shifted = float(value) - (early_arrival if late else late_arrival)
            line = f"{command} {shifted:.3f} {middle} {rest}\n"
            replaced += 1
        lines.append(line)
    with open(out, "w") as handle:
        handle.writelines(lines)
    return replaced


def write_wrapper(netlist, out):
    """A module that holds one instance of the model, with the block's ports by name."""
    declarations = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+);", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"\s*(wire|assign|\w+ \w+ \()", line) and declarations:
                break
    if not declarations:
        raise CheckError(f"{netlist} declares no port")
    names = [name for _, _, name in declarations]
    with open(out, "w") as handle:
        handle.write(f"module jenc_model_check ({', '.join(names)});\n")
        for direction, width, name in declarations:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        handle.write(f"  jenc u_jenc ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")


def clock_ports(sdc):
    ports = set()
    for line in open(sdc):
        if line.startswith("create_clock"):
            ports.update(re.findall(r"get_ports \{([^}]+)\}", line))
    if not ports:
        raise CheckError(f"{sdc} creates no clock on a port")
    return ports


def compare(flat, model, flat_ports, model_ports, clocks):
    """Rows (what, port, clock, transition, flat, model, difference) for every time of every port.

    No path starts at a clock port. Its required times are only carried back along the clock network, which
    the model replaces by its insertion delay, so they are left out."""
    if set(flat_ports) != set(model_ports):
        missing = sorted(set(flat_ports) ^ set(model_ports))
        raise CheckError(f"flat and model differ in their ports: {' '.join(missing[:10])}")
    rows = []
    keys = sorted(key for key in set(flat) | set(model)
                  if key[0] != "reference" and not (key[0] == "required" and key[1] in clocks))
    for key in keys:
        kind, port, clock, transition = key
        for index, side in enumerate(("early", "late")):
            flat_value = flat.get(key, (None, None))[index]
            model_value = model.get(key, (None, None))[index]
            if flat_value is None and model_value is None:
                continue
            what = f"{flat_ports[port]} {kind} {side}"
            difference = None if flat_value is None or model_value is None else model_value - flat_value
            rows.append((what, port, clock, transition, flat_value, model_value, difference))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/jenc", help="build folder of the top, with 6_final.odb and 6_final.signoff.spef")
    parser.add_argument("--lane", default="build/jenc_lane", help="build folder of the lane")
    parser.add_argument("--sdc", default="build/handoff/jenc_func.sdc", help="hand-off constraints of func")
    parser.add_argument("--models", default=None, help="folder of jenc_CORNER.lib, default the top's folder")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIB",
                        help="time this model file at that corner in place of the corner's own")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--pending", default="signoff/pending",
                        help="pending rows; a miss over the tolerance under a listed key leaves the check open")
    parser.add_argument("--scratch", default="build/checks/model_check")
    args = parser.parse_args()
    os.makedirs(args.scratch, exist_ok=True)
    models = {corner: os.path.join(args.models or args.top, f"jenc_{corner}.lib") for corner in CORNERS}
    for item in args.model:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            print(f"FAIL  model check could not run: --model {item} is not CORNER=LIB")
            return 2
        models[corner] = path

    results = {}
    try:
        pnr = os.environ.get("PNR")
        if not pnr:
            raise CheckError("PNR (the layout tool's command from tools/tools.mk) is not set")
        # Both levels' wires as sign-off extracts them, which the models were written from
        inputs = [os.path.join(args.top, "6_final.odb"), os.path.join(args.top, "6_final.signoff.spef"),
                  os.path.join(args.lane, "final.odb"), os.path.join(args.lane, "final.signoff.spef"), args.sdc]
        inputs += [models[corner] for corner in args.corners]
        missing = [path for path in inputs if not os.path.isfile(path)]
        if missing:
            raise CheckError(f"missing {' '.join(missing)}")

        # Netlists without fill, and the model's wrapper
        netlists = {}
        for level, database in (("jenc", inputs[0]), ("jenc_lane", inputs[2])):
            netlists[level] = os.path.join(args.scratch, f"{level}.v")
            run_session(pnr, "netlist", os.path.join(args.scratch, f"{level}.netlist.log"), db=database,
                        out=netlists[level])
        wrapper = os.path.join(args.scratch, "wrapper.v")
        write_wrapper(netlists["jenc"], wrapper)

        for corner in args.corners:
            flat_settings = dict(corner=corner.upper(), top_netlist=netlists["jenc"],
                                 lane_netlist=netlists["jenc_lane"], top_spef=inputs[1], lane_spef=inputs[3])
            stem = os.path.join(args.scratch, corner)

            # Clock arrival at the reference pins under the hand-off constraints
            run_session(pnr, "flat", f"{stem}.handoff.log", out=f"{stem}.handoff.txt", sdc=args.sdc, **flat_settings)
            handoff_times, _ = read_times(f"{stem}.handoff.txt")
            replaced = portable_sdc(args.sdc, handoff_times, f"{stem}.sdc")

            # Flat and model on the same constraints
            run_session(pnr, "flat", f"{stem}.flat.log", out=f"{stem}.flat.txt", sdc=f"{stem}.sdc", **flat_settings)
            run_session(pnr, "model", f"{stem}.model.log", out=f"{stem}.model.txt", sdc=f"{stem}.sdc",
                        corner=corner.upper(), lib=models[corner], wrapper=wrapper)
            flat, flat_ports = read_times(f"{stem}.flat.txt")
            model, model_ports = read_times(f"{stem}.model.txt")
            clocks = clock_ports(f"{stem}.sdc")
            rows = compare(flat, model, flat_ports, model_ports, clocks)
            if not rows:
                raise CheckError(f"{corner}: no port time to compare")
            with open(f"{stem}.compare.txt", "w") as handle:
                handle.write("what port clock transition flat_ps model_ps difference_ps\n")
                for row in rows:
                    handle.write(" ".join("---" if value is None else (f"{value:.3f}" if isinstance(value, float)
                                                                        else str(value)) for value in row) + "\n")
            results[corner] = (rows, replaced, models[corner], clocks)
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL  model check could not run: {error}")
        return 2

    failed = False
    one_sided_any = False
    print(f"{'corner':6} {'what':24} {'times':>6} {'worst ps':>9}  {'port':28} {'clock':8} {'flat ps':>9} "
          f"{'model ps':>9}")
    for corner, (rows, replaced, model_file, clocks) in results.items():
        print(f"view  {corner}: {model_file}, {replaced} port delays moved from their reference pins, required "
              f"times of the clock ports {' '.join(sorted(clocks))} not compared")
        groups = {}
        for row in rows:
            groups.setdefault(row[0], []).append(row)
        for what, members in sorted(groups.items()):
            one_sided = [row for row in members if row[6] is None]
            worst = max(members, key=lambda row: float("inf") if row[6] is None else abs(row[6]))
            bad = one_sided or abs(worst[6]) > args.tolerance_ps
            failed |= bool(bad)
            one_sided_any |= bool(one_sided)
            shown = "one side" if worst[6] is None else f"{worst[6]:9.1f}"
            flat_value = "---" if worst[4] is None else f"{worst[4]:.1f}"
            model_value = "---" if worst[5] is None else f"{worst[5]:.1f}"
            print(f"{corner:6} {what:24} {len(members):6} {shown:>9}  {worst[1]:28} {worst[2]:8} {flat_value:>9} "
                  f"{model_value:>9}  {'FAIL' if bad else 'pass'}")
    print(f"      note: tolerance {args.tolerance_ps:.1f} ps on every time; rows in {args.scratch}/CORNER.compare.txt")
    # A difference over the tolerance whose key is listed stays visible but does not stop the hand-off; a time that
    # one side lacks is never listed.
    if failed and not one_sided_any and PENDING_KEY in read_pending(args.pending):
        print(f"      listed in the pending rows as {PENDING_KEY}")
        print(f"open  model check of {' '.join(results)}: missed and listed as pending")
        return 0
    print(f"{'FAIL' if failed else 'pass'}  model check of {' '.join(results)}")
    return 1 if failed else 0


def read_pending(path):
    """Keys of the pending rows: a key, then its reason."""
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  model check: pending list {path} not found")
    return {line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")}


if __name__ == "__main__":
    sys.exit(main())
