# ECO 3: netlist edit and placement on a routed partition

# Run ECO 1's edit on the database that RELEASED names, with the prefix eco3_ on every cell and net that
# the edit creates, because the start already holds ECO 1's and ECO 2's eco1_ and eco2_ names
set channel [open flow/eco1_edit.tcl]
set edit [string map {eco1_ eco3_} [read $channel]]
close $channel
eval $edit
