# Clock trees, then timing repair on the built trees

# Repair at the slow and the fast corner together
set corners {slow fast}
source flow/libraries.tcl
source $::env(SETTINGS)
read_db $::env(RESULTS)/3_place.odb
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
source flow/wire_rc.tcl
set_dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers

# Root the level's own subtrees
if {[info exists clock_roots]} {
  source $clock_roots
}

# Build both trees. Leaves drive at most eight pins, the library's fanout limit, and the skew bound
# keeps the builder from spending skew on timing.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
report_cts -out_file $::env(RESULTS)/4_cts_tree.rpt

# Even out what the tree builder leaves to the level
if {[info exists clock_balance]} {
  source $clock_balance
}

# Read the constraints again, so that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold with a margin that the delay buffers' address and enable pins need
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the trees and the timing
estimate_parasitics -placement
set report $::env(RESULTS)/4_cts_timing.rpt
report_clock_skew > $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
foreach clock {clk_core clk_line} {
  report_checks -path_delay max -path_group $clock -format end -group_path_count 10 -digits 3 >> $report
  report_checks -path_delay min -path_group $clock -format end -group_path_count 10 -digits 3 >> $report
}
report_checks -path_delay max -path_group clk_core -fields {slew capacitance fanout} -digits 3 >> $report
report_design_area >> $report
puts [format "Timing: %.3f ns setup, %.3f ns hold" [sta::worst_slack -max] [sta::worst_slack -min]]

source flow/checks.tcl
write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
