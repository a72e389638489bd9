# Hand-off views of a routed level

source flow/libraries.tcl
read_db $::env(RESULTS)/6_final.odb
set level [[ord::get_db_block] getName]
set view $::env(VIEW)

# Stop on a port driver in the constraints of a timing model, which would count it into every arc
if {$view eq "timing"} {
  proc set_driving_cell {args} {
    puts "Error: $::env(VIEW_SDC) sets a driving cell, which the timing model would count into every arc"
    exit 1
  }
}

# Extract at the corner before the constraints are read, so that the port budgets count from the
# extracted tree
set spef_kept ""
set extract_prefix $::env(RESULTS)/handoff_extract_$corner
source flow/extract_corner.tcl
set ::clock_tree_built 1
set sdc_file $::env(VIEW_SDC)
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
set views $::env(VIEWS)

# Abstract and timing model of one corner
if {$view eq "timing"} {
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    puts "Handoff: $level abstract written to $views/$level.lef"
  }
  write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
  puts "Handoff: $level timing model at the $corner corner written to $views/${level}_$corner.lib"
}

# Constraints of one mode, with the port budgets resolved against this layout's clock arrivals
if {$view eq "sdc"} {
  set mode $::env(MODE)
  write_sdc -no_timestamp -digits 4 $views/${level}_$mode.sdc
  puts "Handoff: $level constraints of the $mode mode written to $views/${level}_$mode.sdc"
}
