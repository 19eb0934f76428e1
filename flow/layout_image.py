# Layout picture of a placed wenc

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Read the DEF with the kit's LEF views
# the flow's technology LEF (flow/tech_lef.py), named by flow/settings.tcl
if "WENC_TECH_LEF" not in os.environ:
    sys.exit("WENC_TECH_LEF is not set: run this from the flow, which sets it in flow/settings.tcl")
lef_files = [os.environ["WENC_TECH_LEF"]]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lef_files += [os.path.join(platform, "lef", f"{master}.lef") for master in ("fakeram7_64x256", "fakeram7_256x34")]
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# Take every master's geometry from its LEF, the macros' too, which have no GDS here.
options.lefdef_config.macro_resolution_mode = 1

design = db.Layout()
design.read(def_file, options)
top = design.top_cell()

# Draw each instance as a box on a layer of its kind
picture = db.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("wenc")
layers = {
    "die": (picture.layer(1, 0), 0xf4f4f4, 0x000000),
    "cell": (picture.layer(2, 0), 0x8fb0e0, 0x8fb0e0),
    "flop": (picture.layer(5, 0), 0x203a70, 0x203a70),
    "macro": (picture.layer(3, 0), 0xc85050, 0x7a2020),
    "pin": (picture.layer(4, 0), 0x109010, 0x109010),
}
canvas.shapes(layers["die"][0]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("VIA", "via", "TAPCELL", "FILLER", "DECAP")):
        continue
    if name.startswith("fakeram"):
        kind = "macro"
    elif name.startswith(("SDFH", "DFF", "ICG")):
        kind = "flop"
    else:
        kind = "cell"
    canvas.shapes(layers[kind][0]).insert(instance.bbox())
for index in design.layer_indexes():
    if design.get_info(index).name in ("M4.PIN", "M5.PIN"):
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pin"][0]).insert(shape.bbox().enlarged(300, 300))

# Render about 800 pixels wide
view = lay.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for layer, fill, frame in layers.values():
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width = 800
height = max(1, round(width * box.height() / box.width()))
view.save_image(image_file, width, height)
print(f"layout_image: wrote {image_file} ({width} x {height})")
