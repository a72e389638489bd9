# Detailed route of an edited top

# Nets that a router message names, by net or by instance pin
proc named_nets {message} {
  set block [ord::get_db_block]
  set nets {}
  foreach {- name} [regexp -all -inline {net (\S+)} $message] {
    set net [$block findNet [string trim $name ',.']]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
  }
  foreach {- inst pin} [regexp -all -inline {pin (\S+)/([^/\s,.]+)} $message] {
    set found [$block findInst $inst]
    if {$found eq "NULL"} continue
    set iterm [$found findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
  }
  dict values $nets
}

# Mark every wired signal net dont_touch, which keeps the router from moving most of them aside. Returns
# the nets so marked.
proc hold_wired_nets {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  return $held
}

# Route what has no wires in short calls of the router, each limited to the iterations that the settings
# list, and in a call without a limit where violations are still left. On a routed top the router can
# stop at a pin without access (DRT-1231) on a net that the edit did not touch: that net loses its wires,
# and the call runs again. Returns the names of the nets so cleared.
proc route_detail {drc_report verbose} {
  global eco_route_iterations
  set extra {}
  set limits [lmap iterations $eco_route_iterations { list -droute_end_iter $iterations }]
  lappend limits {}
  set call 0
  for {set attempt 1} {1} {incr attempt} {
    set limit [lindex $limits $call]
    set held [hold_wired_nets]
    set failed [catch {detailed_route -output_drc $drc_report -verbose $verbose {*}$limit} message]
    foreach net $held { $net setDoNotTouch 0 }
    if {!$failed} {
      set markers [[ord::get_db_block] findMarkerCategory DRC]
      set left [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
      if {$left == 0 || $call == [llength $limits] - 1} break
      incr call
      puts "Route: $left violations left after a call limited to [lindex $limit 1] iterations, so the route runs on"
      continue
    }
    if {$attempt > 6 || ![string match *DRT-1231* $message]} {
      puts "Error: detailed route, attempt $attempt: $message"
      exit 1
    }
    set nets [named_nets $message]
    if {![llength $nets]} {
      puts "Error: DRT-1231 names no net that the database holds: $message"
      exit 1
    }
    global_route -start_incremental
    foreach net $nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend extra [$net getName]
    }
    global_route -end_incremental
    puts "Route: attempt $attempt stopped on DRT-1231, [llength $nets] untouched nets routed again: [join [lmap net $nets { $net getName }] {, }]"
  }
  return $extra
}
