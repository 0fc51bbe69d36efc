# Layout picture from an outline dump
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, picture_path = sys.argv[1], sys.argv[2]

# Colours by kind, drawn in this order
styles = {
    "die": (0x303030, 0, True),
    "core": (0x505050, 0, True),
    "cell": (0x3a7bd5, 1, False),
    "fence": (0xffd000, 0, True),
    "blockage": (0xff4040, 2, False),
    "sram": (0x8a5cc2, 1, False),
    "pad": (0x40b060, 1, False),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("roc_chip")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(styles)}

# Read the boxes
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

# Draw them
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind, (colour, pattern, outline) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(styles).index(kind)}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if outline else pattern
    node.transparent = outline
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture_path, 1000, 1000)
print(f"Wrote {picture_path}")
