# ============================================================================
# post_cts.tcl : port budgets on the built tree, then repair
# ============================================================================

# Port delays count from the mean clock arrival at the registers, which only
# the built tree gives, so the constraints are read again here
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
