# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(IFU_SDC)
estimate_parasitics -placement

# Timing repair leaves slews alone, and after the tree some clock-gate enable
# nets were at 1.7 ns, so slew and load repair runs first.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
