import os
import klayout.db as db
import klayout.lay as lay

gds = os.environ["PICTURE_GDS"]
png = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1600"))
layers = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp")

view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()

# the top cell's outline fills the picture
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width()) + 1
view.zoom_box(box)
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)
