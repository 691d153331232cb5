# ============================================================================
# post_cts.tcl  Port budgets against the built tree, then repair
# ============================================================================

# Port delays count from the mean clock arrival, which exists only now, so
# the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Hold repair pads with the HB delay cells, which stay barred before the
# tree so that placement repair keeps them off the port paths.
unset_dont_use [get_lib_cells HB*]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
