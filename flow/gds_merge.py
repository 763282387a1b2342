"""Layout stream from the final DEF and the cells' layouts."""

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path, gds_path = sys.argv[1], sys.argv[2]
flavors = ["R", "L", "SL"]
top_name = "haiphong_mpt"

# Read the DEF with the kit's layer map, giving the LEF files by full path,
# since the technology file counts its own from the DEF's folder
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors
] + [os.path.join(platform, "lef", "fakeram_256x128.lef")]
lefdef.read_lef_with_def = False
layout = db.Layout()
print(f"Reading {def_path}")
layout.read(def_path, options)
top = layout.cell(top_name)

# Empty the cells drawn from LEF and read their layouts in their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for flavor in flavors:
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds")
    print(f"Reading {path}")
    layout.read(path)

# Copy the top's pin shapes onto the drawn metal, since the DEF reader puts
# a pin's stub on the pin datatype alone
for number in range(1, 10):
    metal = 19 if number == 1 else 20 if number == 2 else 10 * number
    pins = layout.find_layer(metal, 251)
    if pins is not None:
        top.shapes(layout.layer(metal, 0)).insert(top.shapes(pins))

# Keep the top's tree alone, and leave only the SRAMs empty
stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)
empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram_"))
if empty:
    sys.exit(f"Cells without a layout: {', '.join(empty)}")
stream.write(gds_path)
print(f"Wrote {gds_path}")
