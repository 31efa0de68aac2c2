"""Close-up of release 2.2's change: the wiring that differs from release 2.1's GDS over the spares it used."""

import os
import re

import klayout.db as db
import klayout.lay as lay

before_gds = os.environ.get("ECO_BEFORE_GDS", "build/jenc/6_final.gds")
after_gds = os.environ.get("ECO_AFTER_GDS", "build/jenc_eco/6_final.gds")
report = os.environ.get("ECO_REPORT", "build/jenc_eco/reports/power_lost_eco.txt")
picture = os.environ.get("PICTURE", "runs/top_eco_2_2.png")
x0, y0, x1, y1 = (float(value) for value in os.environ.get("PICTURE_WINDOW", "84 14 122 62").split())

# The signal metals, by their GDS layer numbers in the kit's stream map
metal_numbers = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


def window_region(path, number):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region(), layout.dbu
    box = db.Box(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
    return db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box), layout.dbu


# Picture layout: every metal of the window dimmed, the added and removed wiring bright, the used spares boxed
picture_layout = db.Layout()
picture_layout.dbu = 0.001
cell = picture_layout.create_cell("eco")
kept_layer = picture_layout.layer(1, 0)
added_layer = picture_layout.layer(2, 0)
removed_layer = picture_layout.layer(3, 0)
spare_layer = picture_layout.layer(4, 0)
for name, number in metal_numbers.items():
    before, dbu = window_region(before_gds, number)
    after, _ = window_region(after_gds, number)
    scale = db.ICplxTrans(dbu / picture_layout.dbu)
    cell.shapes(kept_layer).insert((after & before).transformed(scale))
    cell.shapes(added_layer).insert((after - before).transformed(scale))
    cell.shapes(removed_layer).insert((before - after).transformed(scale))

spares = 0
for line in open(report):
    found = re.match(r"^cell \S+ \S+ \S+ ([0-9.]+) ([0-9.]+)$", line.strip())
    if found:
        x, y = float(found.group(1)), float(found.group(2))
        cell.shapes(spare_layer).insert(db.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))
        spares += 1
if spares == 0:
    raise SystemExit(f"no used spare in {report}")

path = os.path.join(os.path.dirname(picture) or ".", ".eco_picture.gds")
picture_layout.write(path)
view = lay.LayoutView()
view.load_layout(path, True)
view.max_hier()
styles = {1: (0x303030, 0), 2: (0x30ff60, 0), 3: (0xff3030, 0), 4: (0xffffff, 1)}
for layer in view.each_layer():
    colour, hollow = styles[layer.source_layer]
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 1 if hollow else 0
    layer.transparent = False
    layer.width = 2 if hollow else 1
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_box(db.DBox(x0, y0, x1, y1))
width = 800
view.save_image(picture, width, int(round(width * (y1 - y0) / (x1 - x0))))
os.remove(path)
print(f"{picture}: window {x0} {y0} {x1} {y1} um, {spares} spares")
