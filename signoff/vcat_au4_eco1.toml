# The [frozen] table starts from the released layout. flow/eco1_frozen.py writes it, listing what the ECO adds
# to the clock tree and the dead cells that it removes, and make eco1-au4 fails where it differs
include = ["signoff/vcat_au4_eco1.limits.toml", "signoff/vcat_au4_eco1_frozen.toml"]
design = "build/eco1/designs/vcat_au4_eco1.json"

[[mode]]
name = "func"
sdc = ["constraints/vcat_au4_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcat_au4_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# the top's output FIFO, which the bench simulates around the partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The patched RTL's synthesis, and the released layout after the ECO
[files]
synth = "build/eco1/vcat_au4/1_synth.v"
def = "build/eco1/vcat_au4/6_final.def"
gds = "build/eco1/vcat_au4/6_final.gds"

# The ECO's own targets, from the specification's change F12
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
max = 1000

[[goal]]
figure = "setup_slack_ns"
min = 0.5

[[goal]]
figure = "hold_slack_ns"
min = 0.05
