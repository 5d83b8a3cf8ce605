# Picture of a streamed GDS, drawn with the platform's KLayout layer
# properties, for the run records.
# klayout -zz -r scripts/gds_image.py -rd gds=FILE -rd image_png=FILE [-rd image_width=N]
import os

import pya

layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
width = int(globals().get("image_width", 1000))
box = view.active_cellview().cell.dbbox()
view.save_image(image_png, width, int(width * box.height() / box.width()) + 10)
