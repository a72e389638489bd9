# Reset paths that the layout constraints leave out

# The layout's constraints cut the paths from the reset synchronizers' last stages straight into the
# partitions' reset pins. The constraints of each mode, one a session, must find none of them, or the
# cut hides a real path.
source flow/libraries.tcl
read_db $::env(RESULTS)/3_place.odb
set found 0
set sdc $::env(MODE_SDC)
read_sdc $sdc
foreach {stage pins} {u_rst_core_sync.u_stage2 u_au4_*/rst_core_n u_rst_line_sync.u_stage2 u_au4_*/rst_line_n} {
  foreach delay {max min} {
    with_output_to_variable text {
      report_checks -path_delay $delay -unconstrained -from [get_cells $stage] -to [get_pins $pins] -format end
    }
    if {[regexp {No paths found} $text]} {
      puts "Resets: $sdc, no $delay path from $stage to $pins"
    } else {
      puts "Error: $sdc times a $delay path from $stage to $pins:\n$text"
      incr found
    }
  }
}
if {$found} {
  exit 1
}
