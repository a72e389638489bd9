include = "signoff/vcat_au4.limits.toml"
design = "designs/vcat_au4.json"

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

[files]
synth = "build/vcat_au4/1_synth.v"
def = "build/vcat_au4/3_place.def"

# Scan chains shift at 25 MHz and leave 12 ns of the 40 ns period to the top
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every other port faces a boundary register of the top with 2.0 ns of wire
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20
