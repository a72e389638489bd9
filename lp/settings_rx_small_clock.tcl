# Top settings, trial of clock-tree buffers of at most 4x drive

source flow/settings_grade_rx.tcl

# Clock trees
set_dont_use {sg13g2_buf_16 sg13g2_inv_16 sg13g2_buf_8 sg13g2_inv_8}
