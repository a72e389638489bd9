# Wire values for the estimates of placement, the clock trees and global routes

source $platform/setRC.tcl

# Read the platform's values, to be scaled below
set platform_layer_rc {}
set platform_wire_rc {}
set channel [open $platform/setRC.tcl]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    dict set platform_layer_rc $layer [list $resistance $capacitance]
  } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
    dict set platform_wire_rc $kind [list $resistance $capacitance]
  }
}
close $channel
if {[dict size $platform_layer_rc] < 5 || [dict size $platform_wire_rc] < 2} {
  puts "Error: $platform/setRC.tcl gave only [dict size $platform_layer_rc] layer and [dict size $platform_wire_rc] wire values"
  exit 1
}

# Take the routing layers and vias from the level's own table where it has one (ohm/um and fF/um, and
# ohm a cut), measured on the extraction of its routed layout
if {[info exists estimate_layer_rc]} {
  dict for {layer values} $estimate_layer_rc {
    lassign $values resistance capacitance
    dict set platform_layer_rc $layer [list [expr {$resistance * 1e-3}] [expr {$capacitance * 1e-3}]]
  }
  dict for {via resistance} $estimate_via_resistance {
    set_layer_rc -via $via -resistance [expr {$resistance * 1e-3}]
  }
  puts "Estimates: [dict size $estimate_layer_rc] routing layers and [dict size $estimate_via_resistance] vias from the level's table"
}

# Scale the capacitance to the slow corner, as sign-off's extraction does (1.12 times nominal), so that
# repairs on estimates aim at the parasitics of the routed layout. One set of values serves every corner
# of the session: values given by corner changed the estimates of both corners in trials, and the slow
# corner's values read hold at the fast one on the safe side.
if {[info exists estimate_capacitance_scale] || [info exists estimate_layer_rc]} {
  set scale [expr {[info exists estimate_capacitance_scale] ? $estimate_capacitance_scale : 1.0}]
  dict for {layer values} $platform_layer_rc {
    lassign $values resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  dict for {kind values} $platform_wire_rc {
    lassign $values resistance capacitance
    set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  puts "Estimates: wire capacitance at $scale times nominal"
}
