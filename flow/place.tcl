# Global and detailed placement

source flow/libraries.tcl
source $::env(SETTINGS)
read_db $::env(RESULTS)/2_floorplan.odb
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers

# Spread the cells by timing and by the congestion of trial routes, which see the capacity that the
# global route will have
set routability {}
if {[info exists route_adjustments]} {
  foreach {layers share} $route_adjustments {
    set_global_routing_layer_adjustment $layers $share
  }
  set routability -routability_driven
}
global_placement -timing_driven {*}$routability -density $place_density

# Draw into each released region the buffers that placement made for its cells alone
if {[info exists region_buffers]} {
  source $region_buffers
}

# Release the guides that only steer global placement, so that the ties, repair buffers and clock buffers
# that come later, which join no group, can stand inside them
if {[info exists released_regions]} {
  foreach region [[ord::get_db_block] getRegions] {
    set name [$region getName]
    if {![llength [lmap pattern $released_regions { if {![string match $pattern $name]} continue; set pattern }]]} continue
    set count 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
        incr count
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    puts "Placement: the $count cells of $name placed, and its region released"
  }
}

# Stitch the scan chains by where the flops landed
if {$scan_stitch} {
  source flow/scan_stitch.tcl
  global_connect
}

# Buffer the ports
if {[info exists port_buffers] && $port_buffers} {
  buffer_ports
}

# Mend slew, load and fanout, which also builds the trees of the test controls and resets
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

source flow/checks.tcl
write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
