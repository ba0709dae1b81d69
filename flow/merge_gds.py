import pya

# DEF AND LEF
# The LEF files are named here in full: the technology file would look for them beside the DEF.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# The DEF brings each cell as its LEF abstract; these are emptied and filled from the GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)
empty = [cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != design]
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)[:20]))
merged.write(out)
print("wrote " + out)
