# -----------------------------------------------------------------------------
# merge_gds.py : stream a routed DEF with the kit's cell layouts
# -----------------------------------------------------------------------------
# Run in KLayout: klayout -zz -r scripts/merge_gds.py -rd input_def=DEF
#   -rd output_gds=GDS -rd macros="SRAM.gds ..." [-rd lefs="BLOCK.lef ..."]

import os

import pya


def fail(message):
    raise RuntimeError(f"merge_gds.py: {message}")

# =============================================================================
# Kit files
# =============================================================================

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")

# A kit macro's LEF is found by its GDS name; a hardened block's is given.
macro_gds = [path for path in macros.split() if path]
block_lefs = [path for path in globals().get("lefs", "").split() if path]
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
             os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
for path in macro_gds:
    kit_lef = os.path.join(platform, "lef", os.path.basename(path).replace(".gds", ".lef"))
    if os.path.isfile(kit_lef):
        lef_files.append(kit_lef)
lef_files += block_lefs
cell_gds = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + macro_gds

for path in lef_files + cell_gds + [input_def]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# =============================================================================
# DEF with the cells' layouts
# =============================================================================

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(input_def, options)
top_name = layout.top_cell().name
for path in cell_gds:
    layout.read(path)

# The SRAM's bit-cell kit holds a few empty cells of its own.
empty = [cell.name for cell in layout.each_cell()
         if cell.name != top_name and cell.is_empty() and not cell.name.startswith("VIA")
         and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_")]
if empty:
    fail("cells without layout: " + " ".join(sorted(empty)[:20]))

# =============================================================================
# Pins
# =============================================================================

# The deck reads pins on datatype 2 beside their labels on 25. The kit's map
# puts DEF pins there; a pin left on the router's datatype 16 is copied over.
top = layout.cell(top_name)
for info in list(layout.layer_infos()):
    if info.datatype == 16:
        top.shapes(layout.layer(pya.LayerInfo(info.layer, 2))).insert(top.shapes(layout.layer(info)))

pin_shapes = 0
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == 2:
        pin_shapes += top.shapes(index).size()
if pin_shapes == 0:
    fail("no pin shapes on datatype 2")
print(f"merge_gds.py: {pin_shapes} pin shapes")

# =============================================================================
# Output
# =============================================================================

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)
output.write(output_gds)
print(f"merge_gds.py: wrote {output_gds} ({top_name})")
