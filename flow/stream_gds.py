import pya

# layers of the kit, with the LEF views only for the DEF's cell names and vias
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# The cells' layouts replace the abstracts that the LEF reader drew.
cells = [layout.cell(index) for index in top.each_child_cell()]
masters = [cell for cell in cells if not cell.name.startswith("VIA")]
for cell in masters:
    cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for gds in cell_gds.split():
    layout.read(gds, merge)

empty = [cell.name for cell in masters if layout.cell(cell.name).is_empty()]
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)))

# the design's cell and what it holds, without the rest of the kit's library, and without time
# stamps so that the same DEF always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
top.write(output, save)
print("wrote %s with %d cells" % (output, len(list(top.each_child_cell()))))
