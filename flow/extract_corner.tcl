# Parasitics of the routed layout at one corner
#   in: platform, sram, corner, extract_prefix (scratch files), spef_kept (file to keep, or empty)

# Extract the routed DEF in a session of the open tool, whose extractor sign-off uses. The layout
# tool's own extractor reads less wire resistance from the same rules, which put the top's setup
# slack 0.18 ns above sign-off's at the slow corner.
set level [[ord::get_db_block] getName]
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef]
if {[info exists ::env(PARTITION_VIEWS)]} {
  lappend lefs $::env(PARTITION_VIEWS)/vcat_au4.lef
}
set channel [open $extract_prefix.extract.tcl w]
foreach lef $lefs {
  puts $channel "read_lef $lef"
}
puts $channel "read_def $::env(RESULTS)/6_final.def"
puts $channel "define_process_corner -ext_model_index 0 nominal"
puts $channel "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
puts $channel "write_spef $extract_prefix.nominal.spef"
close $channel
puts "Extraction: $level from 6_final.def"
if {[catch {exec openroad -no_splash -no_init -threads 1 -exit $extract_prefix.extract.tcl > $extract_prefix.extract.log 2>@1} message]
    || ![file exists $extract_prefix.nominal.spef]} {
  puts "Error: extraction of $level failed (see $extract_prefix.extract.log): $message"
  exit 1
}

# Scale the capacitance to the corner. The kit's rules are nominal, and the slow corner takes 12% more
# capacitance and the fast one 12% less, as sign-off does. Resistance stays nominal.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set spef [expr {$spef_kept ne "" ? $spef_kept : "$extract_prefix.spef"}]
set input [open $extract_prefix.nominal.spef]
set output [open $spef w]
set scaled 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set line [format "*C_UNIT %g %s" [expr {$value * $scale}] $unit]
    incr scaled
  }
  puts $output $line
}
close $input
close $output
if {$scaled != 1} {
  puts "Error: $extract_prefix.nominal.spef has no capacitance unit to scale"
  exit 1
}
puts "Extraction: capacitance at $scale times nominal for the $corner corner"

# Read the parasitics
read_spef $spef
file delete $extract_prefix.nominal.spef
if {$spef_kept eq ""} {
  file delete $spef
}
