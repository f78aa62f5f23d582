# ==============================================================================
# gds_image.py : picture of a merged GDS, macros outlined
# ==============================================================================
import re

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()

# The SRAM macros are empty cells in the GDS, so each gets its outline from
# its LEF on a layer of the picture's own, in memory only.
outline = layout.layer(1001, 0)
for lef in lefs.split():
    text = open(lef).read()
    for name, size_x, size_y in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        cell = layout.cell(name)
        if cell is not None:
            cell.shapes(outline).insert(pya.DBox(0, 0, float(size_x), float(size_y)))

view.add_missing_layers()
view.max_hier()
view.zoom_fit()

wanted = {int(number) for number in layers.split()} | {1001}
for entry in view.each_layer():
    entry.visible = entry.source_layer in wanted
    if entry.source_layer == 1001:
        entry.fill_color = 0x9090a0
        entry.frame_color = 0x404050
        entry.dither_pattern = 0

view.save_image(image, int(width), int(height))
print(f"Image: {image} from {gds}")
