"""Layout picture of a stage: python3 flow/image.py LAYOUT PICTURE (DEF or GDS)."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

layout_file, picture = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
flavours = ("L", "R", "SL")
macros = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_256x34", "fakeram7_64x256", "fakeram7_128x64"]

# The kit's layer map, so the kit's layer colours apply
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = ([os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
                    + [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in flavours]
                    + [os.path.join(platform, "lef", macro + ".lef") for macro in macros])
lefdef.read_lef_with_def = False
lefdef.produce_labels = False
lefdef.produce_pin_names = False

view = lay.LayoutView()
view.load_layout(layout_file, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()

# The die area, the top mesh and the vias would hide everything else
hidden = {235, 100, 80, 85, 90, 95, 75, 65, 55, 45, 35, 25, 21, 18}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.source_layer in hidden:
        node.visible = False
    layers.next()
view.zoom_fit()
view.save_image(picture, 1600, 820)
