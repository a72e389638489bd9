# Released pins on a trial's floorplan

source flow/libraries.tcl
read_db $::env(RESULTS)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read each signal pin's layer, shape, place and orientation from the released floorplan
set channel [open $::env(RELEASED_DEF)]
set text [read $channel]
close $channel
if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
  puts "Error: $::env(RELEASED_DEF) has no pins"
  exit 1
}
set released {}
foreach entry [split [string map {";\n" "\x01"} $section] "\x01"] {
  if {![regexp {^\s*- (\S+)} $entry -> name] || [regexp {\+ USE (POWER|GROUND)} $entry]} continue
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry \
          -> layer x1 y1 x2 y2 status x y orientation]} {
    puts "Error: pin $name of $::env(RELEASED_DEF) has no single placed shape"
    exit 1
  }
  if {$orientation ne "N"} {
    puts "Error: pin $name of $::env(RELEASED_DEF) is turned ($orientation), and only unturned shapes are read"
    exit 1
  }
  dict set released $name [list $layer [expr {$x2 - $x1}] [expr {$y2 - $y1}] $status $x $y]
}

# Put every signal pin of the trial where the release has it. The pin placer orders pins by the netlist's
# connections, so a new netlist moves them.
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {![dict exists $released $name]} {
    puts "Error: pin $name is not in $::env(RELEASED_DEF)"
    exit 1
  }
  lassign [dict get $released $name] layer width height status x y
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -pin_size [list [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
  }
  dict unset released $name
  incr placed
}
if {[dict size $released]} {
  puts "Error: [dict size $released] released pins are not in the trial, such as [lindex [dict keys $released] 0]"
  exit 1
}
puts "Floorplan: $placed signal pins put where $::env(RELEASED_DEF) has them"

# Check the stage as the floorplan does, with the level's layout constraints
set sdc_file $::env(FLOW_SDC)
source flow/read_constraints.tcl
source flow/checks.tcl
write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
write_verilog $::env(RESULTS)/2_floorplan.v
