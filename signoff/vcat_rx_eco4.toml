# The fix lies inside the partition, so the top is ECO 2's routed top unchanged, read with the ECO partition
include = "signoff/vcat_rx_eco4.limits.toml"
design = "build/eco4/designs/vcat_rx_eco4.json"

# The ECO partition's routed views
[vars]
views = "final_views"

[[mode]]
name = "func"
sdc = ["constraints/vcat_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcat_rx_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "vcat_au4"
lef = "build/eco4/vcat_au4/$views/vcat_au4.lef"
gds = "build/eco4/vcat_au4/6_final.gds"
lib = { slow = "build/eco4/vcat_au4/$views/vcat_au4_slow.lib", typical = "build/eco4/vcat_au4/$views/vcat_au4_typ.lib", fast = "build/eco4/vcat_au4/$views/vcat_au4_fast.lib" }

# ECO 2's top, copied and compared byte for byte, streamed again with the ECO partition
[files]
synth = "build/eco4/vcat_rx/1_synth.v"
def = "build/eco4/vcat_rx/6_final.def"
gds = "build/eco4/vcat_rx/6_final.gds"

[frozen]
start = "build/eco2/vcat_rx/6_final.v"
keep = ["ports", "netlist", "logic", "clock_tree"]
reason = "the fix lies inside the partition, so the top's netlist, ports, logic and clock tree must stay as ECO 2 left them; its layout is ECO 2's DEF, which make eco4-rx compares byte for byte and fails on any difference, so placement, pins, outline and layers are not listed"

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

# The ECO's own targets at the top, from the specification's change F18: no cell added, removed or
# resized; cells moved and nets routed again are 0 by the byte comparison of the layout with its start
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.3

[[goal]]
figure = "hold_slack_ns"
min = 0.05
