source flow/daffodil_dec/clock_balance.tcl

# port budgets follow the built tree, so the constraints are read again with the tree in place
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
