# Port budgets follow the built tree, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(DEFLICKER_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
