# the port budgets count from the clock arrival at the registers, so the
# constraints are read again once the tree exists and timing is repaired after.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(COMMON_DIR)/scan_enable.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
