# The top's port budgets as a round repairs them (sourced by round.tcl when ECO_OUTSIDE_LATENCY is set).
#
# Link inputs: the neighbours clock their link registers at the 595 ps insertion cap, which is later
# than the mean register arrival that the SDC's budgets count from. The flow's SDC adds a lead of 60 ps;
# the clean run's flat port check still read corr_ready 17.9 ps short at SS with the outside registers at
# 595 ps. A round therefore also launches the link inputs as the port check does: from a virtual clock
# of the same period whose latency is the cap (ECO_OUTSIDE_LATENCY), with the links' budgets, added to
# the SDC's own input delays. The latency is the same at FF, where the port check scales it down, so
# fast-corner setup is judged more strictly than the port check does. No minimum delay is set on it,
# so it adds no hold check.
#
# Scan feeds: in func the SDC of sign-off sets no setup check on scan_in and scan_out (scan_en and
# test_mode are held at 0), and in shift they are timed at the 10 ns shift clock. The flow's 100 ps and
# 30 ps leads on them only keep their routes short in placement, so a round does not repair their setup,
# which the flow mode would otherwise read as 105 ps short in every round. Their hold stays.
set eco_period [get_property [get_clocks clk] period]
create_clock -name eco_link_outside -period $eco_period
set_clock_latency $::env(ECO_OUTSIDE_LATENCY) [get_clocks eco_link_outside]
set_clock_uncertainty -setup 30 [get_clocks eco_link_outside]
set eco_link_ports [list [get_ports {rec_valid rec_data[*]}] 400.0 [get_ports corr_ready] 500.0]
foreach {ports budget} $eco_link_ports {
  if {[llength $ports] == 0} {
    error "eco: a link of the budgets names no port"
  }
  set_input_delay -clock eco_link_outside -max $budget -add_delay $ports
}
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
puts "eco: link inputs launched by the outside registers at $::env(ECO_OUTSIDE_LATENCY) ps, scan feeds without setup"
