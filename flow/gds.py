# Final GDS from the routed DEF and the kit's cell layouts: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_folder = os.path.join(platform, "lef")
flavours = ["R", "L", "SL"]
macros = ["fakeram_256x64", "fakeram7_64x256", "fakeram7_64x28", "fakeram7_256x32", "fakeram_256x128"]

# Layer map, LEFs and cell layouts
# The technology file's LEF paths count from the DEF's folder, so they are replaced by full ones here.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_folder, "asap7_tech_1x_201209.lef")] + \
    [os.path.join(lef_folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours] + \
    [os.path.join(lef_folder, f"{name}.lef") for name in macros]
lefdef.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in flavours]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every cell but the fakerams must come from the kit's layouts
# The fakerams have no layout and stay as their LEF pins, a black box.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in macros:
        continue
    if cell.is_empty():
        sys.exit(f"gds: cell {cell.name} has no layout")

# Pin shapes of the block are drawn as metal too
# The DEF reader puts them on the pin datatype alone, where wires that end on a pin would seem to stop
# short of it.
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    top.shapes(metal).insert(top.shapes(layout.layer(info)))

layout.write(gds_file)
print(f"gds: {top.name} with {layout.cells()} cells written to {gds_file}")
