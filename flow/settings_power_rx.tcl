# Top settings of the power trials

source flow/settings_grade_rx.tcl

# Placement
# Size the unit regions for the trial's clock-gate enables, which add about 120 cells to the scheduler and
# member table's region. At the grade's 0.7 the global route overflowed there by two or three gcell edges.
set unit_guide_density 0.65

# Global route
# Free Metal4's reserve. The overflowing edges lie in the column of the VSS strap at x = 1753 um, whose via
# stack takes vertical tracks beside the scheduler's densest logic.
set route_adjustments {Metal2 0.3 Metal3 0.05 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
