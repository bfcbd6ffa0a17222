# Layout picture
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 5:
    sys.exit("usage: layout_picture.py GDS LAYER_PROPERTIES PNG WIDTH_PIXELS")
gds, properties, png, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

# Load the layout with the kit's colours
print(f"picture: reading {gds}", flush=True)
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()

# Show the metal wiring and the outline only
shown = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20), (235, 4)}
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown

# Keep the outline's aspect ratio
box = view.active_cellview().cell.dbbox()
height = max(1, int(round(width * box.height() / box.width())))
view.save_image(png, width, height)
print(f"picture: wrote {png} ({width} x {height})")
