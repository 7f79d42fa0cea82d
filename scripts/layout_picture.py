import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# ROUTED LAYOUT
# Metal layers only, from the GDS (ASAP7 numbers M2 to M7 as 20 to 70).
if "GDS" in os.environ:
    view.load_layout(os.environ["GDS"], True)
    view.max_hier()
    metals = {20: 0x3a7bd5, 30: 0x2e9d57, 40: 0x8a8a8a, 50: 0xc0392b, 60: 0xd2691e, 70: 0x6c3483}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        number = properties.source_layer
        properties.visible = number in metals and properties.source_datatype == 0
        if properties.visible:
            properties.fill_color = metals[number]
            properties.frame_color = metals[number]
            properties.dither_pattern = 1
        view.set_layer_properties(layer, properties)
        layer.next()

# PLACED LAYOUT
# Cells, macro rails, supply straps and pins, from the DEF.
else:
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + [
        platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("L", "R", "SL")
    ] + [platform + "/lef/%s.lef" % macro for macro in os.environ["MACROS"].split()]
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    config.produce_labels = False
    config.produce_pin_names = False
    view.load_layout(os.environ["DEF"], options, True)
    view.max_hier()

    shown = {"OUTLINE": (0x4b3f9e, 1), "M4": (0x8a8a8a, 0), "M6": (0xd2691e, 2), "M5.PIN": (0x1f8a3a, 0)}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        name = properties.source.split(" ")[0]
        properties.visible = name in shown
        if name in shown:
            colour, pattern = shown[name]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = pattern
        view.set_layer_properties(layer, properties)
        layer.next()

view.zoom_fit()
view.save_image(os.environ["PNG"], 1600, 820)
