# After the tree (POST_CTS_TCL): balance the clock heads, repair timing, give the root nets their
# rule. Port budgets follow the built tree, so the SDC is read again first.
set ::clock_tree_built 1
source $::env(DEFLICKER_SDC)
source $::env(DEFLICKER_BALANCE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement

# The trunk gets twice the width and spacing. The rule is given after repair, which can stop on
# rules given earlier.
clock_assign_root_rule
global_connect
