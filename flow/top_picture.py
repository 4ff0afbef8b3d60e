# ==========================================================================
# top_picture.py : top level with partitions, top logic and pins apart
# ==========================================================================

# Partitions in pale blue, top cells in orange, top signal wires in green
# (M3, M4), violet (M5, M6) and blue (M7), pins in red with ticks above the
# north edge, supply wiring left out

# Run as klayout -zz -r flow/top_picture.py -rd gds=GDS -rd out=PNG
# -rd width=PIXELS -rd height=PIXELS

import pya

DESCRIPTION = (
    "Partitions in pale blue, top cells in orange, top signal wires in green "
    "(M3, M4), violet (M5, M6) and blue (M7), pins in red with ticks above the "
    "north edge, supply wiring left out"
)

# Layout
view = pya.LayoutView()
view.load_layout(gds, 0)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
die = top.dbbox()

# Fillers and taps
# Hidden cells are still drawn as frames unless instance frames are off,
# and half a million filler frames turn the channels black.
for cell in layout.each_cell():
    if cell.name.startswith(("FILLER", "TAPCELL")):
        view.hide_cell(cell.cell_index(), 0)

# Signal wires of the top
# The GDS carries no net names, so the supply is told apart by width. Signal
# wires are at most 0.032 um wide and the straps 0.12 um or more. Pieces
# shorter than 0.2 um are the landing pads of the rail via stacks, which
# would draw a dotted column under every M5 strap.
WIRE_GROUPS = {
    "wires_low":  (30, 40),
    "wires_mid":  (50, 60),
    "wires_high": (70,),
}
for group, numbers in WIRE_GROUPS.items():
    target = top.shapes(layout.layer(pya.LayerInfo(group)))
    for number in numbers:
        for shape in top.shapes(layout.find_layer(number, 0)).each():
            box = shape.dbbox()
            if min(box.width(), box.height()) < 0.1 and max(box.width(), box.height()) > 0.2:
                target.insert(shape)

# Pin ticks
# A pin is 0.024 x 0.084 um, a sixth of a pixel, so each one also gets a
# 2.4 um tick above the die edge at its own x span.
marks = top.shapes(layout.layer(pya.LayerInfo("pin_marks")))
for shape in top.shapes(layout.find_layer(50, 251)).each():
    box = shape.dbbox()
    marks.insert(pya.DBox(box.left, die.top + 0.3, box.right, die.top + 2.7))

# Layers, bottom to top
# Level 1 holds the top's own cells and the partition's boundary, the
# partition's contents lie deeper and are left out.
LAYERS = [
    # source           fill      frame     width
    ("235/0@1 #1..2",  0xe1e8f0, 0x7d8fa3, 1),
    ("wires_low@1",    0x62b072, 0x62b072, 0),
    ("wires_mid@1",    0xa27ccc, 0xa27ccc, 0),
    ("wires_high@1",   0x90a6e0, 0x90a6e0, 0),
    ("100/0@1 #1..2",  0xe8912d, 0xe8912d, 0),
    ("235/0@1 #0..1",  None,     0x505050, 1),
    ("50/251@1 #0..1", 0xd0202a, 0xd0202a, 1),
    ("pin_marks@1",    0xd0202a, 0xd0202a, 1),
]
view.clear_layers()
for source, fill, frame, frame_width in LAYERS:
    layer = pya.LayerPropertiesNode()
    layer.source = source
    layer.frame_color = frame
    layer.width = frame_width
    if fill is None:
        layer.dither_pattern = 1
    else:
        layer.fill_color = fill
        layer.dither_pattern = 0
    view.insert_layer(view.end_layers(), layer)

# Image
# Most top cells are narrower than a pixel and drop out of a plain
# rendering, so the image is drawn at three times its size and scaled down.
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("inst-visible", "false")
view.set_config("bitmap-oversampling", "3")
view.save_image(out, int(width), int(height))
print(f"top_picture: wrote {out}")
print(DESCRIPTION)
