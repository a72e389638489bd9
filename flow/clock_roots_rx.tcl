# Clock trunks from the southwest corner to taps at the centre of the south band

# Each clock port drives a chain of buffers that runs north from the pin to the height of the tap and then
# east to the centre of the south band, where the last buffer is the tap. Every load of the port moves
# onto the tap's net. The trunk's cells are kept from the tree builder and the repairs, so the tree
# grows from the taps.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Find the south band under the partitions, and its centre
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set tap_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set tap_y [expr {([$core yMin] + $band_top) / 2.0 / $dbu}]

# Points every trunk_spacing microns along the path from the pin to the tap, the tap last
proc trunk_points {from_x from_y to_x to_y spacing} {
  set north [expr {$to_y - $from_y}]
  set east [expr {$to_x - $from_x}]
  set length [expr {$north + $east}]
  set count [expr {int(ceil($length / $spacing))}]
  set points [list [list $from_x $from_y]]
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / $count}]
    if {$along <= $north} {
      lappend points [list $from_x [expr {$from_y + $along}]]
    } else {
      lappend points [list [expr {$from_x + $along - $north}] $to_y]
    }
  }
  return $points
}

# Put a cell into the group of a region that holds its place, since a region is closed to other cells
proc in_region {block inst point} {
  set dbu [$block getDefUnits]
  lassign $point x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
}

set trunk_cells {}
foreach port $clock_ports offset $trunk_offsets {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set start_x [expr {$pin_x / double($dbu)}]
  set start_y [expr {max($pin_y, [$core yMin]) / double($dbu)}]
  set net [get_nets $port]
  set stage 0
  foreach point [trunk_points $start_x $start_y $tap_x [expr {$tap_y + $offset}] $trunk_spacing] {
    set buffer [insert_buffer -buffer_cell $trunk_cell -net $net -location $point \
      -buffer_name ${port}_trunk_$stage -net_name ${port}_trunk_$stage]
    lappend trunk_cells $buffer
    in_region $block [$block findInst [get_full_name $buffer]] $point
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    incr stage
  }
  puts [format "Clock: %s trunk of %d buffers from (%.1f, %.1f) to the tap at (%.1f, %.1f), tap net %s" \
    $port $stage $start_x $start_y $tap_x [expr {$tap_y + $offset}] [get_full_name $net]]
}

set_dont_touch $trunk_cells
