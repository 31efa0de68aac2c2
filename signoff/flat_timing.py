#!/usr/bin/env python3
"""Flat setup and hold of the top with its four lanes, in every mode at the slow and fast corners."""

import argparse
import os
import re
import shlex
import subprocess
import sys

import views

MODES = ("func", "lanes_off", "shift")
CORNERS = ("SS", "FF")
FIGURES = ("instances", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "internal_setup_wns", "internal_hold_wns")


def run_corner(mode, corner, lane, top, folder, pnr):
    report = os.path.join(folder, f"{mode}_{corner}.paths.txt")
    log = os.path.join(folder, f"{mode}_{corner}.log")
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORT=report,
               FLAT_LANE_NETLIST=lane.netlist, FLAT_TOP_NETLIST=top.netlist,
               FLAT_LANE_SPEF=lane.spef[corner], FLAT_TOP_SPEF=top.spef[corner],
               FLAT_PROPAGATED="1" if lane.clock_tree and top.clock_tree else "0")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(pnr) + ["signoff/flat_timing.tcl"], stdout=handle,
                                stderr=subprocess.STDOUT, env=env, timeout=1800)
    text = open(log).read()
    figures = {}
    for name, value in re.findall(r"^FLAT (\w+) (\S+)$", text, re.MULTILINE):
        figures[name] = float(value)
    missing = [name for name in FIGURES if name not in figures]
    if result.returncode != 0 or missing or not os.path.isfile(report):
        raise views.ViewError(f"{mode} {corner}: exit {result.returncode}, missing {missing}, log {log}")
    unannotated = re.search(r"(\d+) nets have no parasitics", text)
    figures["unannotated"] = int(unannotated.group(1)) if unannotated else 0
    figures["log"] = log
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scratch", default="build/checks/flat_timing")
    parser.add_argument("--routed", action="store_true", help="fail to run unless both levels are routed")
    args = parser.parse_args()
    os.makedirs(args.scratch, exist_ok=True)
    try:
        pnr = os.environ.get("PNR")
        if not pnr:
            raise views.ViewError("PNR (the layout tool's command from tools/tools.mk) is not set")
        levels = views.resolve_all(args.scratch, args.routed)
        for view in levels.values():
            print(f"view  {view.describe()}")
        results = {}
        for mode in MODES:
            for corner in CORNERS:
                results[mode, corner] = run_corner(mode, corner, levels["jenc_lane"], levels["jenc"], args.scratch,
                                                   pnr)
    except (views.ViewError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL  flat timing could not run: {error}")
        return 2

    # Port paths are left to sign-off's own run of the top. Flat, the port budgets count from a mean clock arrival
    # that takes in the lanes' registers, which sign-off's top run leaves out, so their slack here is not the
    # specification's.
    failed = False
    print(f"{'':17} {'register to register':>26}   {'all paths, ports too':>42}")
    print(f"{'mode':10} {'corner':6} {'setup ps':>12} {'hold ps':>12}   {'setup WNS':>10} {'TNS':>10} {'hold WNS':>10} "
          f"{'TNS':>10}")
    for (mode, corner), figures in results.items():
        verdict = "pass" if figures["internal_setup_wns"] >= 0 and figures["internal_hold_wns"] >= 0 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{mode:10} {corner:6} {figures['internal_setup_wns']:12.1f} {figures['internal_hold_wns']:12.1f}   "
              f"{figures['setup_wns']:10.1f} {figures['setup_tns']:10.1f} {figures['hold_wns']:10.1f} "
              f"{figures['hold_tns']:10.1f}  {verdict}")
        if figures["unannotated"]:
            print(f"      note: {figures['unannotated']} nets without parasitics, log {figures['log']}")
    print("      note: the verdict is on register-to-register paths; port paths are judged by sign-off at the top")
    stage = "routed" if all(view.routed for view in levels.values()) else "unrouted (development figure)"
    print(f"{'FAIL' if failed else 'pass'}  flat timing on {stage} views, paths in {args.scratch}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
