# Layout picture of a DEF for the README, drawn with KLayout.
# klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd out=FILE.png [-rd lefs="A.lef B.lef"]
import os

import klayout.db as db
import klayout.lay as lay

flow_home = os.environ["FLOW_HOME"]
platform = f"{flow_home}/platforms/sky130hd"
extra_lefs = globals().get("lefs", "").split()
lef_files = [f"{platform}/lef/sky130_fd_sc_hd.tlef", f"{platform}/lef/sky130_fd_sc_hd_merged.lef", *extra_lefs]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(globals()["def"], options, True)
view.max_hier()

# Only the layers named (default: cell outlines and macro obstructions), so the picture stays readable
shown = set(globals().get("layers", "OUTLINE prBoundary OBS").split())
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    name = layer.source_name if hasattr(layer, "source_name") else layer.name
    layer.visible = any(word in layer.source for word in shown)
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.zoom_fit()
view.save_image(globals()["out"], 1200, 900)
