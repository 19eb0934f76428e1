# GDS stream of wenc

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "wenc"
# The kit ships no layout for the fakeram macros, so they stay empty cells.
allow_empty = re.compile(r"fakeram.*")

# Load the kit's technology with its layer map
# The LEF paths are given whole because the .lyt counts relative ones from the DEF's folder,
# and a DEF read with a missing LEF loses its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# the flow's technology LEF (flow/tech_lef.py), named by flow/settings.tcl
if "WENC_TECH_LEF" not in os.environ:
    sys.exit("WENC_TECH_LEF is not set: run this from the flow, which sets it in flow/settings.tcl")
lef_files = [os.environ["WENC_TECH_LEF"]]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lef_files += [os.path.join(platform, "lef", f"{master}.lef") for master in ("fakeram7_64x256", "fakeram7_256x34")]
for lef in lef_files:
    if not os.path.isfile(lef):
        sys.exit(f"gds: missing {lef}")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Read the DEF
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 (set by -rd)
top_index = layout.cell(top_name).cell_index()
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
print(f"gds: read {def_file} with {vias} via masters")  # noqa: F821
if vias == 0:
    sys.exit("gds: the DEF brought no vias, so the LEF views were not found")

# Empty the cells that came from LEF and load their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "R", "SL"):
    gds = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    print(f"gds: merging {gds}")
    layout.read(gds)

# Copy the top and what it places
stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# Check for empty and orphan cells
errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds: error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, {gds_file} not written")  # noqa: F821

# Write the stream
stream.write(gds_file)  # noqa: F821
print(f"gds: wrote {gds_file} with {top.child_instances()} instances in {top_name}")  # noqa: F821
