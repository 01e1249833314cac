# Routed layout picture

import pya

# Read the final GDS
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# Copy the top-level wiring of met1 to met4 and the SRAM outlines
picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
colours = {68: 0x3c78d8, 69: 0xd08c3c, 70: 0x6aa84f, 71: 0xa64d79}
for number in colours:
    source = layout.find_layer(number, 20)
    if source is not None:
        canvas.shapes(picture.layer(number, 20)).insert(top.shapes(source))
macros = picture.layer(1, 0)
outline = picture.layer(2, 0)
canvas.shapes(outline).insert(top.bbox())
for inst in top.each_inst():
    if inst.cell.name.startswith("sky130_sram_"):
        canvas.shapes(macros).insert(inst.bbox())

# Render with fixed colours
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
styles = [(macros, 0x555555, 1, 1), (outline, 0x000000, 1, 2)]
styles += [(picture.layer(number, 20), colour, 0, 0) for number, colour in colours.items()]
for layer, colour, dither, width in styles:
    info = picture.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 900, 980)
print(f"wrote {out}")
