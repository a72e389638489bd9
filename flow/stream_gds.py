# GDS of a routed DEF with the layouts of its cells merged in

import sys

import pya

# Variables that klayout's -rd options set
def_file, out_file, map_file = globals()["def"], globals()["out"], globals()["map"]
lef_files = globals()["lef"].split()
gds_files = globals()["gds"].split()

# Read the DEF with the LEF files named here, not found from the DEF's folder, so that no via is lost
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.dbu = 0.001
config.lef_files = lef_files
config.map_file = map_file
config.read_lef_with_def = False
config.produce_via_geometry = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("GDS: read %s, top cell %s, %d cells" % (def_file, top.name, layout.cells()), flush=True)


def signature(cell):
    """Size and shape count of a cell and everything below it, to tell two cells of one name apart."""
    count = 0
    for index in [cell.cell_index()] + list(cell.called_cells()):
        below = cell.layout().cell(index)
        count += sum(below.shapes(layer).size() for layer in cell.layout().layer_indexes())
    return (cell.bbox().to_s(), count)


# Copy a library cell's shapes and instances into a cell of the layout. A subcell that is also placed in
# the top cell, such as a standard cell inside a partition, reuses the drawn layout of that cell if the two
# have the same size and shape count. Every other subcell is copied, under a new name where the name is
# taken, so that the vias of the DEF and the cells of other libraries are never overwritten.
drawn = {}


def copy_cell(source, target, copies):
    library = source.layout()
    for layer in library.layer_indexes():
        target.shapes(layout.layer(library.get_info(layer))).insert(source.shapes(layer))
    for instance in source.each_inst():
        child = library.cell(instance.cell_index)
        if child.cell_index() not in copies:
            earlier = drawn.get(child.name)
            if earlier is not None and signature(layout.cell(earlier)) == signature(child):
                copies[child.cell_index()] = earlier
            else:
                new = layout.create_cell(child.name)
                copy_cell(child, new, copies)
                copies[child.cell_index()] = new.cell_index()
        array = instance.cell_inst.dup()
        array.cell_index = copies[child.cell_index()]
        target.insert(array)


# Replace each placed cell's abstract with its drawn layout, with the cells below it
placed = {layout.cell(index).name for index in top.each_child_cell()}
replaced = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    copies = {}
    for name in sorted(placed - replaced):
        source = library.cell(name)
        if source is None:
            continue
        target = layout.cell(name)
        target.clear()
        copy_cell(source, target, copies)
        drawn[name] = target.cell_index()
        replaced.add(name)
    print("GDS: merged %s" % path, flush=True)

# Every placed cell but the vias must have a drawn layout
missing = sorted(name for name in placed - replaced if not name.startswith("VIA_"))
if missing:
    print("Error: no layout for %d cells: %s" % (len(missing), " ".join(missing[:20])), flush=True)
    sys.exit(1)

layout.write(out_file)
print("GDS: wrote %s with %d cell layouts merged, %d cells in all" % (out_file, len(replaced), layout.cells()), flush=True)
