# timing view of the routed lane at one corner, in a session of its own
# With several corners loaded, the fast view gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set libraries [dict get [list \
  slow $::env(WC_NLDM_LIB_FILES) \
  fast $::env(BC_NLDM_LIB_FILES) \
  typical $::env(TC_NLDM_LIB_FILES)] $corner]

read_db $::env(RESULTS_DIR)/6_final.odb
foreach library [concat $libraries $::env(SRAM_LIBS)] {
  read_liberty $library
}

set ::LANE_VIEW 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/dec_lane.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# the model holds only the lane's own latency
set_clock_latency -source 0 [all_clocks]
report_clock_min_period
write_timing_model -library_name dec_lane_$corner $::env(LANE_VIEW_DIR)/dec_lane_$corner.lib
