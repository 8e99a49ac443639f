# the cells' own layouts take the place of their LEF abstracts; the SRAMs have none and keep theirs
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for path in gds.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None:
            continue
        target.clear()
        mapping = pya.CellMapping()
        mapping.for_single_cell_full(layout, target.cell_index(), library, source.cell_index())
        target.copy_tree_shapes(source, mapping)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top.name]
print("gds: cells without a layout:", " ".join(sorted(empty)) or "none")
layout.write(out)
