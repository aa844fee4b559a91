import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# READ
# Paths are absolute: the reader would take relative LEF paths from the DEF's folder and drop the vias unseen.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                    os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef")]
lefdef.macro_layout_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
                             os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds")]
# Every macro takes its drawn layout; a macro left as its LEF abstract stops the stream.
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True

layout = pya.Layout()
layout.read(os.path.abspath(source), options)
top = layout.top_cell()

placed = [layout.cell(index) for index in top.each_child_cell()]
empty = [cell.name for cell in placed if cell.is_empty() and not cell.name.startswith("VIA")]
if empty:
    raise RuntimeError("cells without layout: " + ", ".join(sorted(empty)[:10]))

# PINS
# Each block pin is drawn on the metal itself as well as on the pin purpose, so that the decks see it joined.
pin_layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 2:
        pin_layers[info.layer] = index
copied = 0
for number, pin_index in pin_layers.items():
    shapes = top.shapes(layout.layer(number, 0))
    for shape in top.shapes(pin_index).each():
        pin = pya.Region(shape.polygon)
        metal = pya.Region()
        for other in shapes.each_overlapping(shape.bbox()):
            metal.insert(other.polygon)
        if not (pin - metal).is_empty():
            shapes.insert(shape.polygon)
            copied += 1
labels = sum(1 for index in layout.layer_indexes() if layout.get_info(index).datatype == 25
             for _ in top.shapes(index).each())
print(f"pins: {copied} shapes copied to their metal, {labels} labels")

layout.write(target)
print(f"wrote {target}: top {top.name}, {layout.cells()} cells")
