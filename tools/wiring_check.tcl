# Wiring faults of a routed design

# Count the opens and loose ends that laypnr's check_wiring finds, for the stage to judge
set opens [check_wiring]
