"""Streams a stage's DEF to GDS with the kit's cells as instances (klayout -zz -r flow/gds.py -rd build=DIR -rd stage=6_final)."""
import os

import pya

build = globals().get("build", "build/agr")
stage = globals().get("stage", "6_final")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
flavours = ("L", "R", "SL")
macros = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_256x34", "fakeram7_64x256", "fakeram7_128x64"]

# Technology with absolute LEF paths, so vias survive wherever the DEF lies
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = ([os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
                    + [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in flavours]
                    + [os.path.join(platform, "lef", macro + ".lef") for macro in macros])
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, stage + ".def"), options)
top = layout.cell("agr")

# Cell views from the kit's GDS replace the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in flavours:
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour))

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell("agr").copy_tree(top)

# The fakeram macros ship no layout; every other cell must have one
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print("ERROR: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != "agr" and cell.parent_cells() == 0:
        print("ERROR: orphan cell %s" % cell.name)
        errors += 1
if errors:
    raise SystemExit(1)
result.write(os.path.join(build, stage + ".gds"))
print("wrote %s" % os.path.join(build, stage + ".gds"))
