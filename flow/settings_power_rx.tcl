# Top settings of the power trials

source flow/settings_grade_rx.tcl
