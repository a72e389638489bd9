# Abstract and timing view of the partition for the top, one corner a session

source flow/libraries.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$::env(RESULTS)/views"}]
read_db $::env(RESULTS)/$stage.odb

# A placed partition is timed on estimates with ideal clocks. A routed one is extracted first, so that
# the port budgets and the clock latencies in its view count from its built tree.
if {$stage eq "3_place"} {
  read_sdc constraints/vcat_au4_view.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  set spef_kept ""
  set extract_prefix $::env(RESULTS)/views_extract_$corner
  source flow/extract_corner.tcl
  set ::clock_tree_built 1
  read_sdc constraints/vcat_au4_view.sdc
  set_propagated_clock [all_clocks]
}

# Block every routing layer that the partition uses over its whole outline
write_abstract_lef -bloat_occupied_layers $views/vcat_au4.lef
write_timing_model -library_name vcat_au4_$corner $views/vcat_au4_$corner.lib
