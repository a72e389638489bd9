# Abstract and timing view of the placed partition for the top, one corner a session

source flow/libraries.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc constraints/vcat_au4_view.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Block every routing layer that the partition uses over its whole outline
write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/views/vcat_au4.lef
write_timing_model -library_name vcat_au4_$corner $::env(RESULTS)/views/vcat_au4_$corner.lib
