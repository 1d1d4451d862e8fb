import pya

# Run as: klayout -zz -r flow/lib/stream.py -rd def_file=DEF -rd lef_files="..."
#   -rd layer_map=MAP -rd gds_files="..." -rd out_file=GDS
# The layouts of the GDS files replace the abstracts that the LEF files give.

# ROUTED DESIGN
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files.split()
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.via_cellname_prefix = "VIA_"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell below the top but the vias loses its abstract, and the kit's and the
# partition's layouts are read over it. A cell of the partition that the
# top also uses is the kit's own and is read twice without change.
abstracts = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
for name in abstracts:
    layout.cell(name).clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    layout.read(path, merge)

missing = [name for name in abstracts if layout.cell(name).is_empty()]
if missing:
    raise RuntimeError("no layout for " + " ".join(sorted(missing)))

# WRITE
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"{out_file}: {top.name}, {len(abstracts)} cells replaced")
