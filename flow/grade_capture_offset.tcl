# Capture offset of each delay buffer

# The capture registers follow their delay buffer's B_CLK by the capture clock gate and the subtree behind
# it, about 0.5 ns, which alone would take most of the domain's 0.7 ns of skew. Buffers in front of B_CLK
# bring the offset under offset_aim. The read stage keeps about the offset plus 0.03 ns of slack, so the
# offset is not taken under offset_floor.
proc rising_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow $pin }
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc capture_offset {buffer bank} {
  set macro_clock [rising_arrival [get_pins $buffer/B_CLK]]
  set capture_clocks [lmap pin [get_pins -of_objects [get_cells u_bank_read.u_capture_$bank.data_q*] -filter "name == CLK"] {
    rising_arrival $pin
  }]
  if {[llength $capture_clocks] != 32} {
    puts "Error: bank $bank has [llength $capture_clocks] capture registers, not 32"
    exit 1
  }
  expr {[tcl::mathop::+ {*}$capture_clocks] / 32.0 - $macro_clock}
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set offset_cells {}
set buffers [lsort -dictionary [lmap cell [get_cells -filter "ref_name == RM_IHPSG13_2P_1024x32_c2_bm_bist" *] { get_full_name $cell }]]
foreach buffer $buffers {
  regexp {u_dbuf_(\d+)} $buffer -> bank
  set before [capture_offset $buffer $bank]
  set offset $before
  set count 0

  # Delay B_CLK a buffer at a time while the next step keeps the offset above the floor
  while {$offset > $offset_aim && $count < $offset_limit} {
    set clock_net [get_nets -of_objects [get_pins $buffer/B_CLK]]
    unset_dont_touch $clock_net
    set cell [insert_buffer -buffer_cell $offset_cell -load_pins [get_pins $buffer/B_CLK] \
      -buffer_name bank${bank}_read_clock_delay -net_name bank${bank}_read_clock_delay]
    estimate_parasitics -placement
    set offset [capture_offset $buffer $bank]
    incr count
    if {$offset < $offset_floor} {
      puts [format "Error: bank %s capture offset %.3f ns under the floor of %.3f ns after %d buffers" $bank $offset $offset_floor $count]
      exit 1
    }
    lappend offset_cells $cell
  }

  # Keep both nets of the branch from later repairs
  set_dont_touch [get_nets -of_objects [get_pins $buffer/B_CLK]]
  set_dont_touch [get_nets -of_objects [get_pins u_bank_read.u_capture_$bank.u_gate.u_cell/CLK]]
  puts [format "Clock: bank %s capture offset %.3f ns, %.3f ns with %d buffers in front of B_CLK" $bank $before $offset $count]
  if {$offset > $offset_bound} {
    puts [format "Error: bank %s capture offset %.3f ns over the bound of %.3f ns" $bank $offset $offset_bound]
    exit 1
  }
}
if {[llength $offset_cells]} {
  set_dont_touch $offset_cells
}
