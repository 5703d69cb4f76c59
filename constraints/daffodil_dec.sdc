# mode and revision
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set revision a
if {[info exists ::env(REVISION)]} {
  set revision $::env(REVISION)
}

# clocks
set clk_period [dict get {a 1041.67 b 1000.0} $revision]
set apb_period 10000.0
if {$mode eq "shift"} {
  set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set clk_half [expr {0.5 * $clk_period}]
set apb_half [expr {0.5 * $apb_period}]

# test controls
# the layout flow leaves scan_en and test_mode free, so that shift paths get repaired too, and
# each sign-off mode holds them at its own value
set test_inputs [get_ports {scan_en test_mode}]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_value $test_inputs
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {corr_valid corr_data[*] corr_logical[*]}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram7_64x28}]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# budgets count from the mean register clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# neighbours' registers
# Both neighbours clock their link registers at the 595 ps insertion cap, later than the mean arrival
# that the budgets count from, by about 100 ps at SS and 70 ps at FF. The flow therefore repairs the
# links with 60 ps more input delay and 110 ps of output hold, which the flat port check at 595 ps
# measures (runs/top_closure_a.rst).
set link_lead [expr {[info exists ::env(SIGNOFF_MODE)] ? 0.0 : 60.0}]
set link_hold [expr {[info exists ::env(SIGNOFF_MODE)] ? 0.0 : 110.0}]

# round-record link
set rec_budget [expr {$mode eq "shift" ? $clk_half : 400.0}]
set rec_inputs [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$clk_outside -max [expr {$rec_budget + $link_lead}] $rec_inputs
set_input_delay {*}$clk_outside -min 0 $rec_inputs
set_output_delay {*}$clk_outside -max $rec_budget [get_ports rec_ready]
set_output_delay {*}$clk_outside -min [expr {-$link_hold}] [get_ports rec_ready]

# correction link
set corr_budget [expr {$mode eq "shift" ? $clk_half : 500.0}]
set_input_delay {*}$clk_outside -max [expr {$corr_budget + $link_lead}] [get_ports corr_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports corr_ready]
set corr_outputs [get_ports {corr_valid corr_data[*] corr_logical[*]}]
set_output_delay {*}$clk_outside -max $corr_budget $corr_outputs
set_output_delay {*}$clk_outside -min [expr {-$link_hold}] $corr_outputs

# apb
set apb_budget 5000.0
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains
# chain 34 holds the apb domain and every other chain the core domain
set scan_clk_inputs {}
set scan_clk_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  if {$chain != 34} {
    lappend scan_clk_inputs scan_in[$chain]
    lappend scan_clk_outputs scan_out[$chain]
  }
}
# The feeds between the scan ports and the lanes have no register at the top. The flat view read a
# scan-in feed about 100 ps slower than the top's view of the lane did (top-a-route-2), so the flow
# repairs the feeds with 100 ps more delay in and 30 ps more out.
set scan_in_lead [expr {[info exists ::env(SIGNOFF_MODE)] ? 0.0 : 100.0}]
set scan_out_lead [expr {[info exists ::env(SIGNOFF_MODE)] ? 0.0 : 30.0}]
set_input_delay {*}$clk_outside -max [expr {$clk_half + $scan_in_lead}] [get_ports $scan_clk_inputs]
set_input_delay {*}$clk_outside -min 0 [get_ports $scan_clk_inputs]
set_output_delay {*}$clk_outside -max [expr {$clk_half + $scan_out_lead}] [get_ports $scan_clk_outputs]
set_output_delay {*}$clk_outside -min 0 [get_ports $scan_clk_outputs]
set_input_delay {*}$apb_outside -max $apb_half [get_ports scan_in[34]]
set_input_delay {*}$apb_outside -min 0 [get_ports scan_in[34]]
set_output_delay {*}$apb_outside -max $apb_half [get_ports scan_out[34]]
set_output_delay {*}$apb_outside -min 0 [get_ports scan_out[34]]

# scan ports in func
# scan_en and test_mode are held at 0 in func, so no register takes scan_in, and the tester samples
# scan_out only in shift, which times these ports at the shift clock. Their setup is not timed in func,
# and their hold is. Sign-off's equivalence run proves at scan_en = 0 that every register of the final
# netlists takes the RTL's next state, and the RTL reads no scan_in.
if {[info exists ::env(SIGNOFF_MODE)] && $mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# test controls in the flow
# they are timed from clk alone, and the crossing bounds below cover their paths into the apb domain
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$clk_outside -max $clk_half $test_inputs
  set_input_delay {*}$clk_outside -min 0 $test_inputs
  # both change only at the pace of the 10 ns shift clock and are held in func, so their fan-out
  # trees are bounded by the shift period instead of the func clock
  set_max_delay 10000.0 -from $test_inputs
}

# asynchronous resets and crossings
set crossing_bound [expr {min($clk_period, $apb_period)}]

# rst_n and apb_rst_n assert asynchronously and are released through their reset synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# the reset synchronizers retime the release, so no hold relation exists at the reset pins
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# apb to core
# the scan flop swap replaces the held registers, so they are reached by clock and not by name
set core_sync_inputs [get_pins {u_core_regs.*_sync.stage1$*/D}]
# the request level reaches the core only through its two-flop synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to $core_sync_inputs
set_false_path -hold -from [get_clocks apb_clk] -to $core_sync_inputs
# every other path from the apb side starts at the held address, write bit and write data, which
# hold still while the request is high and are read only after the synchronized request
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# core to apb
set apb_sync_inputs [get_pins {u_apb_regs.*_sync.stage1$*/D}]
# the acknowledge level and the core's reset state reach the apb side only through two-flop
# synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $apb_sync_inputs
set_false_path -hold -from [get_clocks clk] -to $apb_sync_inputs
# every other path from the core starts at the held read data, which holds still while the
# acknowledge is high and is sampled only after the synchronized acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
