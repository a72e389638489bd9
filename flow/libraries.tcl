# Libraries of one corner, slow unless CORNER names another, or of each corner that the list corners names

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
if {[info exists ::env(PARTITION_VIEWS)]} {
  read_lef $::env(PARTITION_VIEWS)/vcat_au4.lef
}

# Read one corner's Liberty, with the hardened partition's view at the top
proc read_corner {corner args} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  read_liberty {*}$args $platform/lib/sg13g2_stdcell_$cell_corner.lib
  read_liberty {*}$args $sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_$sram_corner.lib
  read_liberty {*}$args $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
  if {[info exists ::env(PARTITION_VIEWS)]} {
    read_liberty {*}$args $::env(PARTITION_VIEWS)/vcat_au4_$corner.lib
  }
}

if {[info exists corners]} {
  define_corners {*}$corners
  foreach name $corners {
    read_corner $name -corner $name
  }
} else {
  read_corner $corner
}
