# Scan flops in place of the plain ones

# Each flop is rebuilt under its own name as its scan twin, with the same connections.
# SCE goes to scan_en, and SCD takes the flop's own Q (or D where Q is unused) until the chains are stitched by location.
source flow/scan_cells.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $scan_cells [$master getName]]} continue
  set scan_master [$db findMaster [dict get $scan_cells [$master getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  if {[dict exists $connections Q]} {
    [$inst findITerm SCD] connect [dict get $connections Q]
  } else {
    [$inst findITerm SCD] connect [dict get $connections D]
  }
  incr swapped
}
puts "Scan: $swapped flops swapped for scan flops"

# Check that scan_mode, through buffers or pairs of inverters, opens every clock gate in test
set test_mode [[$block findBTerm scan_mode] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm SCE] getNet]
  set inversions 0
  while {$net ne "NULL" && $net ne $test_mode} {
    set driver [$net getFirstOutput]
    set cell [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[string match sg13g2_inv_* $cell]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $cell]} {
      set net NULL
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || $inversions % 2} {
    puts "Error: clock gate [$inst getName] does not take scan_mode as its test enable"
    exit 1
  }
}
