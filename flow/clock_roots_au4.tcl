# Read-loop clock roots in the channels

# Each delay buffer's read clock and the clock gate of its 32 capture registers hang on one buffer in
# the channel beside B_CLK, so that the tree balances them as one subtree and the macro's clock and its
# capture clock share all wire up to the channel. The root sits two rows clear of the macro's keep-out.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set buffer_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set buffers [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $buffer_master} continue
  $inst getName
}]]

foreach name $buffers {
  if {![regexp {^u_dbuf_(\d+)\.} $name -> bank]} {
    puts "Error: delay buffer $name does not name its bank"
    exit 1
  }
  set macro [$block findInst $name]
  set gate_name "u_bank_read.u_capture_$bank.u_gate.u_cell"
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    puts "Error: bank $bank has no capture clock gate $gate_name"
    exit 1
  }
  set clock_pin [$macro findITerm B_CLK]
  if {[[$clock_pin getNet] getName] ne [[[$gate findITerm CLK] getNet] getName]} {
    puts "Error: $name/B_CLK and $gate_name/CLK are not on one clock net"
    exit 1
  }

  # Place the root in the channel, on the side of the macro's pin edge
  set pin_box [$clock_pin getBBox]
  set macro_box [$macro getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set clearance [expr {$keep_out + 2 * $row_height}]
  if {[$pin_box yMin] + [$pin_box yMax] > [$macro_box yMin] + [$macro_box yMax]} {
    set y [expr {[$macro_box yMax] / double($dbu) + $clearance}]
  } else {
    set y [expr {[$macro_box yMin] / double($dbu) - $clearance}]
  }
  set loads [get_pins [list "$name/B_CLK" "$gate_name/CLK"]]
  set root [insert_buffer -buffer_cell $clock_root_cell -load_pins $loads -location [list $x $y] \
    -buffer_name bank${bank}_read_clock_root -net_name bank${bank}_read_clock]
  puts [format "Clock: bank %s read clock and capture gate rooted at %s (%.1f, %.1f)" $bank [get_full_name $root] $x $y]
}
