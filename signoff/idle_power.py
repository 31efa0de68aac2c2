#!/usr/bin/env python3
"""Idle standard-cell power against full load, from the workload run on the layout's netlists."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

import activity
import netlist
import scan_shift
import views

LIMIT_PCT = 15.0
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
ICG_MODEL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
# The idle window opens this long after the last output word, so that the root gates' activity counters
# have run out.
IDLE_SETTLE_NS = 100
IDLE_MIN_NS = 100
# As sign-off asks of its own workload run
MIN_PIN_SHARE = 0.95


class PowerError(Exception):
    pass


def figures(text):
    return {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)", text, re.MULTILINE)}


def run(command, log, env=None, timeout=3600, strict=True):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=timeout)
    text = open(log).read()
    if strict and result.returncode != 0:
        raise PowerError(f"{' '.join(command[:2])} ended with exit {result.returncode}, log {log}")
    return text


def workload_arguments():
    """The workload run's plusargs, with clk_enc at the design file's period as sign-off runs it. Without it the
    bench runs its own default of 1.0 ns."""
    design = json.load(open("designs/jenc.json"))
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_enc"]
    if len(periods) != 1:
        raise PowerError("designs/jenc.json gives no single period for clk_enc")
    return ["+test=workload", f"+period_ns={periods[0]}"]


def rtl_windows(scratch, simulator):
    """Stream start and end of the workload run on the RTL, which the netlist runs must repeat."""
    design = json.load(open("designs/jenc.json"))
    files = [os.path.abspath(path) for path in design["files"]]
    files += [os.path.abspath(path) for path in scan_shift.MACRO_MODELS]
    files.append(os.path.join(netlist.PLATFORM, "verilog", "stdcell", ICG_MODEL))
    files += [os.path.abspath(path) for path in design["bench"]["files"]]
    filelist = os.path.join(scratch, "rtl.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join(files) + "\n")
    # Only the window is taken from this run, so its exit status is not judged here; the netlist runs must pass
    # and repeat the window.
    text = run([simulator, filelist, design["bench"]["top"], *workload_arguments()], os.path.join(scratch, "rtl.log"),
               strict=False)
    found = figures(text)
    if "BENCH PASS" not in text or "stream_start_ns" not in found or "stream_end_ns" not in found:
        raise PowerError("the workload run on the RTL gave no pass or no stream window")
    return found["stream_start_ns"], found["stream_end_ns"]


def power_run(name, saif_net, view_lane, view_top, graphs, pnr, scratch):
    duration, scopes = activity.read(saif_net)
    saif_pins = os.path.join(scratch, f"{name}.pins.saif")
    share = activity.write_pin_saif(saif_pins, duration, scopes, "jenc_tb/dut", graphs["top"], graphs["lane"])
    instances = os.path.join(scratch, f"{name}.instances.txt")
    env = dict(os.environ, POWER_TOP_NETLIST=view_top.netlist, POWER_LANE_NETLIST=view_lane.netlist,
               POWER_TOP_SPEF=view_top.spef["TT"], POWER_LANE_SPEF=view_lane.spef["TT"],
               POWER_PROPAGATED="1" if view_top.clock_tree and view_lane.clock_tree else "0", POWER_SCOPE="jenc_tb/dut",
               POWER_SAIF=saif_pins, POWER_INSTANCES=instances)
    text = run(shlex.split(pnr) + ["signoff/power_report.tcl"], os.path.join(scratch, f"{name}.power.log"), env)
    annotated = re.search(r"^saif\s+(\d+)\s*$", text, re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.MULTILINE)
    leaves = re.search(r"^POWER leaves (\d+)", text, re.MULTILINE)
    if not (annotated and unannotated and leaves) or not os.path.isfile(instances):
        raise PowerError(f"the power report of {name} is incomplete")
    pins = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    if pins < MIN_PIN_SHARE:
        raise PowerError(f"the {name} run gives activity to {pins:.1%} of the pins, under {MIN_PIN_SHARE:.0%}")

    # Per instance, standard cells and SRAMs apart
    sums = {"top": 0.0, "top_sram": 0.0}
    sums.update({lane: 0.0 for lane in LANES})
    sums.update({f"{lane}_sram": 0.0 for lane in LANES})
    rows = 0
    for line in open(instances):
        words = line.split()
        if len(words) != 5 or not re.match(r"^[0-9.]+e[-+]\d+$", words[3]):
            continue
        total = float(words[3])
        level, _, rest = words[4].partition("/")
        if level not in LANES:
            level, rest = "top", words[4]
        memories = graphs["lane_srams"] if level in LANES else graphs["top_srams"]
        sram = activity.unescape(rest) in memories
        sums[level + ("_sram" if sram else "")] += total
        rows += 1
    if rows != int(leaves.group(1)):
        raise PowerError(f"{rows} instance rows read in {instances}, {leaves.group(1)} expected")
    return {"duration_ns": duration / 1000.0, "net_share": share, "pin_share": pins, "watts": sums,
            "scopes": scopes}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scratch", default="build/checks/idle_power")
    parser.add_argument("--top-netlist", help="in place of the top's resolved netlist, with its parasitics")
    args = parser.parse_args()
    scratch = os.path.abspath(args.scratch)
    os.makedirs(scratch, exist_ok=True)
    simulator = os.environ.get("SIMULATOR", "tools/simulate.sh")
    activity_simulator = os.environ.get("SIMULATOR_ACTIVITY", "tools/sim_activity.sh")
    try:
        pnr = os.environ.get("PNR")
        if not pnr:
            raise PowerError("PNR (the layout tool's command from tools/tools.mk) is not set")
        levels = views.resolve_all(args.scratch)
        for view in levels.values():
            print(f"view  {view.describe()}")
        lane_view, top_view = levels["jenc_lane"], levels["jenc"]
        if args.top_netlist:
            top_view.netlist = args.top_netlist
            print(f"view  jenc: netlist replaced by {args.top_netlist}")
        directions = netlist.lef_directions()
        lane = netlist.parse(lane_view.netlist).get("jenc_lane")
        top = netlist.parse(top_view.netlist).get("jenc")
        if lane is None or top is None:
            raise PowerError("the netlists do not hold modules jenc_lane and jenc")
        graphs = {"lane": netlist.Graph(lane, directions),
                  "top": netlist.Graph(top, directions, {"jenc_lane": lane}),
                  "lane_srams": {item.name for item in lane.instances if netlist.is_memory(item.master)},
                  "top_srams": {item.name for item in top.instances if netlist.is_memory(item.master)}}

        # Windows from the RTL run, then both netlist runs side by side
        start_ns, end_ns = rtl_windows(scratch, simulator)
        idle_ns = end_ns + IDLE_SETTLE_NS
        physical = {instance.master for module in (lane, top) for instance in module.instances
                    if netlist.is_physical(instance.master)}
        files = [scan_shift.cell_models(scratch, physical)]
        files += [os.path.abspath(path) for path in scan_shift.MACRO_MODELS]
        files += [os.path.abspath(lane_view.netlist), os.path.abspath(top_view.netlist)]
        files += [os.path.abspath(path) for path in json.load(open("designs/jenc.json"))["bench"]["files"]]
        filelist = os.path.join(scratch, "netlist.f")
        with open(filelist, "w") as handle:
            handle.write("\n".join(files) + "\n")
        windows = {"full": start_ns, "idle": idle_ns}
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {name: pool.submit(run, [activity_simulator, filelist, "jenc_tb",
                                            os.path.join(scratch, f"{name}.saif"), "jenc_tb.dut",
                                            str(from_ns * 1000), *workload_arguments()],
                                      os.path.join(scratch, f"{name}.sim.log"))
                    for name, from_ns in windows.items()}
            logs = {name: job.result() for name, job in jobs.items()}
        for name, text in logs.items():
            found = figures(text)
            if "BENCH PASS" not in text or (found.get("stream_start_ns"), found.get("stream_end_ns")) != (start_ns,
                                                                                                          end_ns):
                raise PowerError(f"the {name} run on the netlists did not pass or moved the stream window")

        results = {name: power_run(name, os.path.join(scratch, f"{name}.saif"), lane_view, top_view, graphs, pnr,
                                   scratch) for name in windows}

        # The idle window must see the lanes out of reset with their root clocks stopped
        idle = results["idle"]
        if idle["duration_ns"] < IDLE_MIN_NS:
            raise PowerError(f"the idle window is only {idle['duration_ns']:.0f} ns")
        for lane_name in LANES:
            scope = f"jenc_tb/dut/{lane_name}"
            clock = activity.net_values(idle["scopes"], scope, "clk_enc")
            reset = activity.net_values(idle["scopes"], scope, "rst_n")
            if clock[3] != 0 or reset[1] != int(idle["duration_ns"] * 1000):
                raise PowerError(f"{lane_name} is not idle with power on in the idle window "
                                 f"(clock toggles {clock[3]}, reset high {reset[1]} ps)")
    except (PowerError, activity.ActivityError, netlist.NetlistError, views.ViewError,
            subprocess.TimeoutExpired, OSError, KeyError) as error:
        print(f"FAIL  idle power could not run: {error}")
        return 2

    tail_ns = results["full"]["duration_ns"] - (end_ns - start_ns)
    print(f"windows: full load from {start_ns} ns to the end of the run ({results['full']['duration_ns']:.0f} ns, "
          f"of which the last {tail_ns:.0f} ns follow the last word), idle from {idle_ns} ns "
          f"({results['idle']['duration_ns']:.0f} ns)")
    print(f"{'window':8} {'top mW':>8} {'lanes mW':>9} {'std cells mW':>13} {'SRAM mW':>8} {'nets':>6} {'pins':>6}")
    standard = {}
    for name, result in results.items():
        watts = result["watts"]
        lanes = sum(watts[lane] for lane in LANES)
        srams = watts["top_sram"] + sum(watts[f"{lane}_sram"] for lane in LANES)
        standard[name] = watts["top"] + lanes
        print(f"{name:8} {watts['top'] * 1e3:8.3f} {lanes * 1e3:9.3f} {standard[name] * 1e3:13.3f} "
              f"{srams * 1e3:8.3f} {result['net_share'] * 100:5.1f}% {result['pin_share'] * 100:5.1f}%")
    summary = {name: {key: value for key, value in result["watts"].items()} for name, result in results.items()}
    with open(os.path.join(scratch, "power.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    if standard["full"] <= 0:
        print("FAIL  idle power could not run: no full-load power")
        return 2
    share = 100.0 * standard["idle"] / standard["full"]
    verdict = "pass" if share <= LIMIT_PCT else "FAIL"
    stage = "routed" if all(view.routed for view in levels.values()) else "unrouted (development figure)"
    print(f"{verdict}  idle standard-cell power {share:.2f}% of full load, limit {LIMIT_PCT:.0f}%; SRAM power "
          f"left out of both; typical corner, {stage} views")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
