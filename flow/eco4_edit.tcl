# ECO 4: netlist edit and placement on a routed partition

# Run ECO 1's edit on the database that RELEASED names, with the prefix eco4_ on every cell and net that
# the edit creates, because the start already holds the eco1_, eco2_ and eco3_ names of earlier ECOs
set channel [open flow/eco1_edit.tcl]
set edit [string map {eco1_ eco4_} [read $channel]]
close $channel
eval $edit
