# Synthesis with gatesyn
#   [KIT=ihp-sg13g2|sky130hd] gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR [BLACK_BOX ..]

lassign $argv top file_list sdc_file out_dir
set black_boxes [lrange $argv 4 end]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
file mkdir $out_dir

# Read the slow corner of the kit, the macros last because the first file sets the units
set kit [expr {[info exists ::env(KIT)] ? $::env(KIT) : "ihp-sg13g2"}]
if {$kit eq "ihp-sg13g2"} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

  # Read the wires of the process, in place of the library's wire load model
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
  read_lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

  # Map to plain flops and leave the scan flops to the layout, which swaps them in after the floorplan.
  # Clock gates come only from the RTL's wrapper, and the hold cell has no place in a block.
  set_dont_use {sg13g2_sdf* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2}
  set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}
} elseif {$kit eq "sky130hd"} {
  # The SRAM has a typical view only, so its timing stands for the slow corner.
  set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
  set sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
  read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty $sram/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

  # Read the wires of the process
  read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $cells/lef/sky130_fd_sc_hd.lef
  read_lef $sram/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

  # Map to plain flops, with clock gates only from the wrapper, and leave out the probe and power-domain cells
  set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
                sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
  set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}
} else {
  error "synthesis: no kit $kit"
}

# Keep every register of the RTL under its own name and polarity, so that sign-off's RTL check and eqcheck pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_line_n}

# Read the RTL from the file list
set sources {}
set include_dirs {}
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim [regsub {(//|#).*$} $line {}]]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.+)$} $line -> dir]} {
    lappend include_dirs {*}[split [string trimright $dir +] +]
  } else {
    lappend sources $line
  }
}
set read_options {}
foreach dir $include_dirs { lappend read_options -include $dir }
foreach box $black_boxes { lappend read_options -blackbox $box }
# Keep each unit as a module, with logic still optimised over the borders, only to count the cells of each unit
if {[info exists ::env(KEEP_UNITS)]} {
  set_keep_hierarchy -all -across
}
read_rtl -top $top {*}$read_options $sources

# Constrain with the layout's own SDC
read_sdc -read_dir constraints -read_dir /opt/signoff $sdc_file

# Build, with the stages that guide eqcheck
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/ends.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
write_netlist $out_dir/synth.v
