#!/usr/bin/env python3
"""Power breakdown on a small made-up sign-off run, unchanged and with one fault at a time."""

import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "signoff", "power_breakdown.py")
ORIGINAL = "/old/signoff/jenc_lane"
CLOCK_HZ = 2.2e9

# name: (cell, kind, (internal, switching, leakage) in uW)
CELLS = {
    "clkbuf_0_clk_enc": ("BUFx4_ASAP7_75t_R", "buffer", (20.0, 30.0, 0.01)),
    "clockgate$_1": ("ICGx1_ASAP7_75t_R", "gate", (1.5, 0.5, 0.002)),
    "u_coder.u_stager.slot_q$_DFFE_PP_": ("SDFHx1_ASAP7_75t_R", "register", (1.0, 0.2, 0.001)),
    "u_coder.u_packer.word_q$_DFF_P_": ("SDFHx1_ASAP7_75t_R", "register", (1.4, 0.4, 0.001)),
    "_5_": ("INVx1_ASAP7_75t_R", "logic", (0.3, 0.2, 0.0005)),
    "_6_": ("AND2x2_ASAP7_75t_R", "logic", (0.4, 0.3, 0.0005)),
    "hold7": ("BUFx2_ASAP7_75t_R", "buffer", (0.2, 0.1, 0.0004)),
    "u_banks.u_bank0/u_macro": ("fakeram_256x128", "memory", (2930.0, 1.0, 128.9)),
    "FILLER_0_1": ("FILLER_ASAP7_75t_R", "physical", (0.0, 0.0, 0.0)),
}
# instance, pin, direction, net, is_clock
PINS = [
    ("clkbuf_0_clk_enc", "A", "input", "clk_enc", 0),
    ("clkbuf_0_clk_enc", "Y", "output", "clk_root", 0),
    ("clockgate$_1", "CLK", "input", "clk_root", 1),
    ("clockgate$_1", "ENA", "input", "enable", 0),
    ("clockgate$_1", "GCLK", "output", "gated", 0),
    ("u_coder.u_stager.slot_q$_DFFE_PP_", "CLK", "input", "gated", 1),
    ("u_coder.u_stager.slot_q$_DFFE_PP_", "D", "input", "din", 0),
    ("u_coder.u_stager.slot_q$_DFFE_PP_", "QN", "output", "slot", 0),
    ("_5_", "A", "input", "slot", 0),
    ("_5_", "Y", "output", "slot_n", 0),
    ("hold7", "A", "input", "slot_n", 0),
    ("hold7", "Y", "output", "word_d", 0),
    ("u_coder.u_packer.word_q$_DFF_P_", "CLK", "input", "clk_root", 1),
    ("u_coder.u_packer.word_q$_DFF_P_", "D", "input", "word_d", 0),
    ("u_coder.u_packer.word_q$_DFF_P_", "QN", "output", "dout", 0),
    ("_6_", "A", "input", "din", 0),
    ("_6_", "B", "input", "slot", 0),
    ("_6_", "Y", "output", "enable", 0),
    ("u_banks.u_bank0/u_macro", "clk", "input", "clk_root", 1),
    ("u_banks.u_bank0/u_macro", "ce_in", "input", "slot", 0),
    ("u_banks.u_bank0/u_macro", "we_in", "input", "din", 0),
]
PORTS = [("clk_enc", "input", "clk_enc"), ("din", "input", "din"), ("dout", "output", "dout")]
# Clock-pin readings in uW: internal, switching, leakage
QUIET = {
    "u_coder.u_stager.slot_q$_DFFE_PP_": (0.1, 0.0, 0.001),
    "u_coder.u_packer.word_q$_DFF_P_": (1.1, 0.0, 0.001),
    "u_banks.u_bank0/u_macro": (2928.0, 0.0, 128.9),
}
ACTIVITY = {
    "clk_enc": (CLOCK_HZ, 0.5), "din": (1.0e8, 0.4), "dout": (5.0e7, 0.5),
    "clkbuf_0_clk_enc.A": (CLOCK_HZ, 0.5), "clkbuf_0_clk_enc.Y": (CLOCK_HZ, 0.5),
    "clockgate$_1.CLK": (CLOCK_HZ, 0.5), "clockgate$_1.ENA": (2.0e6, 0.08), "clockgate$_1.GCLK": (1.76e8, 0.04),
    "u_banks.u_bank0.u_macro.clk": (CLOCK_HZ, 0.5), "u_banks.u_bank0.u_macro.ce_in": (8.0e7, 0.11),
    "u_banks.u_bank0.u_macro.we_in": (8.0e7, 0.04),
    "u_coder.u_stager.slot_q$_DFFE_PP_.QN": (1.0e8, 0.3), "u_coder.u_packer.word_q$_DFF_P_.QN": (4.4e7, 0.5),
}

LIBERTY = """library(test_sram) {
  voltage_unit : "1V";
  capacitive_load_unit (1,pf);
  cell(fakeram_256x128) {
    memory() {
      type : ram;
    }
    pin(clk) {
      direction : input;
      clock : true;
      internal_power() {
        rise_power(energy) {
          values ("1.331, 1.331")
        }
        fall_power(energy) {
          values ("1.331, 1.331")
        }
      }
    }
    pin(ce_in) {
      direction : input;
      timing() {
        related_pin : clk;
      }
      internal_power() {
        rise_power(energy) {
          values ("0.01, 0.01")
        }
        fall_power(energy) {
          values ("0.01, 0.01")
        }
      }
    }
    pin(we_in) {
      direction : input;
      timing() {
        related_pin : clk;
      }
    }
  }
}
"""


def tcl_name(name):
    return name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def make_case(folder, estimate=3.3, power_offset_mw=0.0, activity_extra=""):
    """A sign-off run folder, its limits, the session's readings and an idle check file."""
    run = os.path.join(folder, "run")
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    figures = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "clock": 0.0, "sequential": 0.0,
               "combinational": 0.0, "macro": 0.0}
    for name, (cell, kind, power) in CELLS.items():
        watts = [value * 1e-6 for value in power]
        rows.append("\t".join([name, cell] + [repr(value) for value in watts + [sum(watts)]]))
        for part, value in zip(("internal", "switching", "leakage"), watts):
            figures[part] += value
        group = {"buffer": "clock", "gate": "clock", "register": "sequential", "memory": "macro"}.get(kind)
        if name == "hold7":
            group = "combinational"
        figures[group or "combinational"] += sum(watts)
    figures["macro"] += estimate * 1e-3
    total = sum(figures[part] for part in ("clock", "sequential", "combinational", "macro"))
    report = {"name": "jenc_lane", "top": "jenc_lane", "figures": {
        "power_mw": total * 1e3 + power_offset_mw,
        **{f"{part}_power_mw": value * 1e3 for part, value in figures.items()}}}
    write(os.path.join(run, "report.json"), json.dumps(report, indent=1))
    write(os.path.join(run, "power", "instances.tsv"), "\n".join(rows) + "\n")
    write(os.path.join(run, "power", "clocks.log"),
          "GROUP sequential u_coder.u_stager.slot_q$_DFFE_PP_\nGROUP sequential u_coder.u_packer.word_q$_DFF_P_\n"
          "GROUP clock clkbuf_0_clk_enc\nGROUP clock clockgate$_1\nCLOCK clk_enc 9.08e-10 2\nSCRIPT FINISHED\n")
    write(os.path.join(run, "power", "macro0.lib"), LIBERTY)
    write(os.path.join(run, "power", "ports.sdc"), "")
    write(os.path.join(run, "power", "power.tcl"),
          f'set ::so::here "{ORIGINAL}/power"\n'
          f'set ::so::libs [list "/kit/cells.lib" "{ORIGINAL}/power/macro0.lib"]\n'
          f'set ::so::spef "{ORIGINAL}/parasitics/TT.spef"\n')
    lines = [f'set "::so::activity({tcl_name(name)})" {{{density:g} {duty:g}}}'
             for name, (density, duty) in ACTIVITY.items()]
    lines += ["foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {",
              "    foreach object $objects {", "    }", "}"]
    write(os.path.join(run, "activity", "activity.tcl"), "\n".join(lines) + "\n" + activity_extra)
    write(os.path.join(folder, "limits.toml"),
          f"[power]\nmacro_mw.fakeram_256x128 = {estimate}\n\n[[goal]]\nfigure = \"power_mw\"\nmax = 28.0\n")

    readings = os.path.join(folder, "readings")
    flags = {"buffer": "0 0 1 0 0 0", "gate": "1 1 0 0 0 0", "register": "1 0 0 0 0 0", "logic": "0 0 0 0 0 0",
             "memory": "0 0 0 0 1 0", "physical": "- - - - - -"}
    rows = ["instance\tcell\tis_sequential\tis_clock_gate\tis_buffer\tis_inverter\tis_memory\tis_macro\tis_block\t"
            "internal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, (cell, kind, power) in CELLS.items():
        watts = [value * 1e-6 for value in power]
        rows.append("\t".join([name, cell] + flags[kind].split() + ["0"]
                              + [repr(value) for value in watts + [sum(watts)]]))
    write(os.path.join(readings, "cells.tsv"), "\n".join(rows) + "\n")
    write(os.path.join(readings, "pins.tsv"), "instance\tpin\tdirection\tnet\tis_clock\n"
          + "".join("\t".join(map(str, row)) + "\n" for row in PINS))
    write(os.path.join(readings, "ports.tsv"), "port\tdirection\tnet\n"
          + "".join("\t".join(row) + "\n" for row in PORTS))
    write(os.path.join(readings, "quiet.tsv"), "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
          + "".join(f"{name}\t" + "\t".join(repr(value * 1e-6) for value in power + (sum(power),)) + "\n"
                    for name, power in QUIET.items()))
    write(os.path.join(readings, "session.log"),
          "BREAKDOWN layout final.odb\nBREAKDOWN registers 2 macros 1 silenced_pins 5\nBREAKDOWN done\n")
    write(os.path.join(folder, "idle.json"), json.dumps({"full": {"top": 0.007, "u_lane0": 0.0054,
                                                                  "u_lane0_sram": 0.015}}))
    return run, readings


class PowerBreakdown(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()

    def tearDown(self):
        shutil.rmtree(self.folder)

    def breakdown(self, run, readings, extra=(), env=None):
        out = os.path.join(self.folder, "breakdown.txt")
        command = [sys.executable, SCRIPT, run, os.path.join(self.folder, "limits.toml"), out,
                   "--idle", os.path.join(self.folder, "idle.json")]
        command += ["--readings", readings] if readings else []
        environment = dict(os.environ, **(env or {}))
        result = subprocess.run(command + list(extra), capture_output=True, text=True, env=environment, timeout=120)
        return result.returncode, result.stdout + result.stderr

    def test_good_run_adds_up(self):
        run, readings = make_case(self.folder)
        status, text = self.breakdown(run, readings)
        self.assertEqual(status, 0, text)
        self.assertIn("pass  power breakdown of jenc_lane", text)
        self.assertRegex(text, r"SRAM clock pins +1 +2\.9280")
        self.assertRegex(text, r"register clock pins +2 +0\.0012")
        self.assertRegex(text, r"clock gates \(ICG\) +1 +0\.0020")
        # The inverter feeds the packer through a hold buffer, and the gate's enable logic counts with the stager.
        self.assertRegex(text, r"packer +- +0\.0011 +0\.0007 +0\.0005")
        self.assertRegex(text, r"ce_in +0\.1100 .* 2\.6059")
        self.assertRegex(text, r"0\.05 to 0\.10 +1 +1 ")
        self.assertRegex(text, r"ungated registers +1 +0\.0011")
        self.assertIn("1 change in fewer than 5% of cycles, with 0.0011 mW", text)
        self.assertIn("2 of them in both, 0 only in sign-off's and 0 only in the trace", text)
        self.assertNotIn("FAIL", text)

    def test_power_that_does_not_add_up_fails(self):
        run, readings = make_case(self.folder, power_offset_mw=0.02)
        status, text = self.breakdown(run, readings)
        self.assertEqual(status, 1, text)
        self.assertIn("FAIL groups add up to power_mw", text)

    def test_wrong_estimate_fails(self):
        run, readings = make_case(self.folder)
        with open(os.path.join(self.folder, "limits.toml"), "w") as handle:
            handle.write("[power]\nmacro_mw.fakeram_256x128 = 3.0\n")
        status, text = self.breakdown(run, readings)
        self.assertEqual(status, 1, text)
        self.assertIn("FAIL groups add up to power_mw", text)

    def test_unparsed_activity_line_cannot_run(self):
        run, readings = make_case(self.folder, activity_extra='set "::so::activity(din)" {fast 0.5}\n')
        status, text = self.breakdown(run, readings)
        self.assertEqual(status, 2, text)
        self.assertIn("could not run", text)

    def test_stray_activity_line_cannot_run(self):
        run, readings = make_case(self.folder, activity_extra="puts hello\n")
        status, text = self.breakdown(run, readings)
        self.assertEqual(status, 2, text)
        self.assertIn("is no activity line", text)

    def test_pin_without_activity_cannot_run(self):
        run, readings = make_case(self.folder)
        path = os.path.join(run, "activity", "activity.tcl")
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write("".join(line for line in text.splitlines(True) if "clockgate\\$_1.ENA" not in line))
        status, text = self.breakdown(run, readings)
        self.assertEqual(status, 2, text)
        self.assertIn("no line for clockgate$_1.ENA", text)

    def test_missing_files_cannot_run(self):
        for path in ("run/power/clocks.log", "run/power/instances.tsv", "run/power/macro0.lib",
                     "readings/quiet.tsv", "readings/session.log", "idle.json", "limits.toml"):
            with self.subTest(path=path):
                run, readings = make_case(self.folder)
                os.remove(os.path.join(self.folder, path))
                status, text = self.breakdown(run, readings)
                self.assertEqual(status, 2, text)
                self.assertIn("missing file", text)

    def test_session_of_other_instances_cannot_run(self):
        run, readings = make_case(self.folder)
        for name in ("cells.tsv", "pins.tsv"):
            with open(os.path.join(readings, name)) as handle:
                text = handle.read().replace("_5_\t", "_9_\t")
            with open(os.path.join(readings, name), "w") as handle:
                handle.write(text)
        status, text = self.breakdown(run, readings)
        self.assertEqual(status, 2, text)
        self.assertIn("name different instances", text)

    def test_without_timer_cannot_run(self):
        run, _ = make_case(self.folder)
        status, text = self.breakdown(run, None, env={"PNR": ""})
        self.assertEqual(status, 2, text)
        self.assertIn("PNR", text)


if __name__ == "__main__":
    unittest.main()
