# Region buffers

# Timing-driven global placement buffers and sizes the netlist while the regions still hold, and a new
# buffer joins no group, so one that drives only a region's cells is kept out of the region and waits at
# its edge. Move each such buffer or inverter to the middle of its loads inside the region, and add it to
# the region's group, from the leaves of a tree towards its root. Each tree then crosses the region's edge
# once, on its root's net, and not once a leaf.
set block [ord::get_db_block]

# Find the regions that placement releases, and the group of each member
set region_groups {}
set member_group [dict create]
foreach region [$block getRegions] {
  set name [$region getName]
  if {![llength [lmap pattern $released_regions { if {![string match $pattern $name]} continue; set pattern }]]} continue
  foreach group [$region getGroups] {
    lappend region_groups [list $group [lindex [$region getBoundaries] 0]]
    foreach inst [$group getInsts] {
      dict set member_group [$inst getName] $group
    }
  }
}

# Take the cells with one signal input and one output, outside every group
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} continue
  set inputs 0
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$inputs == 1 && $output ne "NULL" && [$output getNet] ne "NULL" && ![llength [[$output getNet] getBTerms]]} {
    lappend candidates [list $inst [$output getNet]]
  }
}

# Move a candidate once every load is in one group, and repeat, since a moved buffer makes its driver one
set pulled [dict create]
set moved 1
while {$moved} {
  set moved 0
  foreach candidate $candidates {
    lassign $candidate inst net
    if {[dict exists $pulled [$inst getName]]} continue
    set group NULL
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} continue
      set name [[$load getInst] getName]
      if {![dict exists $member_group $name] || ($group ne "NULL" && [dict get $member_group $name] ne $group)} {
        set group NULL
        break
      }
      set group [dict get $member_group $name]
      lassign [$load getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {$group eq "NULL"} continue

    # Put it at the loads' mean, inside the region's box
    foreach entry $region_groups {
      lassign $entry region_group box
      if {$region_group eq $group} break
    }
    set master [$inst getMaster]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $group addInst $inst
    dict set member_group [$inst getName] $group
    dict set pulled [$inst getName] 1
    set moved 1
  }
}
puts "Placement: [dict size $pulled] buffers and inverters that serve only a region's cells moved into it"
