"""Picture of the routed top for the documents (doc/top_layout.png), drawn from the final GDS."""

import os

import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ.get("BUILD_DIR", "build/jenc")

view = lay.LayoutView()
view.load_layout(os.path.join(build, "6_final.gds"), True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Metal up to M7 only, each layer in a colour of its own: the M8 and M9 straps and the outlines would hide the
# rest at this size.
colours = {19: 0x404040, 20: 0x3060ff, 30: 0x30c030, 40: 0xff4040, 50: 0xe0c020, 60: 0xd040d0, 70: 0x30d0d0}
for layer in view.each_layer():
    colour = colours.get(layer.source_layer) if layer.source_datatype == 0 else None
    layer.visible = colour is not None
    if colour is not None:
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0
        layer.transparent = False
view.set_config("background-color", "#000000")
view.set_config("cell-box-text-transform", "false")
view.set_config("show-properties", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# A window in um (PICTURE_WINDOW="x0 y0 x1 y1") gives a close-up, such as the north-east corner for the run records
window = os.environ.get("PICTURE_WINDOW")
if window:
    import klayout.db as db
    x0, y0, x1, y1 = (float(value) for value in window.split())
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    width = 800
    height = int(round(width * (y1 - y0) / (x1 - x0)))
else:
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    width = 1200
    height = int(round(width * box.height() / box.width()))
view.save_image(os.environ.get("PICTURE", "doc/top_layout.png"), width, height)
