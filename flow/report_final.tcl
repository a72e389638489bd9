# Routed timing at one corner and in one mode, on extracted parasitics

source flow/libraries.tcl
read_db $::env(RESULTS)/6_final.odb
set level [[ord::get_db_block] getName]
set mode $::env(MODE)

# Extract at the corner before the constraints are read, so that the port budgets count from the
# extracted tree
set spef_kept [expr {$mode eq "func" ? "$::env(RESULTS)/6_final_$corner.spef" : ""}]
set extract_prefix $::env(RESULTS)/6_final_${corner}_$mode
source flow/extract_corner.tcl
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# Slack of each clock, and the worst paths
set report $::env(RESULTS)/6_final_${corner}_$mode.rpt
set side [dict get {slow max fast min typ max} $corner]
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
foreach clock {clk_core clk_line} {
  report_checks -path_delay $side -path_group $clock -format end -group_path_count 20 -digits 3 >> $report
  report_checks -path_delay $side -path_group $clock -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
}
report_checks -path_delay $side -path_group asynchronous -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Spread of the register clock arrivals, which the skew target counts
set summary {}
foreach clock {clk_core clk_line} {
  with_output_to_variable text { report_checks -path_delay max -path_group $clock -format slack_only -digits 3 }
  regexp {\n\s*\S+\s+(-?[\d.]+)} $text -> setup
  with_output_to_variable text { report_checks -path_delay min -path_group $clock -format slack_only -digits 3 }
  regexp {\n\s*\S+\s+(-?[\d.]+)} $text -> hold
  set latencies [dict values [lindex [::clock_arrival::sinks $clock] 1]]
  set latencies [lsort -real $latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  lappend summary [format "Timing: %s %s %s: setup %s ns, hold %s ns, register clock arrivals %.3f to %.3f ns (mean %.3f, spread %.3f)" \
    $corner $mode $clock $setup $hold [lindex $latencies 0] [lindex $latencies end] $mean [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
}

# Read loop: each delay buffer's clock against its capture registers, and its read paths
proc rising_arrival {pin} {
  with_output_to_variable text { report_arrival $pin }
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}
if {$mode eq "func"} {
  set buffers [lsort -dictionary [lmap cell [get_cells -filter "ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist" *] { get_full_name $cell }]]
  foreach buffer $buffers {
    regexp {u_dbuf_(\d+)} $buffer -> bank
    set macro_clock [format %.3f [rising_arrival [get_pins $buffer/B_CLK]]]
    set capture_clocks [lmap pin [get_pins -of_objects [get_cells u_bank_read.u_capture_$bank.data_q*] -filter "name == CLK"] {
      format %.3f [rising_arrival $pin]
    }]
    set capture_clocks [lsort -real $capture_clocks]
    with_output_to_variable text { report_checks -path_delay $side -from [get_cells $buffer] -format slack_only -digits 3 }
    regexp {\n\s*\S+\s+(-?[\d.]+)} $text -> read_slack
    lappend summary [format "Read loop: %s bank %s: B_CLK at %s ns, %d capture registers at %s to %s ns, read path slack %s ns" \
      $corner $bank $macro_clock [llength $capture_clocks] [lindex $capture_clocks 0] [lindex $capture_clocks end] $read_slack]
    report_checks -path_delay $side -from [get_cells $buffer] -fields {slew capacitance fanout} -digits 3 >> $report
  }
}

# Clock arrivals at the clock pins of the blocks, partitions and macros
if {$mode eq "func"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set arrivals {}
    foreach pin [lsort -dictionary [lmap pin [get_pins -of_objects [get_cells [$inst getName]]] { get_full_name $pin }]] {
      if {[sta::is_clock [get_pins $pin]] && ![catch {rising_arrival [get_pins $pin]} arrival]} {
        lappend arrivals [format "%s %.3f ns" [lindex [split $pin /] end] $arrival]
      }
    }
    if {[llength $arrivals]} {
      lappend summary "Clock: $corner [$inst getName]: [join $arrivals {, }]"
    }
  }
}

foreach line $summary {
  puts $line
}
set channel [open $::env(RESULTS)/6_final_${corner}_$mode.summary w]
puts $channel [join $summary "\n"]
close $channel
