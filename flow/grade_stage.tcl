# Release stage script with a speed grade's constraints

# The routed reports and the partition's views read each mode's constraints by the level's name. A speed
# grade runs them unchanged, with its own functional and view constraints, which set its core period, in
# place of the release's. The shift mode keeps the release's constraints, since its clocks do not change.
rename read_sdc release_read_sdc
proc read_sdc {args} {
  set grade_files {
    constraints/vcat_au4_func.sdc constraints/grade_au4_func.sdc
    constraints/vcat_au4_view.sdc constraints/grade_au4_view.sdc
    constraints/vcat_rx_func.sdc constraints/grade_rx_func.sdc
  }
  set file [lindex $args end]
  if {[dict exists $grade_files $file]} {
    set file [dict get $grade_files $file]
    puts "Constraints: $file in place of [lindex $args end]"
  }
  release_read_sdc {*}[lrange $args 0 end-1] $file
}

source $::env(STAGE_SCRIPT)
