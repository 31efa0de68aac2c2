#!/usr/bin/env python3
"""Spare and decap check on a small made-up lane and a metal-only change of it, good and with one fault at a
time."""

import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "signoff", "spares_decaps.py")
sys.path.insert(0, os.path.join(ROOT, "signoff"))

from spares_decaps import MIX  # noqa: E402

STAGES = ["5_1_decaps", "5_2_route", "6_1_fill", "final"]
SITE = 54
ROW_HEIGHT = 270
ROW_START = 540
ROW_SITES = 740
ROWS = 32
# Cell widths in DEF units, from the kit's LEF
WIDTH = {"TAPCELL": 108, "DFFHQNx1": 1080, "NAND2xp33": 216, "INVx1": 162, "AND2x2": 324, "BUFx2": 270,
         "ICGx1": 972, "DECAPx1": 216, "DECAPx2": 324, "DECAPx4": 540, "FILLERxp5": 54, "TIEHIx1": 162,
         "TIELOx1": 162, "NOR2xp33": 216, "OR2x2": 324, "XOR2xp5": 486, "AOI22xp33": 324, "OAI22xp33": 324,
         "DFFASRHQNx1": 1404}
LOGIC_PATTERN = ["DFFHQNx1", "NAND2xp33", "INVx1", "AND2x2", "DFFHQNx1", "DECAPx4", "NAND2xp33", "DFFHQNx1"]


def row_y(row):
    return ROW_START + ROW_HEIGHT * row


def rewire(text, cell, pin, net):
    """Moves a pin from the net it is on, if any, to the given net, which is made if missing."""
    text = text.replace(f" ( {cell} {pin} )", "", 1)
    if f"    - {net} " in text:
        return text.replace(f"    - {net} ", f"    - {net} ( {cell} {pin} ) ", 1)
    return text.replace("END NETS", f"    - {net} ( {cell} {pin} ) ;\nEND NETS", 1)


class Lane:
    """A lane of 32 rows, 40 um wide: two spare clusters in row 16, eleven clock buffers each with a decap to
    its right, one clock gate packed between flops, and logic, decaps and fill in the rest."""

    def __init__(self):
        self.cells = {}
        self.rows = {row: [] for row in range(ROWS)}
        self.nets = {}
        self.clock_nets = set()
        self.decap_count = 0

    def place(self, name, master, row, x, status="PLACED"):
        self.cells[name] = (f"{master}_ASAP7_75t_R", x, row_y(row), "N" if row % 2 == 0 else "FS", status)
        self.rows[row].append((x, x + WIDTH[master]))

    def decap(self, kind, master, row, x):
        self.decap_count += 1
        name = f"decap_{kind}_{self.decap_count}"
        self.place(name, master, row, x, "FIXED")
        return name

    def build(self):
        for row in range(ROWS):
            self.place(f"TAP_{row}", "TAPCELL", row, ROW_START, "FIXED")

        # Spare clusters
        for cluster, start in (("01", 7020), ("02", 27000)):
            tag = f"spare_jenc_lane_c{cluster}"
            hi, lo = [], []
            x = start
            for kind, (count, master, ties) in MIX.items():
                for index in range(1, count + 1):
                    name = f"{tag}_{kind}_{index}"
                    self.place(name, master, 16, x, "FIXED")
                    x += WIDTH[master]
                    for pin, tie in ties.items():
                        (hi if tie == "hi" else lo).append((name, pin))
            self.nets[f"{tag}_hi"] = [(f"{tag}_tiehi_1", "H")] + hi
            self.nets[f"{tag}_lo"] = [(f"{tag}_tielo_1", "L")] + lo

        # Clock buffers, each between a flop and its decap
        self.nets["clk"] = [("PIN", "clk")]
        self.clock_nets.add("clk")
        for index in range(11):
            row = 2 + 2 * index
            x = 5022 + 2970 * index
            self.place(f"clkflop_{index}", "DFFHQNx1", row, x - WIDTH["DFFHQNx1"])
            self.place(f"clkbuf_{index}", "BUFx2", row, x)
            self.decap("clk", "DECAPx2", row, x + WIDTH["BUFx2"])
            self.nets["clk"].append((f"clkbuf_{index}", "A"))
            self.nets[f"clk_{index}"] = [(f"clkbuf_{index}", "Y"), (f"clkflop_{index}", "CLK")]
            self.clock_nets.add(f"clk_{index}")

        # Clock gate with flops on both sides
        x = 19980
        self.place("gateflop_0", "DFFHQNx1", 26, x - WIDTH["DFFHQNx1"])
        self.place("icg_0", "ICGx1", 26, x)
        self.place("gateflop_1", "DFFHQNx1", 26, x + WIDTH["ICGx1"])

        # Logic, decaps and fill in what is left of each row
        logic = 0
        for row in range(ROWS):
            used = sorted(self.rows[row])
            cursor = ROW_START
            gaps = []
            for start, end in used + [(ROW_START + SITE * ROW_SITES, 0)]:
                if start > cursor:
                    gaps.append((cursor, start))
                cursor = max(cursor, end)
            for start, end in gaps:
                x = start
                step = 0
                while True:
                    master = LOGIC_PATTERN[(row + step) % len(LOGIC_PATTERN)]
                    if x + WIDTH[master] > end:
                        break
                    if master.startswith("DECAP"):
                        self.decap("row", master, row, x)
                    else:
                        self.place(f"u_logic_{logic}", master, row, x)
                        logic += 1
                    x += WIDTH[master]
                    step += 1
                while x + WIDTH["DECAPx1"] <= end:
                    self.decap("row", "DECAPx1", row, x)
                    x += WIDTH["DECAPx1"]
                while x < end:
                    self.place(f"FILLER_{row}_{x}", "FILLERxp5", row, x, "PLACED")
                    x += SITE
        self.nets["n_0"] = [("u_logic_0", "QN"), ("u_logic_1", "A")]
        return self

    def text(self, stage):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN jenc_lane ;",
                 "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 41040 9720 ) ;"]
        for row in range(ROWS):
            lines.append(f"ROW ROW_{row} asap7sc7p5t {ROW_START} {row_y(row)} {'N' if row % 2 == 0 else 'FS'} "
                         f"DO {ROW_SITES} BY 1 STEP {SITE} 0 ;")
        cells = {name: cell for name, cell in self.cells.items()
                 if stage in ("6_1_fill", "final") or not name.startswith("FILLER")}
        lines.append(f"COMPONENTS {len(cells)} ;")
        for name, (master, x, y, orientation, status) in cells.items():
            lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orientation} ;")
        lines.append("END COMPONENTS")
        lines += ["PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;", "END PINS"]
        lines += ["SPECIALNETS 2 ;", "    - VDD ( * VDD ) + USE POWER ;", "    - VSS ( * VSS ) + USE GROUND ;",
                  "END SPECIALNETS"]
        lines.append(f"NETS {len(self.nets)} ;")
        for name, members in self.nets.items():
            use = " + USE CLOCK" if name in self.clock_nets else ""
            lines.append(f"    - {name} " + " ".join(f"( {a} {b} )" for a, b in members) + f"{use} ;")
        lines += ["END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"


class SparesDecapsTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.lane = Lane().build()
        cls.good = {stage: cls.lane.text(stage) for stage in STAGES}

    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="spares_decaps_")
        self.texts = dict(self.good)
        # A metal-only change of final: one NAND2 of cluster 01 drives a new net from n_0, its B left on the tie
        self.eco = rewire(rewire(self.good["final"], "spare_jenc_lane_c01_nand2_1", "A", "n_0"),
                          "spare_jenc_lane_c01_nand2_1", "Y", "eco_out")
        self.used = self.good_used()

    @staticmethod
    def good_used():
        return ["# spares of the change", "used spare_jenc_lane_c01_nand2_1 nand2 NAND2xp33_ASAP7_75t_R "
                "A=n_0 B=spare_jenc_lane_c01_hi Y=eco_out"]

    def tearDown(self):
        shutil.rmtree(self.folder)

    def edit(self, stages, old, new):
        for stage in stages:
            self.assertIn(old, self.texts[stage], f"{stage}: {old!r} not in the good DEF")
            self.texts[stage] = self.texts[stage].replace(old, new, 1)

    def run_check(self, stages=None, extra=(), eco=False):
        for stage, text in self.texts.items():
            with open(os.path.join(self.folder, f"{stage}.def"), "w") as handle:
                handle.write(text)
        judged = os.path.join(self.folder, "final.def")
        stage_arguments = [f"{stage}={os.path.join(self.folder, stage + '.def')}" for stage in stages or STAGES]
        # The change lies in a folder of its own, beside its list, and takes the earlier stages from the release
        if eco:
            os.makedirs(os.path.join(self.folder, "eco"), exist_ok=True)
            judged = os.path.join(self.folder, "eco", "final.def")
            with open(judged, "w") as handle:
                handle.write(self.eco)
            used = os.path.join(self.folder, "eco", "eco_spares.txt")
            with open(used, "w") as handle:
                handle.write("\n".join(self.used) + "\n")
            stage_arguments = list(stages or STAGES) + [f"eco={judged}"]
            extra = ["--used", used, "--stages-from", self.folder] + list(extra)
        arguments = [sys.executable, SCRIPT, "--level", "jenc_lane", "--def", judged,
                     "--report", os.path.join(self.folder, "report.txt")]
        for item in stage_arguments:
            arguments += ["--stage", item]
        result = subprocess.run(arguments + list(extra), capture_output=True, text=True, cwd=ROOT)
        with open(os.path.join(self.folder, "report.txt")) as handle:
            report = handle.read()
        return result.returncode, result.stdout, report

    def assert_fails(self, item, *phrases, stages=None, eco=False):
        code, stdout, report = self.run_check(stages, eco=eco)
        self.assertEqual(code, 1, report)
        self.assertIn(f"FAIL  {item}", stdout, report)
        for phrase in phrases:
            self.assertIn(phrase, report)
        return report

    def test_good_lane_passes(self):
        code, stdout, report = self.run_check()
        self.assertEqual(code, 0, report)
        self.assertIn("SPARES DECAPS PASS jenc_lane", stdout)
        self.assertIn("32 spares in 2 clusters", report)
        self.assertIn("11 of 12 (91.7%)", report)
        self.assertIn("icg_0 (ICGx1_ASAP7_75t_R) at (19.980, 7.560): abutted on both sides by logic", report)

    def test_cluster_past_99_passes(self):
        # The flow numbers clusters from c01 with at least two digits, so the hundredth is c100.
        for stage in STAGES:
            self.texts[stage] = self.texts[stage].replace("spare_jenc_lane_c02_", "spare_jenc_lane_c100_")
        code, stdout, report = self.run_check()
        self.assertEqual(code, 0, report)
        self.assertIn("32 spares in 2 clusters", report)

    def test_cluster_with_one_digit_is_a_stray(self):
        for stage in STAGES:
            self.texts[stage] = self.texts[stage].replace("spare_jenc_lane_c02_", "spare_jenc_lane_c2_")
        self.assert_fails("spare mix", "spare_jenc_lane_c2_nand2_1 (NAND2xp33_ASAP7_75t_R) is named as a spare but "
                          "is none of the mix")

    def test_spare_input_on_rail(self):
        self.edit(["final"], " ( spare_jenc_lane_c01_nand2_1 A )", "")
        self.edit(["final"], "( * VSS )", "( * VSS ) ( spare_jenc_lane_c01_nand2_1 A )")
        self.assert_fails("spare ties", "spare_jenc_lane_c01_nand2_1 A is on VSS, expected spare_jenc_lane_c01_hi")

    def test_spare_input_open(self):
        self.edit(["final"], " ( spare_jenc_lane_c02_dff_1 CLK )", "")
        self.assert_fails("spare ties", "spare_jenc_lane_c02_dff_1 CLK is on no net, expected spare_jenc_lane_c02_lo")

    def test_spare_input_on_wrong_tie(self):
        self.edit(["final"], " ( spare_jenc_lane_c01_dffasr_1 RESETN )", "")
        self.edit(["final"], "( spare_jenc_lane_c01_tielo_1 L )",
                  "( spare_jenc_lane_c01_tielo_1 L ) ( spare_jenc_lane_c01_dffasr_1 RESETN )")
        self.assert_fails("spare ties", "spare_jenc_lane_c01_dffasr_1 RESETN is on spare_jenc_lane_c01_lo, "
                          "expected spare_jenc_lane_c01_hi")

    def test_spare_output_on_net(self):
        self.edit(["final"], "( u_logic_1 A )", "( u_logic_1 A ) ( spare_jenc_lane_c02_inv_2 Y )")
        self.assert_fails("spare ties", "spare_jenc_lane_c02_inv_2 Y is on n_0, expected open")

    def test_foreign_pin_on_tie_net(self):
        self.edit(["final"], "( spare_jenc_lane_c02_tiehi_1 H )", "( spare_jenc_lane_c02_tiehi_1 H ) ( u_logic_5 A )")
        self.assert_fails("spare ties", "spare_jenc_lane_c02_hi holds u_logic_5 A, which is no spare of "
                          "spare_jenc_lane_c02")

    def test_tie_cell_added_by_repair(self):
        # As a repair that splits tie fan-out leaves it: a new tie cell named after the load
        self.edit(["final"], " ( spare_jenc_lane_c01_and2_1 A )", "")
        self.edit(["final"], "END COMPONENTS", "    - spare_jenc_lane_c01_and2_1_77 TIEHIx1_ASAP7_75t_R "
                  "+ PLACED ( 6858 4860 ) N ;\nEND COMPONENTS")
        self.edit(["final"], "END NETS", "    - net77 ( spare_jenc_lane_c01_and2_1_77 H ) "
                  "( spare_jenc_lane_c01_and2_1 A ) ;\nEND NETS")
        report = self.assert_fails("spare mix", "spare_jenc_lane_c01_and2_1_77 (TIEHIx1_ASAP7_75t_R) is named as a "
                                   "spare but is none of the mix")
        self.assertIn("spare_jenc_lane_c01_and2_1 A is on net77, expected spare_jenc_lane_c01_hi", report)

    def test_spare_removed_from_cluster(self):
        line = re.search(r"    - spare_jenc_lane_c02_xor2_1 .*\n", self.texts["final"]).group(0)
        self.edit(["final"], line, "")
        self.edit(["final"], " ( spare_jenc_lane_c02_xor2_1 A )", "")
        self.edit(["final"], " ( spare_jenc_lane_c02_xor2_1 B )", "")
        self.assert_fails("spare mix", "spare_jenc_lane_c02 holds xor2 none, expected [1]")

    def test_spare_of_wrong_master(self):
        self.edit(["final"], "spare_jenc_lane_c01_buf_1 BUFx2_ASAP7_75t_R",
                  "spare_jenc_lane_c01_buf_1 BUFx2_ASAP7_75t_L")
        self.assert_fails("spare mix", "spare_jenc_lane_c01_buf_1 is a BUFx2_ASAP7_75t_L, expected BUFx2_ASAP7_75t_R")

    def test_spare_not_fixed(self):
        self.edit(["final"], "spare_jenc_lane_c02_nor2_2 NOR2xp33_ASAP7_75t_R + FIXED",
                  "spare_jenc_lane_c02_nor2_2 NOR2xp33_ASAP7_75t_R + PLACED")
        self.assert_fails("spare mix", "spare_jenc_lane_c02_nor2_2 is PLACED, not FIXED")

    def test_logic_out_of_reach(self):
        self.edit(["final"], "END COMPONENTS", "    - u_far INVx1_ASAP7_75t_R + PLACED ( 60000 540 ) N ;\n"
                  "END COMPONENTS")
        self.assert_fails("spare reach",
                          "worst u_far (INVx1_ASAP7_75t_R) at 32.055 um from spare_jenc_lane_c02_dffasr_1")

    def test_spare_area_over_share(self):
        # Most logic taken out: the spares then hold more than 2% of the cell area
        text = self.texts["final"]
        kept = re.sub(r"    - u_logic_(\d*[1-9]) .*\n", "", text)
        self.texts["final"] = kept.replace("( u_logic_1 A )", "")
        report = self.assert_fails("spare area share")
        self.assertRegex(report, r"FAIL  spare area share +\d+\.\d+%, spares 3\.27 um2")

    def test_decap_added_after_routing(self):
        self.edit(["final"], "END COMPONENTS", "    - decap_row_9999 DECAPx1_ASAP7_75t_R + FIXED ( 60000 540 ) N ;\n"
                  "END COMPONENTS")
        self.assert_fails("decaps by stage", "decap_row_9999 DECAPx1_ASAP7_75t_R at (60.000, 0.540) N in final "
                          "is not in 5_1_decaps", "final holds ")

    def test_decap_count_grows(self):
        line = re.search(r"    - decap_row_\d+ .*\n", self.texts["5_2_route"]).group(0)
        self.edit(["5_2_route", "6_1_fill", "final"], line, "")
        self.edit(["final"], "END COMPONENTS", line + "END COMPONENTS")
        report = self.assert_fails("decaps by stage", "more than 6_1_fill")
        self.assertNotIn("is not in 5_1_decaps", report)

    def test_decap_moved(self):
        self.edit(["final"], "decap_clk_1 DECAPx2_ASAP7_75t_R + FIXED ( 5292 1080 ) N",
                  "decap_clk_1 DECAPx2_ASAP7_75t_R + FIXED ( 5346 1080 ) N")
        self.assert_fails("decaps by stage", "decap_clk_1 DECAPx2_ASAP7_75t_R at (5.346, 1.080) N in final was "
                          "DECAPx2_ASAP7_75t_R at (5.292, 1.080) N in 5_1_decaps")

    def test_no_decap_in_final(self):
        self.texts["final"] = re.sub(r"    - decap_\w+ .*\n", "", self.texts["final"])
        self.assert_fails("decaps by stage", "final holds no decap")

    def test_clock_decaps_freed_by_eco(self):
        for index in (1, 2):
            line = re.search(rf"    - decap_clk_{index} .*\n", self.texts["final"]).group(0)
            self.edit(["final"], line, "")
        self.assert_fails("clock cells with a decap", "9 of 12 (75.0%)", "2 decap freed by an ECO",
                          "clkbuf_1 (BUFx2_ASAP7_75t_R) at (7.992, 1.620): decap freed by an ECO")

    def test_clock_decap_never_placed(self):
        for index in (1, 2):
            line = re.search(rf"    - decap_clk_{index} .*\n", self.texts["final"]).group(0)
            self.edit(STAGES, line, "")
        self.assert_fails("clock cells with a decap", "2 other",
                          "clkbuf_0 (BUFx2_ASAP7_75t_R) at (5.022, 1.080): other")

    def test_clock_net_marks_the_cell(self):
        # Without USE CLOCK on its nets a buffer is no clock cell, so each buffer's decap counts only through it
        self.texts = {stage: text.replace(" + USE CLOCK", "") for stage, text in self.texts.items()}
        code, _, report = self.run_check()
        self.assertEqual(code, 1, report)
        self.assertIn("0 of 1 (0.0%)", report)

    def test_unreadable_inputs(self):
        self.edit(["final"], "END DESIGN", "FROBS 1 ;\nEND DESIGN")
        self.assert_fails("spares and decaps", "statement not understood: FROBS 1")
        self.texts = dict(self.good)
        self.texts.pop("6_1_fill")
        os.remove(os.path.join(self.folder, "6_1_fill.def"))
        self.assert_fails("spares and decaps", "DEF not found", stages=STAGES)
        self.texts = {stage: text.replace("spare_jenc_lane_", "sp_jenc_lane_") for stage, text in self.good.items()}
        self.assert_fails("spares and decaps", "no spare cell named spare_jenc_lane_cNN_TYPE_K")
        self.texts = dict(self.good)
        self.texts["5_1_decaps"] = re.sub(r"    - decap_\w+ .*\n", "", self.texts["5_1_decaps"])
        self.assert_fails("spares and decaps", "no decaps in the pre-route DEF")
        self.texts = dict(self.good)
        self.assert_fails("spares and decaps", "two stages or more", stages=["final"])

    # Metal-only changes with a used-spare list

    def test_eco_wired_and_listed_passes(self):
        spare_list = os.path.join(self.folder, "spares.txt")
        code, stdout, report = self.run_check(eco=True, extra=["--spare-list", spare_list])
        self.assertEqual(code, 0, report)
        self.assertIn("SPARES DECAPS PASS jenc_lane", stdout)
        self.assertIn("pass  used spares              1 listed in ", report)
        self.assertRegex(report, r"nand2 +NAND2xp33_ASAP7_75t_R +2 +4 +4 +1 +3\n")
        self.assertIn("total                                        16     32        32     1     31", report)
        self.assertIn("free spares only: 31 free, 1 used left out", report)
        self.assertRegex(report, r"eco +\d+ .* " + re.escape(os.path.join(self.folder, "eco", "final.def")))
        self.assertIn(", eco keeps the ", report)
        with open(spare_list) as handle:
            lines = handle.read().splitlines()
        self.assertIn("spare_jenc_lane_c01_nand2_1 nand2 NAND2xp33_ASAP7_75t_R 7.344 4.860 N used A=n_0 "
                      "B=spare_jenc_lane_c01_hi Y=eco_out", lines)
        self.assertIn("spare_jenc_lane_c01_nand2_2 nand2 NAND2xp33_ASAP7_75t_R 7.560 4.860 N free "
                      "A=spare_jenc_lane_c01_hi B=spare_jenc_lane_c01_hi", lines)
        self.assertEqual(sum(line.split()[6] == "free" for line in lines if not line.startswith("#")), 31)

    def test_eco_spare_wired_not_listed(self):
        self.eco = rewire(rewire(self.eco, "spare_jenc_lane_c02_inv_1", "A", "n_0"),
                          "spare_jenc_lane_c02_inv_1", "Y", "eco_inverted")
        self.assert_fails("spare ties", "spare_jenc_lane_c02_inv_1 is wired but not listed as used: A on n_0, "
                          "Y on eco_inverted", eco=True)

    def test_eco_spare_output_alone_not_listed(self):
        self.eco = rewire(self.eco, "spare_jenc_lane_c02_buf_1", "Y", "eco_out")
        self.assert_fails("spare ties", "spare_jenc_lane_c02_buf_1 is wired but not listed as used: Y on eco_out",
                          eco=True)

    def test_eco_listed_pins_differ(self):
        self.used[1] = self.used[1].replace("B=spare_jenc_lane_c01_hi", "B=n_0")
        self.assert_fails("used spares", "spare_jenc_lane_c01_nand2_1 B is on spare_jenc_lane_c01_hi, listed on n_0",
                          eco=True)
        self.used[1] = self.used[1].replace(" Y=eco_out", " Y=-")
        self.assert_fails("used spares", "spare_jenc_lane_c01_nand2_1 Y is on eco_out, listed on no net", eco=True)
        self.used[1] = self.used[1].replace(" Y=-", " C=n_0")
        self.assert_fails("used spares", "listed with pin C, which NAND2xp33_ASAP7_75t_R does not have",
                          "spare_jenc_lane_c01_nand2_1 Y is on eco_out, not in the list", eco=True)

    def test_eco_listed_spare_missing(self):
        self.used.append("used spare_jenc_lane_c03_nand2_1 nand2 NAND2xp33_ASAP7_75t_R A=n_0 B=n_0 Y=eco_out")
        self.assert_fails("used spares", "spare_jenc_lane_c03_nand2_1 is listed as used but does not exist", eco=True)

    def test_eco_listed_type_and_master(self):
        self.used[1] = self.used[1].replace("nand2 NAND2xp33_ASAP7_75t_R", "nor2 NOR2xp33_ASAP7_75t_R")
        self.assert_fails("used spares", "spare_jenc_lane_c01_nand2_1 is listed as a nor2 but is a nand2",
                          "is listed as a NOR2xp33_ASAP7_75t_R but is a NAND2xp33_ASAP7_75t_R", eco=True)
        self.used[1] = "used u_logic_1 nand2 NAND2xp33_ASAP7_75t_R A=n_0 B=- Y=-"
        self.assert_fails("used spares", "u_logic_1 (NAND2xp33_ASAP7_75t_R) is listed as used but is no spare",
                          eco=True)

    def test_eco_listed_but_wired_as_free(self):
        self.used.append("used spare_jenc_lane_c02_nand2_2 nand2 NAND2xp33_ASAP7_75t_R A=spare_jenc_lane_c02_hi "
                         "B=spare_jenc_lane_c02_hi Y=-")
        self.assert_fails("used spares", "spare_jenc_lane_c02_nand2_2 is listed as used but is wired as a free spare",
                          eco=True)

    def test_eco_removes_decap(self):
        line = re.search(r"    - decap_row_\d+ .*\n", self.eco).group(0)
        self.eco = self.eco.replace(line, "")
        name = line.split()[1]
        self.assert_fails("decaps by stage", "fewer than final, and a metal-only change removes none",
                          f"{name} DECAP", " in final is not in eco", eco=True)

    def test_eco_unreadable_inputs(self):
        self.used.append("used spare_jenc_lane_c02_inv_1 inv INVx1_ASAP7_75t_R A Y=-")
        self.assert_fails("spares and decaps", "eco_spares.txt line 3 not understood: used spare_jenc_lane_c02_inv_1",
                          eco=True)
        self.used[2] = "spare_jenc_lane_c02_inv_1 inv INVx1_ASAP7_75t_R A=n_0 Y=-"
        self.assert_fails("spares and decaps", "line 3 not understood", eco=True)
        self.used[2] = self.used[1]
        self.assert_fails("spares and decaps", "line 3: spare_jenc_lane_c01_nand2_1 is listed twice", eco=True)
        self.used = ["# none"]
        self.assert_fails("spares and decaps", "eco_spares.txt lists no used spare", eco=True)
        code, stdout, report = self.run_check(extra=["--used", os.path.join(self.folder, "none.txt")])
        self.assertEqual(code, 1, report)
        self.assertIn("used-spare list not found", report)

        # Without the change as its last stage, the decaps it keeps would go unchecked
        self.used = self.good_used()
        code, stdout, report = self.run_check(eco=True)
        self.assertEqual(code, 0, report)
        code, stdout, report = self.run_check(stages=STAGES[:3], extra=[
            "--used", os.path.join(self.folder, "eco", "eco_spares.txt")])
        self.assertEqual(code, 1, report)
        self.assertIn("with --used the last stage must be the judged DEF", report)

        os.remove(os.path.join(self.folder, "6_1_fill.def"))
        self.texts.pop("6_1_fill")
        self.assert_fails("spares and decaps", "DEF not found: " + os.path.join(self.folder, "6_1_fill.def"),
                          eco=True)
        code, stdout, report = self.run_check(eco=True, extra=["--stages-from", os.path.join(self.folder, "none")])
        self.assertEqual(code, 1, report)
        self.assertIn("stage folder not found", report)


if __name__ == "__main__":
    unittest.main()
