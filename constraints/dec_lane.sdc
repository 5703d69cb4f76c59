proc lane_setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set mode [lane_setting SIGNOFF_MODE func]
set revision [lane_setting REVISION a]
set func_period [dict get {a 1041.67 b 1000.0} $revision]

# clk
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period [lane_setting CLOCK_PERIOD $func_period]
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only
set srams [get_lib_cells */fakeram7_*]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# test controls
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  # Each sign-off mode holds the test controls, 0 in func and 1 in shift. The
  # flow sets no mode and leaves them free, so shift paths get hold repair too.
  set_case_analysis $test_value [get_ports {scan_en test_mode}]
}

# port environment
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
# The timing views are written without a driver on clk, since the model
# would otherwise count that driver into every arc.
if {[lane_setting LANE_VIEW 0]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 $outputs

# port budgets, from the mean register clock arrival
if {$mode eq "shift"} {
  set budget 5000.0
} else {
  set budget [expr {0.35 * $period}]
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
