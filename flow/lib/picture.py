# ============================================================================
# picture.py : layout picture of a DEF, for the run records
# ============================================================================
# klayout -zz -rd def=FILE -rd png=FILE -rd lefs="A B" -r picture.py

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_special_routing = False
config.produce_pins = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1000, 640)
