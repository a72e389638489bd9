# Top settings

# Floorplan
set aspect 2.0
set site_width 0.48
set row_height 3.78
set channel 30.0
set end_margin 30.0
set fifo_gap 60.0
set east_room 200.0
# A keep-out of half a channel leaves the channels between partitions plain.
set keep_out 15.0

# Placement, with TopMetal2 left to chip power
set place_density 0.60
set signal_layers Metal2-TopMetal1

# Scan chains: 1 once the flow stitches them, and the target check then traces every chain
set scan_stitch 0
