# Routed layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Show the routing layers in the platform's colours, down to the cells
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()

# Save at 600 pixels along the longer side
box = view.active_cellview().cell.dbbox()
scale = 600.0 / max(box.width(), box.height())
view.save_image(png_file, int(box.width() * scale), int(box.height() * scale))
print(f"picture: wrote {png_file}")
