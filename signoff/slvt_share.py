#!/usr/bin/env python3
"""Share of SLVT instances, counted flat over the top and its four lanes."""

import argparse
import collections
import re
import sys

import netlist
import views

LIMIT_PCT = 25.0


def threshold(master):
    if netlist.is_memory(master):
        return "SRAM"
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    if not match:
        raise netlist.NetlistError(f"cell {master} has no threshold suffix")
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM cells"}[match.group(1)]


def count(module):
    """Instances of one module by threshold, tap, fill and decap cells left out."""
    counts = collections.Counter()
    for instance in module.instances:
        if instance.master == "jenc_lane" or netlist.is_physical(instance.master):
            continue
        counts[threshold(instance.master)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scratch", default="build/checks/slvt_share")
    parser.add_argument("--top-netlist", help="in place of the resolved view")
    parser.add_argument("--lane-netlist", help="in place of the resolved view")
    args = parser.parse_args()
    try:
        paths = {}
        if args.top_netlist and args.lane_netlist:
            paths = {"jenc": args.top_netlist, "jenc_lane": args.lane_netlist}
        else:
            for level, view in views.resolve_all(args.scratch).items():
                print(f"view  {view.describe()}")
                paths[level] = view.netlist
        lane_modules = netlist.parse(paths["jenc_lane"])
        top_modules = netlist.parse(paths["jenc"])
        if "jenc_lane" not in lane_modules or "jenc" not in top_modules:
            raise netlist.NetlistError("the netlists do not hold modules jenc_lane and jenc")
        lane = lane_modules["jenc_lane"]
        top = top_modules["jenc"]
        lanes = sum(1 for instance in top.instances if instance.master == "jenc_lane")
        if lanes != 4:
            raise netlist.NetlistError(f"the top holds {lanes} lanes, not 4")
        lane_counts = count(lane)
        top_counts = count(top)
    except (netlist.NetlistError, views.ViewError, OSError, KeyError) as error:
        print(f"FAIL  SLVT share could not run: {error}")
        return 2

    flat = collections.Counter(top_counts)
    for kind, number in lane_counts.items():
        flat[kind] += lanes * number
    total = sum(flat.values())
    if total == 0:
        print("FAIL  SLVT share could not run: no instance counted")
        return 2
    print(f"{'':12} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SRAM':>5} {'all':>7}")
    for label, counts in (("lane", lane_counts), ("top", top_counts), (f"flat ({lanes} lanes)", flat)):
        print(f"{label:12} {counts['SLVT']:7} {counts['LVT']:7} {counts['RVT']:7} {counts['SRAM']:5} "
              f"{sum(counts.values()):7}")
    share = 100.0 * flat["SLVT"] / total
    verdict = "pass" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  SLVT share {share:.2f}% of {total} instances, limit {LIMIT_PCT:.0f}% "
          "(tap, fill and decap cells not counted)")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
