# The [frozen] table starts from ECO 3's routed partition, which ECO 4 edits. flow/eco4_frozen.py writes it,
# listing what the ECO adds to the clock tree and the dead cells that it removes, and make eco4-au4 fails
# where it differs
include = ["signoff/vcat_au4_eco4.limits.toml", "signoff/vcat_au4_eco4_frozen.toml"]
design = "build/eco4/designs/vcat_au4_eco4.json"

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

# The patched RTL's synthesis, and ECO 3's layout after ECO 4
[files]
synth = "build/eco4/vcat_au4/1_synth.v"
def = "build/eco4/vcat_au4/6_final.def"
gds = "build/eco4/vcat_au4/6_final.gds"

# Scan enters after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

# Register writes use only CONFIG.vc3
[[allow]]
what = "unread_input"
names = ["reg_req_wdata"]
reason = "CONFIG holds one bit (vc3), and a write of any value clears a counter, so data bits 31 to 1 are never read"

# Clock-domain crossings, each as the specification's Crossings table gives it
[[crossing]]
scheme = "synchroniser"
from = ["g_member[*].g_event[*].g_sync.u_event_sync.toggle_q", "g_member[*].u_arm_control.gray_q", "g_member[*].u_arm_control.req_toggle_q", "g_member[*].u_arm_receive.ack_toggle_q", "g_member[*].u_count_tx.gray_q", "u_config_rx.ack_toggle_q", "u_config_tx.req_toggle_q", "u_record_rx.ack_toggle_q", "u_record_tx.req_toggle_q"]
reason = "counter event toggles, Gray write and read counts, and the request and acknowledge toggles of the record, CONFIG and arm handshakes. Each Gray count bit is bounded to the core period, the smaller of the two, so that no first stage sees two steps of a count at once, and each toggle to one period of its destination clock. The published write count also jumps to 0 at a change of mode, and the core side takes no copy from a request that changes the mode, or from a re-send after a reset, until four core cycles after its acknowledge, so a mixed value of that jump is never taken"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_status.own_reset_q", "u_line_reset_status.own_reset_q"]
reason = "each domain's reset status, synchronized into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_record_tx.holding_q"]
reason = "the record holding register is loaded before its request toggle and held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_config_tx.send_vc3_q"]
reason = "the CONFIG value is loaded before its request toggle and held until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["g_member[*].u_arm_control.req_arm_q"]
reason = "the arm or disarm value is loaded before its request toggle and held until the acknowledge returns"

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

# The ECO's own targets, from the specification's change F18
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

[[goal]]
figure = "setup_slack_ns"
min = 0.5

[[goal]]
figure = "hold_slack_ns"
min = 0.05
