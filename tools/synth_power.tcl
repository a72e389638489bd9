# Synthesis with gatesyn for the power trials
#   [CLOCK_GATING="-min_bits N -max_bits M"] gatesyn tools/synth_power.tcl TOP FILE_LIST SDC OUT_DIR [BLACK_BOX ..]

set gating [expr {[info exists ::env(CLOCK_GATING)] ? [string trim $::env(CLOCK_GATING)] : ""}]

# Run the release script unchanged, with gates inferred from register enables where CLOCK_GATING is set
rename synthesize release_synthesize
proc synthesize {args} {
  global gating
  if {$gating ne ""} {
    unset_dont_use sg13g2_slgcp_1
    set_clock_gating -cells sg13g2_slgcp_1 {*}$gating
  }
  release_synthesize {*}$args
}

source tools/synth.tcl

# Wire the inferred gates' test inputs to scan_mode, as the RTL's own gates are, so that every gate is open
# through scan shift and capture. Synthesis ties them to a constant 0, which is checked first.
proc wire_test_inputs {netlist_file} {
  set handle [open $netlist_file]
  set netlist [read $handle]
  close $handle

  set ties {}
  foreach {match net} [regexp -all -inline {sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\(([^)]+)\)} $netlist] {
    lappend ties [string trim $net]
  }
  set pattern {(sg13g2_slgcp_1\s+clockgate\$_\d+\s*\([^;]*?\.SCE\()([^)]+)(\))}
  set gates 0
  foreach {match head net tail} [regexp -all -inline $pattern $netlist] {
    incr gates
    set net [string trim $net]
    if {$net ne "scan_mode" && [lsearch -exact $ties $net] < 0 && $net ni {"1'b0" "1'h0"}} {
      puts "Error: inferred gate test input on $net, which is neither scan_mode nor a constant 0"
      exit 1
    }
  }
  set netlist [regsub -all $pattern $netlist {\1scan_mode\3}]
  set wired [llength [regexp -all -inline {sg13g2_slgcp_1\s+clockgate\$_\d+\s*\([^;]*?\.SCE\(scan_mode\)} $netlist]]
  if {$wired != $gates} {
    puts "Error: $wired of $gates inferred gates have their test input on scan_mode"
    exit 1
  }
  set handle [open $netlist_file w]
  puts -nonewline $handle $netlist
  close $handle
  puts "Gating: $gates inferred gates, test inputs on scan_mode"
}

if {$gating eq ""} {
  puts "Gating: none inferred"
} else {
  wire_test_inputs [file join [lindex $argv 3] synth.v]
}
