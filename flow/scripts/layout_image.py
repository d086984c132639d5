# Layout picture
#
# Run: klayout -zz -r layout_image.py -rd def_file=D -rd lef_files="L1 L2" -rd image=P [-rd width=N]

import re

import pya

# Read the placed DEF with the technology and cell LEFs
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"Image: read {def_file}, {top.name}")

# Take the cells' sizes from the LEF files
# The reader leaves the LEF cells empty here, so each instance is sized
# from its master's SIZE statement.
sizes = {}
for lef in lef_files.split():
    with open(lef) as source:
        text = source.read()
    for name, size_x, size_y in re.findall(
            r"^MACRO\s+(\S+)\s*\n.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (int(float(size_x) / layout.dbu), int(float(size_y) / layout.dbu))

# Size the picture to the die
die = top.bbox()
width = int(globals().get("width", "800"))
scale = width / die.width()
height = int(die.height() * scale) + 1
block = 6
density = [[0.0] * (width // block + 1) for _ in range(height // block + 1)]
block_area = (block / scale) ** 2
colours = {}


def pixel_span(box):
    x0 = max(0, int((box.left - die.left) * scale))
    x1 = min(width - 1, int((box.right - die.left) * scale))
    y0 = max(0, int((die.top - box.top) * scale))
    y1 = min(height - 1, int((die.top - box.bottom) * scale))
    return x0, x1, y0, y1


def paint(box, colour, outline=False):
    x0, x1, y0, y1 = pixel_span(box)
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            if not outline or x in (x0, x1) or y in (y0, y1):
                colours[(x, y)] = colour


# Spread the standard cells' area over the pixels
macros = []
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    box = pya.Box(0, 0, *sizes[name]).transformed(instance.trans)
    if name.startswith("fake"):
        macros.append(box)
        continue
    x0, x1, y0, y1 = pixel_span(box)
    density[y0 // block][x0 // block] += box.width() * box.height()

# Draw keep-outs, macros, M9 straps and pins over the density
layers = {info.name: index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
for name, colour in (("PLACEMENT_BLK", 0xfff5c67a), ("MACROS", 0xff4060c0), ("M9", 0xffd03030),
                     ("M4.PIN", 0xff10a010), ("M5.PIN", 0xff10a010)):
    if name == "MACROS":
        for box in macros:
            paint(box, colour)
    elif name in layers:
        for shape in top.shapes(layers[name]).each():
            paint(shape.bbox(), colour, outline=name == "M9")
paint(die, 0xff000000, outline=True)
print(f"Image: {len(macros)} macros, {len(colours)} painted pixels")

# Write the picture
buffer = pya.PixelBuffer(width, height)
buffer.fill(0xffffffff)
for y in range(height):
    for x in range(width):
        if (x, y) in colours:
            buffer.set_pixel(x, y, colours[(x, y)])
            continue
        level = min(1.0, density[y // block][x // block] / block_area)
        grey = int(255 - 200 * level)
        buffer.set_pixel(x, y, 0xff000000 | grey << 16 | grey << 8 | grey)
buffer.write_png(image)
print(f"Image: wrote {image}, {width} x {height} pixels")
