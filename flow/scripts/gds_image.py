# Routed layout picture
#
# Run: klayout -zz -r gds_image.py -rd gds_file=G -rd image=P [-rd width=N]

import pya

# Read the GDS
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
print(f"Image: read {gds_file}, {top.name}")

# Show the routing layers and the power grid, each in its own colour
# The ASAP7 GDS numbers M3 to M9 as layers 30, 40, 50, 60, 70, 80 and 90.
# M1 and M2 carry the rails every 0.27 um and would cover the core at this
# scale, so they are left out.
colours = {30: 0x60c060, 40: 0xc0a020, 50: 0xa040c0,
           60: 0x20b0b0, 70: 0xe07020, 80: 0x8080ff, 90: 0xffb0b0}
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = top.name
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
for info in layout.layer_infos():
    if info.datatype != 0 or info.layer not in colours:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colours[info.layer]
    properties.frame_color = colours[info.layer]
    properties.dither_pattern = 0 if info.layer >= 80 else 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

# Save the picture
width = int(globals().get("width", 1000))
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(image, width, height)
print(f"Image: wrote {image}, {width} x {height} pixels")
