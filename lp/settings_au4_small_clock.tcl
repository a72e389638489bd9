# Partition settings, trial of clock-tree buffers of at most 4x drive

source flow/settings_power_au4.tcl

# Clock trees
# Bar the 8x and 16x buffers and inverters, which drive most of the partition's clock power
set_dont_use {sg13g2_buf_16 sg13g2_inv_16 sg13g2_buf_8 sg13g2_inv_8}
