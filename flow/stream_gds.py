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

# Replace each cell's abstract with its drawn layout
placed = {layout.cell(index).name for index in top.each_child_cell()}
replaced = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    for name in sorted(placed - replaced):
        source = library.cell(name)
        if source is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source)
        replaced.add(name)
    print("GDS: merged %s" % path, flush=True)

# Every placed cell but the vias must have a drawn layout
missing = sorted(name for name in placed - replaced if not name.startswith("VIA_"))
if missing:
    print("Error: no layout for %d cells: %s" % (len(missing), " ".join(missing[:20])), flush=True)
    sys.exit(1)

layout.write(out_file)
print("GDS: wrote %s with %d cell layouts merged" % (out_file, len(replaced)), flush=True)
