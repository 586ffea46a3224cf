# GDS merge

import sys

import pya

# Read the routed DEF over the technology and cell abstracts
# The LEF files are given by absolute path, because the technology file counts its own from the DEF's folder and a
# via lost that way is only a warning.
technology = pya.Technology()
technology.load(layout_tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"GDS: read {def_file}, top cell {top.name}")

# Put the kit's drawn cells in place of their abstracts
used = {layout.cell(index).name for index in top.called_cells()}
drawn = set()
for gds_file in cell_gds.split():
    library = pya.Layout()
    library.read(gds_file)
    for cell in library.each_cell():
        if cell.name not in used or cell.name in drawn:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        drawn.add(cell.name)
    print(f"GDS: {gds_file} gives {len(drawn)} cells so far")

# Allow no library cell without its drawn layout
# The SRAMs have no layout in the kit and stay as abstracts, which sign-off reads as black boxes.
missing = sorted(name for name in used if name not in drawn and name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL")))
if missing:
    print(f"GDS: no drawn layout for {len(missing)} cells, such as {missing[:5]}")
    sys.exit(1)

layout.write(gds_file_out)
print(f"GDS: wrote {gds_file_out} with {len(drawn)} drawn cells")
