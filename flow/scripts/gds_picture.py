# Picture of the finished GDS
import sys

import klayout.db as db
import klayout.lay as lay

gds, layers, png = sys.argv[1], sys.argv[2], sys.argv[3]

# Show every layer of the kit's colour table, the whole die, no cell frames
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.save_image(png, 700, 700)
print(f"picture: {png} from {gds}")
