# Placed top with its units marked

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $::env(PARTITION_VIEWS)/vcat_au4.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Units of the south band, by instance name, in data-flow order, each with a highlight group
set units {
  {reset and line input} {^u_(rst_core_sync|rst_line_sync|line_port)}
  {host decoder} {^u_decoder}
  {registers and read returns} {^(u_registers|u_return_queue|g_link)}
  {member table} {^u_read_path\.u_member_table}
  {scheduler and crossbar} {^u_read_path\.(u_read_scheduler|u_return_crossbar|u_order_builder|g_request|rd_req)}
  {reinterleaver} {^u_read_path\.u_reinterleaver}
  {deframer} {^u_deframer}
  {frame FIFO and credit} {^u_(fifo|credit)}
  {output arbiter} {^u_arbiter}
}

# Mark each unit's cells and find their centroid
set group 0
set labels {}
foreach {label pattern} $units {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp $pattern $name]} continue
    gui::highlight_inst [$inst getName] $group
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr count
  }
  if {$count == 0} {
    puts "Error: no cells of unit $label"
    exit 1
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  lappend labels [list $x $label]
  puts [format "Units: %-28s %6d cells, centroid x %6.0f um, y %5.0f um" $label $count $x $y]
  incr group
}

# Label the units from west to east at three heights in turn, inside the die
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set heights {90.0 240.0 390.0}
set index 0
foreach entry [lsort -real -index 0 $labels] {
  lassign $entry x label
  set label_x [expr {min(max($x, 300.0), $die_width - 300.0)}]
  gui::add_label $label_x [lindex $heights [expr {$index % 3}]] $label
  incr index
}

# Hide the grid and the wires, so that the cells show
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Draw the south band and the southern edge of the partitions
set die [$block getDieArea]
set band_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {max($band_top, [[$inst getBBox] yMin])}]
  }
}
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {$band_top / double($dbu) + 150.0}]]
gui::fit
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
exit
