# Partition settings, trial without the capture-offset buffers

source flow/settings_power_au4.tcl

# Clock trees
# Leave each B_CLK where the tree builder puts it, which the 9.71 ns read stage allows
set offset_aim 1.0
set offset_bound 1.0
