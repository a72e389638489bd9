# Placement of a speed-grade trial

# Run the release's placement stage, with global placement drawn from the seed that GRADE_SEED gives, so
# that a second build of the same netlist can show the spread of the placements
rename global_placement release_global_placement
proc global_placement {args} {
  if {[info exists ::env(GRADE_SEED)] && $::env(GRADE_SEED) ne ""} {
    lappend args -random_seed $::env(GRADE_SEED)
  }
  puts "Placement: global_placement $args"
  release_global_placement {*}$args
}

source flow/place.tcl
