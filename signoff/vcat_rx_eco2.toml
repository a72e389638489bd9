# The [frozen] table starts from the released top's layout. flow/eco2_rx_frozen.py writes it, listing the
# registers and leaf buffers that the edit adds to the clock tree and the registers and dead cells that it
# removes, and make eco2-rx fails where it differs
include = ["signoff/vcat_rx_eco2.limits.toml", "signoff/vcat_rx_eco2_frozen.toml"]
design = "build/eco2/designs/vcat_rx_eco2.json"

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
lef = "build/eco2/vcat_au4/$views/vcat_au4.lef"
gds = "build/eco2/vcat_au4/6_final.gds"
lib = { slow = "build/eco2/vcat_au4/$views/vcat_au4_slow.lib", typical = "build/eco2/vcat_au4/$views/vcat_au4_typ.lib", fast = "build/eco2/vcat_au4/$views/vcat_au4_fast.lib" }

# The top is the released layout edited by ECO 2, streamed with the ECO partition
[files]
synth = "build/eco2/vcat_rx/1_synth.v"
def = "build/eco2/vcat_rx/6_final.def"
gds = "build/eco2/vcat_rx/6_final.gds"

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

# The ECO's own targets at the top, from the specification's changes F14 and F15. No released cell may
# move, and the clock tree changes only where the change removes registers.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1200

[[goal]]
figure = "setup_slack_ns"
min = 0.3

[[goal]]
figure = "hold_slack_ns"
min = 0.05
