# Placed timing at the slow corner, in the functional mode

source flow/libraries.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Worst slack of each clock, then the worst paths
set report $::env(RESULTS)/3_place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
foreach clock {clk_core clk_line} {
  report_checks -path_delay max -path_group $clock -format slack_only -digits 3 >> $report
}
foreach clock {clk_core clk_line} {
  report_checks -path_delay max -path_group $clock -group_path_count 20 -format end -digits 3 >> $report
  report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
}
report_checks -path_delay max -path_group asynchronous -group_path_count 1 -digits 3 >> $report
report_design_area >> $report
