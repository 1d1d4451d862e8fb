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
# The DEF's metal fill comes in a cell of its own, which is drawn into the
# top cell itself.
fills = [cell for cell in layout.each_cell() if cell.name == top.name + "_DEF_FILL"]
for fill in fills:
    for inst in list(top.each_inst()):
        if inst.cell_index == fill.cell_index():
            inst.flatten()
    layout.delete_cell(fill.cell_index())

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

# TOPMETAL2 FILL OF A PARTITION
# A partition leaves TopMetal2 to the top, whose straps cross it in rows:
# tm2_rows gives the first row's centre above the partition's lower edge,
# the rows' pitch and their width, in um. TopMetal2 fill goes between the
# rows, 3.05 um from them and from the edges (TM2Fil.b, .c: 3.0 um), in
# shapes 10 um wide (TM2Fil.a1) and as tall as the gap allows (TM2Fil.a:
# 5 um at least). Without it the partition's own layout has no TopMetal2
# and fails the kit's global density (TM2.c: 25%).
try:
    tm2_rows
except NameError:
    tm2_rows = ""
tm2_fill_shapes = 0
if tm2_rows:
    centre, pitch, width = (float(value) for value in tm2_rows.split())
    space, fill_width, fill_min = 3.05, 10.0, 5.0
    dbu = layout.dbu
    if not top.begin_shapes_rec(layout.layer(134, 0)).at_end():
        raise RuntimeError("TopMetal2 shapes in a partition that leaves TopMetal2 to the top")
    die = top.bbox()
    left, bottom = die.left * dbu + space, die.bottom * dbu + space
    right, top_edge = die.right * dbu - space, die.top * dbu - space
    shapes = top.shapes(layout.layer(134, 22))
    row = -1
    while centre + row * pitch - width / 2 < top_edge:
        y0 = max(bottom, centre + row * pitch + width / 2 + space)
        y1 = min(top_edge, centre + (row + 1) * pitch - width / 2 - space)
        row += 1
        if y1 - y0 < fill_min:
            continue
        x = left
        while x + fill_width <= right:
            shapes.insert(pya.DBox(x, y0, x + fill_width, y1).to_itype(dbu))
            tm2_fill_shapes += 1
            x += fill_width + space
    print(f"TopMetal2 fill between the top's rows: {tm2_fill_shapes} shapes")

# WRITE
# Without the timestamps, the same database always gives the same file, so
# that a rebuilt layout can be compared with a release by its hash.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"{out_file}: {top.name}, {len(abstracts)} cells replaced, metal fill drawn in the top cell: {'yes' if fills else 'none'}")
