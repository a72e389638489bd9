# Partition settings

# Floorplan
set aspect 1.6
set utilization 0.52
set site_width 0.48
set row_height 3.78
set keep_out 5.0
set channel 60.0

# Placement
set place_density 0.65
set signal_layers Metal2-Metal5

# Scan chains: 1 once the flow stitches them, and the target check then traces every chain
set scan_stitch 0
