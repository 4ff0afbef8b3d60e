# ==========================================================================
# gds_picture.py : picture of a routed level from its GDS
# ==========================================================================

# Run as klayout -zz -r flow/gds_picture.py -rd gds=GDS -rd out=PNG
# -rd width=PIXELS -rd height=PIXELS

import pya

# M3 shows the wiring among the cells (M1 and M2 carry the rails), M7 the
# top's long wires and M9 the supply straps
LAYERS = [
    ("30/0", 0x8fc0e0, 0),
    ("70/0", 0x1f3fbf, 0),
    ("90/0", 0xd9602a, 2),
]

view = pya.LayoutView()
view.load_layout(gds, 0)
view.clear_layers()
for source, color, dither in LAYERS:
    layer = pya.LayerPropertiesNode()
    layer.source = source + "@1"
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = dither
    layer.width = 0
    view.insert_layer(view.end_layers(), layer)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.save_image(out, int(width), int(height))
print(f"gds_picture: wrote {out}")
