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


# cells built alike, whatever their children are named
def digest(cell, known):
    if cell.cell_index() not in known:
        source = cell.layout()
        shapes = sorted((info.layer, info.datatype, str(shape.text if shape.is_text() else shape.polygon))
                        for index, info in zip(source.layer_indexes(), source.layer_infos()) for shape in cell.shapes(index).each())
        children = sorted((digest(instance.cell, known), str(instance.cplx_trans), str(instance.a), str(instance.b), instance.na, instance.nb)
                          for instance in cell.each_inst())
        known[cell.cell_index()] = hash((tuple(shapes), tuple(children)))
    return known[cell.cell_index()]


# Copies the cells below source into target, an empty cell of the design. A child whose name the
# design already holds is taken from there if it is built alike, and must be, if its name is shared.
def copy_tree(source, target, rename, shared):
    theirs, ours = {}, {}
    mapped, copies = {source.cell_index(): target.cell_index()}, [(source, target)]
    for index in source.called_cells():
        child = source.layout().cell(index)
        name = rename(child.name)
        if layout.has_cell(name):
            held = layout.cell(name)
            same = digest(held, ours) == digest(child, theirs)
            if name in shared and not same:
                raise RuntimeError("%s in %s is not drawn as the kit's cell" % (child.name, source.name))
            if same:
                mapped[index] = held.cell_index()
                continue
            name = layout.unique_cell_name(name)
        copy = layout.create_cell(name)
        mapped[index] = copy.cell_index()
        copies.append((child, copy))
    for cell, copy in copies:
        for layer, info in zip(cell.layout().layer_indexes(), cell.layout().layer_infos()):
            copy.shapes(layout.layer(info.layer, info.datatype)).insert(cell.shapes(layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[instance.cell_index]
            copy.insert(array, instance.prop_id)


# kit macros and pads, whose cells may share names across libraries
wanted = {cell.name: cell for cell in masters}
for gds in globals().get("macro_gds", "").split():
    library = pya.Layout()
    library.read(gds)
    for cell in library.each_cell():
        if cell.name in wanted and wanted[cell.name].is_empty():
            copy_tree(cell, wanted[cell.name], lambda name: name, set())

# Hardened blocks keep the kit's cells under their own names, and the rest of their cells are renamed
# after the block, since their vias are named like the top's but need not be drawn alike.
kit_cells = set()
for gds in cell_gds.split():
    library = pya.Layout()
    library.read(gds)
    kit_cells.update(cell.name for cell in library.each_cell())
for gds in globals().get("block_gds", "").split():
    block = pya.Layout()
    block.read(gds)
    source = block.top_cell()
    if source.name not in wanted:
        raise RuntimeError("the design places no block " + source.name)
    prefix = source.name + "_"
    copy_tree(source, wanted[source.name], lambda name, prefix=prefix: name if name in kit_cells else prefix + name, kit_cells)

empty = [cell.name for cell in masters if layout.cell(cell.name).is_empty()]
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)))

# seal ring, flat in the design's cell
if globals().get("seal_ring"):
    ring = pya.Layout()
    ring.read(seal_ring)
    for layer, info in zip(ring.layer_indexes(), ring.layer_infos()):
        shapes = pya.Region(ring.top_cell().begin_shapes_rec(layer))
        if not shapes.is_empty():
            top.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)

# the design's cell and what it holds, without the rest of the kit's library, and without time
# stamps so that the same DEF always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
top.write(output, save)
print("wrote %s with %d cells" % (output, len(list(top.each_child_cell()))))
