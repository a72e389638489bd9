# The grade's top is a new implementation of release 1.2's function on its floorplan, with no [frozen]
# table
include = "signoff/vcat_rx_g115.limits.toml"
design = "build/grade/designs/vcat_rx_g115.json"

# The grade partition's routed views; an early check can take the placed ones with -D views=views
[vars]
views = "final_views"

[[mode]]
name = "func"
sdc = ["constraints/grade_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcat_rx_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "vcat_au4"
lef = "build/grade/vcat_au4/$views/vcat_au4.lef"
gds = "build/grade/vcat_au4/6_final.gds"
lib = { slow = "build/grade/vcat_au4/$views/vcat_au4_slow.lib", typical = "build/grade/vcat_au4/$views/vcat_au4_typ.lib", fast = "build/grade/vcat_au4/$views/vcat_au4_fast.lib" }

# The grade's synthesis and layout at 8.70 ns, streamed with the grade's partition
[files]
synth = "build/grade/vcat_rx/1_synth.v"
def = "build/grade/vcat_rx/6_final.def"
gds = "build/grade/vcat_rx/6_final.gds"

# Scan enters after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched by location after the first global placement"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "line_*"
modes = ["shift"]
input_ns = [0.0, 5.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Raw resets reach only the reset synchronizers at the southwest corner
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_line_n"]
modes = ["func"]
reason = "each raw reset is asserted asynchronously and released through its own domain's reset synchronizer"

# The die is 9.05 mm2 and holds over 10,000 cells, so the deck runs as at a release
[decks]
extra_rules = false
