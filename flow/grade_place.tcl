# Placement of a speed-grade trial

# Find the nets from each synchronizer's first stage to its second
proc synchronizer_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *u_stage1 [$inst getName]]} continue
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Hold or free the synchronizer nets
proc hold_synchronizer_nets {hold} {
  foreach net [synchronizer_nets] {
    if {$hold} {
      set_dont_touch [get_nets [$net getName]]
    } else {
      unset_dont_touch [get_nets [$net getName]]
    }
  }
}

# Run the release's placement stage, with global placement drawn from the seed that GRADE_SEED gives, so
# that a second build of the same netlist can show the spread of the placements
rename global_placement release_global_placement
proc global_placement {args} {
  if {[info exists ::env(GRADE_SEED)] && $::env(GRADE_SEED) ne ""} {
    lappend args -random_seed $::env(GRADE_SEED)
  }

  # Place without the routability passes where the settings ask for it. Their inflation spread the top's
  # cells until its placed wire grew by half, and the global route then overflowed under partition 0's pins.
  if {[info exists ::grade_routability_driven] && !$::grade_routability_driven} {
    set args [lsearch -all -inline -not -exact $args -routability_driven]
  }

  # Keep buffers off the synchronizer nets. Timing-driven placement once put one between the two stages of
  # the core reset synchronizer, and the scan stitching then stopped. The nets are freed for the stitching,
  # which joins each first stage to its chain, and held again by the repair below.
  hold_synchronizer_nets 1
  puts "Placement: global_placement $args, [llength [synchronizer_nets]] synchronizer nets held"
  release_global_placement {*}$args
  hold_synchronizer_nets 0
}

# Hold the synchronizer nets from the first repair on, through the later stages' repairs, and check that
# each first stage still drives its second stage's D pin directly
rename repair_design release_repair_design
proc repair_design {args} {
  hold_synchronizer_nets 1
  release_repair_design {*}$args
  foreach net [synchronizer_nets] {
    set second [lmap iterm [$net getITerms] {
      if {![string match *u_stage2 [[$iterm getInst] getName]] || [[$iterm getMTerm] getName] ne "D"} continue
      set iterm
    }]
    if {![llength $second]} {
      puts "Error: synchronizer net [$net getName] reaches no second stage directly"
      exit 1
    }
  }
  puts "Placement: [llength [synchronizer_nets]] synchronizer nets drive their second stages directly"
}

source flow/place.tcl
