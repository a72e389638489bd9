# Partition after ECO 1 with the added cells marked

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_def $::env(DEF)
set block [ord::get_db_block]

# Read the names of the released layout's cells
set released [dict create]
set handle [open $::env(RELEASED_DEF)]
set inside 0
while {[gets $handle line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)} $line -> name]} {
    dict set released [string map {\\ {}} $name] 1
  }
}
close $handle

# Mark every cell that the ECO added, fill aside
set added 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $released $name] || [string match "FILLER_*" $name]} continue
  gui::highlight_inst [$inst getName] 0
  incr added
}
if {$added == 0} {
  puts "Error: no cell of the ECO found"
  exit 1
}
puts "ECO: $added added cells marked"

# Hide the wires and fill, so that the cells show
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::fit
save_image -area $area -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
exit
