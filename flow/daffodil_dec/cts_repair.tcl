source flow/daffodil_dec/clock_balance.tcl
source flow/daffodil_dec/scan_reorder.tcl

# port budgets follow the built tree, so the constraints are read again with the tree in place
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# long feeds
# Nets that cross the spine to a lane or run up from the south pins get repeaters every 80 um. Left to
# slew repair alone, a 300 um scan feed to a lane kept one driver and 215 ps of wire delay (checks-sta-2).
repair_design -max_wire_length 80 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

repair_timing_helper
detailed_placement
check_placement -verbose
