#!/usr/bin/env python3
"""Mask layer comparison on small made-up layouts, and on the release top when MASK_LAYERS_GDS names its GDS."""

import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
import unittest

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "signoff", "mask_layers.py")
METALS_AND_VIAS = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(0, 9)]

M1, M2, M3, M4_LABEL, FIN = (19, 0), (20, 0), (30, 0), (40, 2), (2, 0)


def small_layout(top="jenc", extra_m3=False, m1_shift=0, label_at=(500, 9000)):
    """A top with four instances of one cell, as the lanes are, and wiring of its own (nm, 1 nm database unit)."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("lane")
    cell.shapes(layout.layer(*M1)).insert(db.Box(0, 0, 2000, 200))
    cell.shapes(layout.layer(*M2)).insert(db.Box(0, 0, 200, 3000))
    cell.shapes(layout.layer(*FIN)).insert(db.Box(100, 100, 1900, 150))
    parent = layout.create_cell(top)
    for index in range(4):
        parent.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(3000 * index, 0))))
    parent.shapes(layout.layer(*M1)).insert(db.Box(1000 + m1_shift, 5000, 3000 + m1_shift, 5100))
    parent.shapes(layout.layer(*M3)).insert(db.Box(0, 6000, 12000, 6200))
    if extra_m3:
        parent.shapes(layout.layer(*M3)).insert(db.Box(4000, 7000, 5000, 9000))
    parent.shapes(layout.layer(*M4_LABEL)).insert(db.Text("clk", db.Trans(db.Vector(*label_at))))
    return layout


class MaskLayersTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="mask_layers_")
        self.first = self.write("first.gds", small_layout())

    def tearDown(self):
        shutil.rmtree(self.folder)

    def write(self, name, layout):
        path = os.path.join(self.folder, name)
        layout.write(path)
        return path

    def compare(self, second, *options, first=None):
        report_path = os.path.join(self.folder, "report.txt")
        result = subprocess.run([sys.executable, SCRIPT, first or self.first, second, "--report", report_path,
                                 "--threads", "1", *options], capture_output=True, text=True, cwd=ROOT)
        with open(report_path) as handle:
            report = handle.read()
        rows = {}
        for line in report.splitlines():
            match = re.match(r"(\d+/\d+) +(\S+) +(\d+) +(\d+) +([\d.]+) +(\d+)  (same|differs)$", line)
            if match:
                rows[match.group(2)] = (int(match.group(3)), int(match.group(4)), float(match.group(5)),
                                        int(match.group(6)), match.group(7))
        return result.returncode, report, rows

    def differing(self, rows):
        return sorted(name for name, row in rows.items() if row[-1] == "differs")

    def test_identical(self):
        second = self.write("second.gds", small_layout())
        code, report, rows = self.compare(second)
        self.assertEqual(code, 0, report)
        self.assertEqual(sorted(rows), ["2/0", "M1", "M2", "M3", "M4.LABEL"], report)
        self.assertEqual(self.differing(rows), [], report)
        self.assertEqual(rows["M1"][:2], (5, 5), report)
        self.assertEqual(rows["M4.LABEL"][:2], (1, 1), report)
        self.assertIn("MASK LAYERS COMPARED: 0 of 5 layers differ", report)
        code, report, rows = self.compare(second, "--expect-only", *METALS_AND_VIAS)
        self.assertEqual(code, 0, report)
        self.assertIn("MASK LAYERS PASS: 0 of 5 layers differ", report)

    def test_extra_shape_on_m3(self):
        second = self.write("second.gds", small_layout(extra_m3=True))
        code, report, rows = self.compare(second)
        self.assertEqual(code, 0, report)
        self.assertEqual(self.differing(rows), ["M3"], report)
        self.assertEqual(rows["M3"], (1, 2, 2.0, 0, "differs"), report)
        self.assertIn("MASK LAYERS COMPARED: 1 of 5 layers differ (M3)", report)
        self.assertRegex(report, r"30/0 +M3 +1 polygons from \(4\.000, 7\.000\) to \(5\.000, 9\.000\)")

    def test_shape_moved_on_m1(self):
        second = self.write("second.gds", small_layout(m1_shift=100))
        code, report, rows = self.compare(second)
        self.assertEqual(code, 0, report)
        self.assertEqual(self.differing(rows), ["M1"], report)
        # 0.1 um uncovered at one end and 0.1 um added at the other, both 0.1 um high
        self.assertAlmostEqual(rows["M1"][2], 0.02, places=6)

        code, report, rows = self.compare(second, "--expect-only", "M2", "M3", "V1")
        self.assertEqual(code, 1, report)
        self.assertIn("MASK LAYERS FAIL: 1 of 5 layers differ (M1), and M1 not among the expected", report)
        code, report, rows = self.compare(second, "--expect-only", "M1,M2")
        self.assertEqual(code, 0, report)
        self.assertIn("MASK LAYERS PASS: 1 of 5 layers differ (M1), each expected", report)
        code, report, rows = self.compare(second, "--expect-only", "19/0")
        self.assertEqual(code, 0, report)

    def test_moved_text_and_unnamed_layer(self):
        layout = small_layout(label_at=(600, 9000))
        layout.cell("jenc").shapes(layout.layer(*FIN)).insert(db.Box(0, 0, 50, 50))
        second = self.write("second.gds", layout)
        code, report, rows = self.compare(second, "--expect-only", *METALS_AND_VIAS)
        self.assertEqual(code, 1, report)
        self.assertEqual(self.differing(rows), ["2/0", "M4.LABEL"], report)
        self.assertEqual(rows["M4.LABEL"], (1, 1, 0.0, 2, "differs"), report)
        self.assertIn("and 2/0, M4.LABEL not among the expected", report)

    def test_layer_on_one_side_only(self):
        layout = small_layout()
        layout.cell("jenc").shapes(layout.layer(85, 0)).insert(db.Box(0, 0, 100, 100))
        second = self.write("second.gds", layout)
        code, report, rows = self.compare(second)
        self.assertEqual(code, 0, report)
        self.assertEqual(self.differing(rows), ["V8"], report)
        self.assertEqual(rows["V8"], (0, 1, 0.01, 0, "differs"), report)

    def test_top_cell_names_differ(self):
        second = self.write("second.gds", small_layout(top="jenc_eco"))
        code, report, rows = self.compare(second)
        self.assertEqual(code, 2, report)
        self.assertIn("MASK LAYERS ERROR: top cells differ: jenc in ", report)
        self.assertEqual(rows, {})

    def test_unreadable_inputs(self):
        second = self.write("second.gds", small_layout())
        code, report, _ = self.compare(os.path.join(self.folder, "missing.gds"))
        self.assertEqual(code, 2, report)
        self.assertIn("GDS not found", report)
        with open(os.path.join(self.folder, "broken.gds"), "wb") as handle:
            with open(second, "rb") as source:
                handle.write(source.read()[:200])
        code, report, _ = self.compare(os.path.join(self.folder, "broken.gds"))
        self.assertEqual(code, 2, report)
        self.assertIn("could not be read", report)
        two_tops = small_layout()
        two_tops.create_cell("stray")
        code, report, _ = self.compare(self.write("two_tops.gds", two_tops))
        self.assertEqual(code, 2, report)
        self.assertIn("has 2 top cells", report)
        code, report, _ = self.compare(second, "--expect-only", "M1", "Metal1")
        self.assertEqual(code, 2, report)
        self.assertIn("--expect-only names Metal1", report)
        code, report, _ = self.compare(second, "--layer-map", os.path.join(self.folder, "none.lyt"))
        self.assertEqual(code, 2, report)
        self.assertIn("layer map not found", report)
        coarse = small_layout()
        coarse.dbu = 0.0005
        code, report, _ = self.compare(self.write("coarse.gds", coarse))
        self.assertEqual(code, 2, report)
        self.assertIn("database units differ", report)


@unittest.skipUnless(os.environ.get("MASK_LAYERS_GDS"), "set MASK_LAYERS_GDS to a routed top's GDS to run")
class LargeLayoutTest(unittest.TestCase):
    """One small rectangle on M4 in a copy of a whole top must show as M4 alone."""

    def test_one_rectangle_on_m4(self):
        folder = tempfile.mkdtemp(prefix="mask_layers_large_")
        try:
            source = os.environ["MASK_LAYERS_GDS"]
            layout = db.Layout()
            layout.read(source)
            top = layout.top_cell()
            m4 = layout.layer(40, 0)

            # A free spot near the middle, 0.025 um clear of any M4, so that the whole rectangle shows in the XOR
            centre = top.bbox().center()
            for step in range(1000):
                box = db.Box(centre.x + 400 * step, centre.y, centre.x + 400 * step + 288, centre.y + 96)
                if db.Region(top.begin_shapes_rec_touching(m4, box.enlarged(100, 100))).is_empty():
                    break
            else:
                self.fail("no free spot on M4 near the middle of the top")
            top.shapes(m4).insert(box)
            options = db.SaveLayoutOptions()
            options.gds2_write_timestamps = False
            changed = os.path.join(folder, "changed.gds")
            layout.write(changed, options)
            del layout

            report_path = os.path.join(folder, "report.txt")
            start = time.time()
            result = subprocess.run([sys.executable, SCRIPT, source, changed, "--report", report_path,
                                     "--expect-only", *METALS_AND_VIAS], capture_output=True, text=True, cwd=ROOT)
            with open(report_path) as handle:
                report = handle.read()
            print(f"\n{time.time() - start:.0f} s for the comparison\n" + "\n".join(report.splitlines()[-3:]))
            self.assertEqual(result.returncode, 0, report)
            differing = re.findall(r"^\S+ +(\S+) .* differs$", report, re.M)
            self.assertEqual(differing, ["M4"], report)
            self.assertIn("MASK LAYERS PASS: 1 of ", report)
            counts = re.search(r"\n40/0 +M4 +(\d+) +(\d+) +0\.001728 +0  differs\n", report)
            self.assertIsNotNone(counts, report)
            self.assertEqual(int(counts.group(2)), int(counts.group(1)) + 1, report)
        finally:
            shutil.rmtree(folder)


if __name__ == "__main__":
    unittest.main()
