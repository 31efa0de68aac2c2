#!/usr/bin/env python3
"""Prove a mutant of the RTL equal to the frozen RTL with eqcheck (run from the project's root).

eqcheck takes a gate netlist as its candidate, so the mutant is synthesized and proved twice: the frozen
RTL against the mutant's netlist, and the mutant's RTL against the same netlist. Both must pass."""

import argparse
import os
import shutil
import subprocess
import sys

LIBRARIES = "set ::env(FLOW_HOME) {flow}; source flow/common/libraries.tcl; " \
            "puts [join [concat $asap7_ss_libs $asap7_macro_libs] \\n]"


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def open_values(folder, golden):
    """Where the reference leaves values open, synthesis may pick any of them, so an x may take any value."""
    with open(os.path.join(folder, "inputs", golden + ".findings")) as findings:
        kinds = {line.split()[0] for line in findings if line.strip()}
    return bool(kinds & {"x", "undriven", "full_case", "parallel_case"})


def job(golden, args, libraries, folder):
    lines = [
        "input_paths:",
        f"  - ['inputs/{golden}.v', 'inputs/{golden}.v.boxes']",
        f"  - ['inputs/netlist.v', 'inputs/{golden}.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libraries) + "]",
        "mode: reset",
        "reset: {" + ", ".join(args.reset) + "}",
        f"reset_cycles: {args.reset_cycles}",
        "coarse_cells: true",
        "golden_x: " + (args.golden_x if args.golden_x != "auto"
                        else "dont_care" if open_values(folder, golden) else "free"),
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
    ]
    if args.constants:
        lines.append("constants: {" + ", ".join(args.constants) + "}")
    lines += args.key
    lines += [
        "hints: ['inputs/stages']",
        f"report_json: 'report_{golden}.json'",
        f"log_file: 'eqcheck_{golden}.log'",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", help="name of a patch in proofs/mutants")
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="sources below rtl/, in order")
    parser.add_argument("--extra", nargs="*", default=[], help="sources outside rtl/, for both sides")
    parser.add_argument("--param", nargs="*", default=[], help="NAME=VALUE for the mutant's top only")
    parser.add_argument("--blackbox", nargs="*", default=[])
    parser.add_argument("--clock", nargs="+", default=["clk"])
    parser.add_argument("--reset", nargs="+", default=["rst_n: 0"])
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--constants", nargs="*", default=[])
    parser.add_argument("--key", nargs="*", default=[], help="more job lines, as 'key: value'")
    parser.add_argument("--golden-x", choices=["auto", "free", "dont_care"], default="auto",
                        help="auto: dont_care where the reference's findings name open values")
    parser.add_argument("--work", default="build/proofs/eqcheck")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    # eqcheck refuses links and inputs in its own folder, so the real folder is used and inputs lie below it
    folder = os.path.realpath(os.path.join(args.work, args.mutant))
    shutil.rmtree(folder, ignore_errors=True)
    inputs = os.path.join(folder, "inputs")
    os.makedirs(inputs)

    # Mutant sources
    mutant_rtl = os.path.join(folder, "rtl_mutant")
    shutil.copytree("rtl", os.path.join(mutant_rtl, "rtl"))
    patch = os.path.abspath(os.path.join("proofs", "mutants", args.mutant + ".patch"))
    if run(["patch", "-p1", "-i", patch], os.path.join(folder, "patch.log"), cwd=mutant_rtl) != 0:
        print("patch did not apply")
        return 5

    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    libraries = subprocess.run(["tclsh"], input=LIBRARIES.format(flow=flow), capture_output=True, text=True,
                               check=True).stdout.split()
    library_flags = [word for lib in libraries for word in ("--lib", lib)]
    box_flags = [word for box in args.blackbox for word in ("--blackbox", box)]
    frozen_files = [os.path.join("rtl", name) for name in args.files] + args.extra
    mutant_files = [os.path.join(mutant_rtl, "rtl", name) for name in args.files] + args.extra
    params = [word for setting in args.param for word in ("-G", setting)]

    # References and the mutant's netlist
    steps = [
        (["gatesyn", "ref", "--top", args.top] + library_flags + box_flags
         + ["--findings", os.path.join(inputs, "frozen.findings"), "-o", os.path.join(inputs, "frozen.v")]
         + frozen_files, "ref_frozen.log"),
        (["gatesyn", "ref", "--top", args.top] + params + library_flags + box_flags
         + ["--findings", os.path.join(inputs, "mutant.findings"), "-o", os.path.join(inputs, "mutant.v")]
         + mutant_files, "ref_mutant.log"),
        (["gatesyn", "--top", args.top] + params + library_flags + box_flags
         + ["--same-polarity", "--registers", "keep", "--provable", "--period", "1000",
            "--threads", str(args.threads), "--stages", os.path.join(inputs, "stages"),
            "-o", os.path.join(inputs, "netlist.v")] + mutant_files, "synth_mutant.log"),
    ]
    for command, log in steps:
        if run(command, os.path.join(folder, log)) != 0:
            print(f"{log}: failed")
            return 5

    # Both legs
    status = 0
    for golden in ("frozen", "mutant"):
        with open(os.path.join(folder, f"job_{golden}.yaml"), "w") as handle:
            handle.write(job(golden, args, libraries, folder))
        code = run(["eqcheck", "--config", f"job_{golden}.yaml"], os.path.join(folder, f"run_{golden}.log"),
                   cwd=folder)
        verdict = ""
        with open(os.path.join(folder, f"run_{golden}.log")) as handle:
            for line in handle:
                if "Verdict:" in line:
                    verdict = line.split("Verdict:", 1)[1].strip()
        print(f"{args.mutant} {golden} RTL against the mutant's netlist: exit {code}: {verdict}")
        status = status or code
        if code != 0:
            break
    return status


if __name__ == "__main__":
    sys.exit(main())
