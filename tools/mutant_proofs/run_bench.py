#!/usr/bin/env python3
"""Run every bench run of a level, with the rule checkers bound in, on the RTL or a copy of it."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ICG_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
FAILURE = re.compile(r"BENCH FAIL|\$error|[Aa]ssertion|CHECK FAILED|%Error")


def file_list(design, rtl_dir, root, extra):
    files = []
    for path in design["files"] + design["bench"]["files"] + extra:
        if path.startswith("rtl/"):
            files.append(os.path.join(rtl_dir, path[len("rtl/"):]))
        else:
            files.append(os.path.join(root, path))
    macros = os.path.join(rtl_dir, "macros")
    files += sorted(os.path.join(macros, name) for name in os.listdir(macros) if name.endswith(".sv"))
    files.append(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), ICG_MODEL))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/jenc.json")
    parser.add_argument("--rtl", default="rtl", help="folder that holds the RTL to run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", help="clk_enc period; default: the design file's, as sign-off runs it")
    parser.add_argument("--with", dest="extra", nargs="*", default=["tb/jenc_rules.sv"],
                        help="bench files beyond the design's list")
    args = parser.parse_args()

    root = os.getcwd()
    design = json.load(open(args.design))
    if args.period_ns is None:
        args.period_ns = str(next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_enc"))
    os.makedirs(args.out, exist_ok=True)
    filelist = os.path.join(args.out, "files.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join(file_list(design, os.path.abspath(args.rtl), root, args.extra)) + "\n")

    failed = 0
    total = 0.0
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = os.path.join(args.out, name + ".log")
        command = ["tools/simulate.sh", filelist, design["bench"]["top"]] + plusargs.split() + [
            "+period_ns=" + args.period_ns]
        start = time.time()
        result = subprocess.run(command, capture_output=True, text=True)
        seconds = time.time() - start
        total += seconds
        output = result.stdout + result.stderr
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n" + output)
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        passed = result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" and not any(
            FAILURE.search(line) for line in output.splitlines())
        first = next((line.strip() for line in output.splitlines() if FAILURE.search(line)), "")
        print(f"{'pass' if passed else 'FAIL'}  {name:<20} {seconds:5.1f} s  {first[:160]}")
        failed += 0 if passed else 1
    print(f"{len(design['bench']['plusargs']) - failed} passed, {failed} failed, {total:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
