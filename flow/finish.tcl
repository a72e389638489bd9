# Fill cells and the final database

source flow/libraries.tcl
source $::env(SETTINGS)
if {![info exists routed_stage]} {
  set routed_stage 5_2_route
}
read_db $::env(RESULTS)/$routed_stage.odb

# Fill the gaps in the rows. Decap cells stay out, because they break the kit's rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

set ::clock_tree_built 1
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
source flow/checks.tcl
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v
