# Power on the workload's activity

# Read the typical corner unless the run names another
if {![info exists ::env(CORNER)]} {
  set ::env(CORNER) typ
}
source flow/libraries.tcl
set out $::env(POWER_OUT)
file mkdir $out

# Read the stage's database, or its DEF where the session's tool cannot read the database
set database $::env(POWER_DB)
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
set level [[ord::get_db_block] getName]
set stage $::env(POWER_STAGE)
if {$stage ni {place cts route}} {
  puts "Error: POWER_STAGE is $stage, not place, cts or route"
  exit 1
}

# Read the extracted parasitics of a routed stage. Before routing, estimate them from the placement with
# the flow's wire values at nominal capacitance, as the typical extraction has them.
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$stage eq "route"} {
  if {$spef eq "" || ![file exists $spef]} {
    puts "Error: the routed stage needs its extracted parasitics, and POWER_SPEF names none that exists ($spef)"
    exit 1
  }
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  if {$spef ne ""} {
    puts "Error: POWER_SPEF is given for the $stage stage, which is estimated from the placement"
    exit 1
  }
  source $::env(SETTINGS)
  set estimate_capacitance_scale 1.0
  source flow/wire_rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Read the functional constraints. Clocks are propagated once a tree exists, and ideal at placement.
set ::clock_tree_built [expr {$stage ne "place"}]
set sdc_file [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/${level}_func.sdc"}]
source flow/read_constraints.tcl
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

# Read the workload's activity
set activity $::env(POWER_ACTIVITY)
if {![file exists $activity] || [file size $activity] == 0} {
  puts "Error: the activity file $activity is missing or empty"
  exit 1
}
set scope [string map {. /} $::env(POWER_SCOPE)]
set start [clock milliseconds]
if {[string match *.saif* $activity]} {
  read_saif -scope $scope $activity
} else {
  read_vcd -scope $scope $activity
}
set read_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# Count the pins by the source of their activity
with_output_to_variable annotation { report_activity_annotation }
report_activity_annotation -report_unannotated > $out/unannotated.txt
set annotated 0
set unannotated -1
foreach line [split $annotation "\n"] {
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} continue
  if {$source eq "unannotated"} {
    set unannotated $count
  } else {
    incr annotated $count
  }
}
if {$unannotated < 0} {
  puts "Error: the annotation report has no count of unannotated pins:\n$annotation"
  exit 1
}
if {$annotated == 0} {
  puts "Error: $activity annotates no pin under the scope $scope"
  exit 1
}
set pins [expr {$annotated + $unannotated}]
set share [expr {100.0 * $annotated / $pins}]
set least_share [expr {[info exists ::env(POWER_LEAST_ANNOTATED)] ? $::env(POWER_LEAST_ANNOTATED) : 95}]
if {$share < $least_share} {
  puts [format "Error: only %d of %d pins (%.2f%%) are annotated, under the %s%% that the estimate needs (see unannotated.txt)" \
    $annotated $pins $share $least_share]
  exit 1
}

# Report the power by class
report_power -digits 6 > $out/power.rpt
set channel [open $out/power.rpt]
set text [read $channel]
close $channel
set classes {}
foreach line [split $text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> class internal switching leakage total]} {
    dict set classes [string tolower $class] [list $internal $switching $leakage $total]
  }
}
foreach class {sequential combinational clock macro pad total} {
  if {![dict exists $classes $class]} {
    puts "Error: the power report $out/power.rpt has no line for $class"
    exit 1
  }
}
lassign [dict get $classes total] total_internal total_switching total_leakage total_power
if {$total_power <= 0.0} {
  puts "Error: the power report gives a total of $total_power W"
  exit 1
}

# Write each instance's power, in the columns of sign-off's table, with the cell of each
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
}
report_power -instances [get_cells *] -format json -digits 6 > $out/instances.json
set input [open $out/instances.json]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set rows 0
set unknown 0
set instance_sum 0.0
set record {}
while {[gets $input line] >= 0} {
  if {[regexp {^\s*"name":\s*"(.*)",?\s*$} $line -> name]} {
    set record [list [string map {\\ {}} $name]]
  } elseif {[regexp {^\s*"(internal|switching|leakage|total)":\s*(\S+?),?\s*$} $line -> field value]} {
    lappend record $value
    if {$field eq "total" && [llength $record] == 5} {
      set name [lindex $record 0]
      if {[dict exists $masters $name]} {
        set cell [dict get $masters $name]
      } else {
        set cell ?
        incr unknown
      }
      puts $table [join [list $name $cell {*}[lrange $record 1 end]] "\t"]
      incr rows
      set instance_sum [expr {$instance_sum + [lindex $record 4]}]
    }
  }
}
close $input
close $table
file delete $out/instances.json
set instances [dict size $masters]
if {$rows != $instances || $unknown || abs($instance_sum - $total_power) > 1e-3 * $total_power} {
  puts "Error: the instance table holds $rows of $instances instances ($unknown not found in the database), summing to\
    $instance_sum W against $total_power W"
  exit 1
}

# Count the hardened partitions at the figure of their own report, as sign-off does
set partitions 0
set partition_power 0.0
if {[info exists ::env(POWER_PARTITION_FIGURES)] && $::env(POWER_PARTITION_FIGURES) ne ""} {
  set channel [open $::env(POWER_PARTITION_FIGURES)]
  set figures [dict create {*}[string map {\t " "} [read $channel]]]
  close $channel
  if {![dict exists $figures level] || ![dict exists $figures power_mw]} {
    puts "Error: $::env(POWER_PARTITION_FIGURES) gives no level and power_mw"
    exit 1
  }
  set partitions [llength [lsearch -all -exact [dict values $masters] [dict get $figures level]]]
  if {$partitions == 0} {
    puts "Error: $level holds no instance of [dict get $figures level]"
    exit 1
  }
  set partition_power [expr {$partitions * [dict get $figures power_mw] * 1e-3}]
}

# Summarize in milliwatts
proc milliwatts {watts} {
  format %.3f [expr {$watts * 1e3}]
}
set summary {}
lappend summary "Power: $level at the $stage stage, corner $::env(CORNER), parasitics $parasitics"
lappend summary [format "Power: activity from %s under %s, read in %.1f s" [file tail $activity] $scope $read_seconds]
lappend summary [format "Power: %d of %d pins annotated (%.2f%%), %d not annotated (listed in unannotated.txt)" \
  $annotated $pins $share $unannotated]
lappend summary "Power: total [milliwatts $total_power] mW: internal [milliwatts $total_internal] mW, switching\
  [milliwatts $total_switching] mW, leakage [milliwatts $total_leakage] mW"
lappend summary "Power: by class: clock [milliwatts [lindex [dict get $classes clock] 3]] mW, sequential\
  [milliwatts [lindex [dict get $classes sequential] 3]] mW, combinational [milliwatts [lindex [dict get $classes combinational] 3]]\
  mW, macro [milliwatts [lindex [dict get $classes macro] 3]] mW"
lappend summary "Power: $rows instances in instances.tsv, summing to [milliwatts $instance_sum] mW"
if {$stage eq "place"} {
  lappend summary "Power: the clock nets are ideal before the trees and driven by the ports, so the clock class holds the\
    clock gates alone and no instance carries the clock wires' switching"
}
if {$partitions} {
  lappend summary "Power: with $partitions partitions at [format %.3f [dict get $figures power_mw]] mW each, as sign-off counts\
    them: [milliwatts [expr {$total_power + $partition_power}]] mW"
}

# Keep the figures under sign-off's names, in milliwatts
set channel [open $out/figures.tsv w]
puts $channel "level\t$level"
puts $channel "stage\t$stage"
puts $channel "power_mw\t[expr {$total_power * 1e3}]"
puts $channel "internal_power_mw\t[expr {$total_internal * 1e3}]"
puts $channel "switching_power_mw\t[expr {$total_switching * 1e3}]"
puts $channel "leakage_power_mw\t[expr {$total_leakage * 1e3}]"
foreach class {clock sequential combinational macro pad} {
  puts $channel "${class}_power_mw\t[expr {[lindex [dict get $classes $class] 3] * 1e3}]"
}
if {$partitions} {
  puts $channel "partitions\t$partitions"
  puts $channel "power_with_partitions_mw\t[expr {($total_power + $partition_power) * 1e3}]"
}
puts $channel "annotated_pins\t$annotated"
puts $channel "unannotated_pins\t$unannotated"
close $channel

# Print the summary and write it last, as the stage's result
foreach line $summary {
  puts $line
}
set channel [open $out/power.summary w]
puts $channel [join $summary "\n"]
close $channel
