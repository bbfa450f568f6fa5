# ----------------------------------------------------------------------------
# layout_image.py : KLayout picture of a placed DEF
# ----------------------------------------------------------------------------
# klayout -zz -rd def_file=FILE -rd lefs="A B" -rd png=FILE -r flow/layout_image.py

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
# The kit's LEF macros name a FOREIGN cell: draw their LEF geometry instead
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Summary layers
# ----------------------------------------------------------------------------
# One filled box a cell reads better than thousands of outlines and labels.
die_layer = layout.layer(900, 0)
cell_layer = layout.layer(901, 0)
macro_layer = layout.layer(902, 0)
register_layer = layout.layer(903, 0)

top.shapes(die_layer).insert(top.bbox())
for inst in top.each_inst():
    box = inst.bbox()
    name = inst.cell.name
    if box.empty() or name.startswith("VIA"):
        continue
    if name.startswith("fake"):
        top.shapes(macro_layer).insert(box)
    elif name.startswith(("SDF", "DFF")):
        top.shapes(register_layer).insert(box)
    elif not name.startswith("TAPCELL"):
        top.shapes(cell_layer).insert(box)

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------
styles = {
    "900/0": (0xFFFFFF, 0x000000),
    "901/0": (0x9DB9D8, 0x9DB9D8),
    "903/0": (0x2E6DB4, 0x2E6DB4),
    "902/0": (0xE08A2E, 0x7A4208),
}
view.clear_layers()
for source, (fill, frame) in styles.items():
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 800, 640)
