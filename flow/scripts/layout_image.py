# ======================================================================
# layout_image.py    Layout picture drawn by KLayout
# ======================================================================

import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

def_file, image_file = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

# Sizes and classes of the LEF masters
sizes = {}
for lef_file in lef_files:
    with open(lef_file) as lef:
        text = lef.read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        block = re.search(r"CLASS BLOCK", body) is not None
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)), block)

options = kdb.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
view = klay.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# The standard cells come in as empty abstracts, so each instance is
# drawn as a box of its master's size
cells = layout.layer(kdb.LayerInfo(1000, 0, "CELLS"))
macros = layout.layer(kdb.LayerInfo(1001, 0, "MACROS"))
for inst in top.each_inst():
    name = inst.cell.name
    if name not in sizes or name.startswith("TAPCELL"):
        continue
    width, height, block = sizes[name]
    box = kdb.DBox(0, 0, width, height).transformed(inst.dcplx_trans)
    top.shapes(macros if block else cells).insert(box)
view.add_missing_layers()

shown = {
    "CELLS":   0xb8c2cc,
    "MACROS":  0x3a6ea5,
    "M4.PIN":  0xc08a20,
    "M5.PIN":  0x2f8f2f,
    "M6.PIN":  0xb03030,
    "M5":      0x6fbf6f,
    "M6":      0xd07070,
}

# Routed layouts show their signal layers instead of the cells
if os.environ.get("IMAGE_ROUTED") == "1":
    shown = {
        "MACROS":  0x3a6ea5,
        "M2":      0x9fb4c8,
        "M3":      0x8fbf8f,
        "M4":      0xd8b060,
        "M5":      0x6fbf6f,
        "M6":      0xd07070,
    }
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = layout.get_info(props.layer_index()).name
    props.visible = name in shown
    if props.visible:
        props.fill_color = shown[name]
        props.frame_color = shown[name]
        props.dither_pattern = 0
    view.set_layer_properties(layer, props)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1600, 940)
