# Partition settings of the power trials

source flow/settings_grade_au4.tcl
