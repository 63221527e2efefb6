# port budgets count from the clock arrival, so the constraints are read again behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# chains again along the tree, so that hold repair sees neighbours on shared branches
source [file join [file dirname [info script]] scan.tcl]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
