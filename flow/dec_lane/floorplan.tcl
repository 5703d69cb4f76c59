source $::env(COMMON_FLOW)/scan_swap.tcl

# the lane has no synchronizer, so every flop joins a chain
scan_swap_flops scan_en
