# Power recovery on spare slack, trial stage

# Size at the slow and the fast corner together, as the clock-tree stage repairs
set corners {slow fast}
source flow/libraries.tcl
source $::env(SETTINGS)
read_db $::env(RESULTS)/$::env(STAGE_IN).odb
set sdc_file $::env(FLOW_SDC)
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/wire_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2}
estimate_parasitics -placement
puts [format "Timing: %.3f ns setup, %.3f ns hold before recovery" [sta::worst_slack -max] [sta::worst_slack -min]]
set area_before [sta::format_area [rsz::design_area] 0]

# Give the spare slack above the margin to smaller cells, then hold the hold margin again
repair_timing -recover_power $::env(RECOVER_PERCENT) -setup_margin $::env(RECOVER_MARGIN)
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "Timing: %.3f ns setup, %.3f ns hold after recovery, area %s um2 before and %s um2 after" \
  [sta::worst_slack -max] [sta::worst_slack -min] $area_before [sta::format_area [rsz::design_area] 0]]
write_db $::env(RESULTS)/$::env(STAGE_OUT).odb
write_def $::env(RESULTS)/$::env(STAGE_OUT).def
