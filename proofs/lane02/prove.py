#!/usr/bin/env python3
"""Proof that lane mutant 2 changes no output of the lane, in three parts, with the faults that each part must find.

Run from the project's root. Each part is a miter that Yosys builds and ABC's pdr decides, from any common start
of the two sides (common_start.py). The parts, and why together they cover the lane, are in the run record
"Surviving mutants of both levels", section Lane 2.

  scanner   the frozen scanner against the mutant's, with what the stager offers as shared inputs and the
            coefficient fetch read from a table that an input offers afresh each cycle: the scanner's control
            outputs are always equal, and its symbol data wherever sym_valid is 1
  lane      the frozen lane with stager and scanner cut out, against itself with the scanner's symbol data free
            wherever sym_valid is 0: every lane output, every memory pin that its model acts on, and every input
            of the stager and the scanner are equal
  stager    two frozen stagers on the same inputs, each fetching at an address of its own: their outputs stay
            equal, and equal addresses read equal coefficients

Exit 0 when every part is proved and every fault is found, 1 when a part or a fault comes out the other way,
2 when something cannot run or is left undecided."""

import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCES = ["jenc_pkg.sv", "jenc_ram_256x128.sv", "jenc_ram_256x64.sv", "jenc_regfile_128x64.sv",
           "jenc_lane_inbuf.sv", "jenc_huffman.sv", "jenc_packer.sv", "jenc_coder.sv", "jenc_lane_banks.sv",
           "jenc_lane.sv"]
SLANG = "read_slang --single-unit --compat vcs --ignore-timing --ignore-assertions"
# Undefined values, such as a read past the end of an array, read as zero on both sides alike
PREPARE = "proc; flatten; memory; setundef -zero; opt_clean"
LOWER = ("memory_map; setundef -zero; techmap; setundef -zero; opt -fast; dffunmap\n"
         "setundef -undriven -anyseq; setundef -init -zero; aigmap; opt_clean")


class ProofError(Exception):
    pass


def side(top, files, label, evert=None):
    lines = [f"read_verilog -lib {HERE}/boxes.v", f"{SLANG} --top {top} {' '.join(files)}",
             f"hierarchy -top {top}; {PREPARE}"]
    if evert:
        lines.append(f"expose -evert {evert}")
    lines.append(f"rename {top} {label}; design -stash {label}")
    return "\n".join(lines)


def miter_script(gold, gate, out):
    return "\n".join([gold, gate, "design -copy-from gold -as gold gold; design -copy-from gate -as gate gate",
                      "miter -equiv -flatten gold gate miter", "hierarchy -top miter", LOWER,
                      f"write_aiger -zinit -ascii -map {out}.map {out}.aag"])


def pair_script(top, files, out):
    return "\n".join([f"{SLANG} --top {top} {' '.join(files)}", f"hierarchy -top {top}; {PREPARE}", LOWER,
                      f"write_aiger -zinit -ascii -map {out}.map {out}.aag"])


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise ProofError(f"{' '.join(command[:2])} timed out after {timeout} s, log {log}")


def decide(stem, script, budget):
    """'proved' or 'fails in frame N' for the miter that the script writes."""
    with open(f"{stem}.ys", "w") as handle:
        handle.write(script + "\n")
    if run(["yosys", "-q", "-l", f"{stem}.yosys.log", f"{stem}.ys"], f"{stem}.yosys.out", 1200) != 0:
        raise ProofError(f"Yosys failed, log {stem}.yosys.log")
    if run([sys.executable, os.path.join(HERE, "common_start.py"), f"{stem}.aag", f"{stem}.map", f"{stem}.aig"],
           f"{stem}.start.log", 600) != 0:
        raise ProofError(f"common_start.py failed, log {stem}.start.log")
    run(["yosys-abc", "-c", f"read_aiger {stem}.aig; strash; print_stats; pdr -T {budget}"], f"{stem}.pdr.log",
        budget + 300)
    text = open(f"{stem}.pdr.log").read()
    frame = re.search(r"was asserted in frame (\d+)", text)
    if frame:
        return f"fails in frame {frame.group(1)}"
    if re.search(r"Verification of invariant with \d+ clauses was successful", text) and "Property proved" in text:
        return "proved"
    raise ProofError(f"undecided, log {stem}.pdr.log")


def patched(out, name, patches):
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))
    for patch in patches:
        with open(os.path.join(folder, "patch.log"), "a") as log:
            if subprocess.run(["patch", "-s", "-p1", "-i", os.path.abspath(patch)], cwd=folder, stdout=log,
                              stderr=subprocess.STDOUT).returncode != 0:
                raise ProofError(f"{patch} does not apply")
    return os.path.join(folder, "rtl")


def variant(source, out, old, new):
    text = open(source).read()
    if text.count(old) != 1:
        raise ProofError(f"{source}: the text to change for a fault is not found once")
    with open(out, "w") as handle:
        handle.write(text.replace(old, new))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default="build/proofs/lane02")
    parser.add_argument("--budget", type=int, default=1200, help="seconds of pdr for each miter")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    frozen = os.path.abspath("rtl")

    try:
        mutant = patched(out, "mutant", ["proofs/mutants/lane02_pending_bit24.patch"])
        busy = patched(out, "busy_toggle", ["proofs/lane02/bad_busy_toggle.patch"])
        renamed = patched(out, "renamed_busy", ["proofs/lane02/renamed_busy.patch"])
        gate_bad = variant(f"{HERE}/scanner_cut_gate.sv", f"{out}/scanner_cut_gate_bad.sv",
                           "sym_valid ? offered : other", "sym_valid ? other : offered")
        pair_bad = variant(f"{HERE}/stager_pair.sv", f"{out}/stager_pair_bad.sv",
                           "({gold_fetch_slot, gold_fetch_pos} == {gate_fetch_slot, gate_fetch_pos} && ", "(")

        def scanner(rtl):
            files = [f"{frozen}/jenc_pkg.sv", f"{rtl}/jenc_scanner.sv", f"{HERE}/scanner_env.sv"]
            return files

        def lane(cut):
            return ([f"{frozen}/{name}" for name in SOURCES]
                    + [f"{HERE}/macros_at_pins.sv", f"{HERE}/stager_cut.sv", cut])

        evert = "t:pins_* t:stager_box t:scanner_box t:junk_box"
        stager = [f"{frozen}/jenc_pkg.sv", f"{frozen}/jenc_stager.sv"]
        cases = [
            ("scanner", "proved", miter_script(side("scanner_env", scanner(frozen), "gold"),
                                               side("scanner_env", scanner(mutant), "gate"), f"{out}/scanner")),
            ("lane", "proved", miter_script(side("jenc_lane", lane(f"{HERE}/scanner_cut_gold.sv"), "gold", evert),
                                            side("jenc_lane", lane(f"{HERE}/scanner_cut_gate.sv"), "gate", evert),
                                            f"{out}/lane")),
            ("stager", "proved", pair_script("stager_pair", stager + [f"{HERE}/stager_pair.sv"], f"{out}/stager")),
            ("scanner, fault: bit 24 also turned while busy", "fails",
             miter_script(side("scanner_env", scanner(frozen), "gold"), side("scanner_env", scanner(busy), "gate"),
                          f"{out}/scanner_busy_toggle")),
            ("scanner, fault: a register without its namesake starts free", "fails",
             miter_script(side("scanner_env", scanner(frozen), "gold"), side("scanner_env", scanner(renamed), "gate"),
                          f"{out}/scanner_renamed")),
            ("lane, fault: other symbol data where sym_valid is 1", "fails",
             miter_script(side("jenc_lane", lane(f"{HERE}/scanner_cut_gold.sv"), "gold", evert),
                          side("jenc_lane", lane(gate_bad), "gate", evert), f"{out}/lane_bad")),
            ("stager, fault: coefficients compared at unequal addresses", "fails",
             pair_script("stager_pair", stager + [pair_bad], f"{out}/stager_bad")),
        ]
        status = 0
        for name, expected, script in cases:
            stem = script.rsplit(" ", 1)[1][:-len(".aag")]
            verdict = decide(stem, script, args.budget)
            good = verdict == "proved" if expected == "proved" else verdict.startswith("fails")
            print(f"{'pass' if good else 'FAIL'}  {name}: {verdict}")
            status = status or (0 if good else 1)
    except (ProofError, OSError) as error:
        print(f"FAIL  lane mutant 2 proof could not run: {error}")
        return 2
    print(f"{'pass' if status == 0 else 'FAIL'}  lane mutant 2 changes no lane output, from any common start")
    return status


if __name__ == "__main__":
    sys.exit(main())
