# ECO 2: netlist edit and placement on ECO 1's routed partition

# Run ECO 1's edit on the database that RELEASED names, with the prefix eco2_ on every cell and net that
# the edit creates, because ECO 1's leaf buffers, ties and nets already hold the eco1_ names
set channel [open flow/eco1_edit.tcl]
set edit [string map {eco1_ eco2_} [read $channel]]
close $channel
eval $edit
