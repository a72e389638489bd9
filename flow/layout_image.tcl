# Layout picture from a DEF

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
if {[info exists ::env(PARTITION_VIEWS)]} {
  read_lef $::env(PARTITION_VIEWS)/vcat_au4.lef
}
read_def $::env(DEF)

# Draw the whole die, or the area {x1 y1 x2 y2} in microns that IMAGE_AREA gives
set options {}
if {[info exists ::env(IMAGE_AREA)]} {
  lappend options -area $::env(IMAGE_AREA)
}
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  lappend options -resolution $::env(IMAGE_RESOLUTION)
}
save_image {*}$options $::env(IMAGE)
