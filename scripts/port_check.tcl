# link ports against the neighbours' registers
# Sign-off times each port from this die's mean register arrival. Both neighbours balance their trees to
# the insertion cap instead, so here their registers are a virtual clock that arrives at the outside
# latency, and the link budgets of the specification are set against it.
set port_report_file $::env(PORT_REPORT)

# outside latency
# At SS it is the cap itself. At the other corners the neighbours' trees are taken to scale as this die's
# own tree does, so the cap scales by the ratio of this corner's insertion delay to that at SS.
set outside_cap $::env(PORT_OUTSIDE_CAP)
if {$corner eq "SS"} {
  set outside_latency $outside_cap
  set outside_rule "the insertion cap at SS"
} else {
  set slow_report $::env(PORT_SLOW_CLOCK_REPORT)
  set stream [open $slow_report]
  set first [gets $stream]
  close $stream
  if {![regexp {^SS\s+insertion\s+([0-9.]+) ps} $first -> slow_insertion]} {
    error "cannot read the SS insertion delay from $slow_report: '$first'"
  }
  set outside_latency [expr {$outside_cap * $insertion / $slow_insertion}]
  set outside_rule [format "%s ps scaled by %.1f / %.1f ps, this die's insertion here and at SS" \
    $outside_cap $insertion $slow_insertion]
}

set inside [get_clocks clk]
set period [get_property $inside period]
create_clock -name clk_outside -period $period
set outside [get_clocks clk_outside]
set_clock_latency $outside_latency $outside
foreach {from to} [list $inside $outside $outside $inside] {
  set_clock_uncertainty -from $from -to $to -setup 30
  set_clock_uncertainty -from $from -to $to -hold 8
}

# round-record and correction links, as in the specification
set links [list \
  record_in input [get_ports {rec_valid rec_data[*]}] 400.0 \
  record_ready output [get_ports rec_ready] 400.0 \
  correction_ready input [get_ports corr_ready] 500.0 \
  correction_out output [get_ports {corr_valid corr_data[*] corr_logical[*]}] 500.0]
foreach {link direction ports budget} $links {
  if {[llength $ports] == 0} {
    error "link $link names no port"
  }
  # the budgets against the mean arrival stay, and the paths below are those of the outside clock
  if {$direction eq "input"} {
    set_input_delay -clock $outside -max $budget -add_delay $ports
    set_input_delay -clock $outside -min 0 -add_delay $ports
  } else {
    set_output_delay -clock $outside -max $budget -add_delay $ports
    set_output_delay -clock $outside -min 0 -add_delay $ports
  }
}

# worst path of each link and check
# Paths are taken by the outside clock and sorted to their link by the port at their far end, since
# -through a port finds no path in some sessions.
proc link_paths {delay} {
  set outside [get_clocks clk_outside]
  set found {}
  foreach direction {input output} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $outside -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $outside -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    }
    foreach path $paths {
      set point [expr {$direction eq "input" ? [get_property $path startpoint] : [get_property $path endpoint]}]
      set other [expr {$direction eq "input" ? [get_property $path endpoint] : [get_property $path startpoint]}]
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "the $delay path through [get_full_name $point] is unconstrained"
      }
      set port [get_full_name $point]
      if {![dict exists $found $port] || $slack < [lindex [dict get $found $port] 0]} {
        dict set found $port [list $slack [get_full_name $other]]
      }
    }
  }
  return $found
}

proc link_slack {found ports delay} {
  set worst {}
  foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $found $name]} {
      continue
    }
    lassign [dict get $found $name] slack other
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack "$name, $other"]
    }
  }
  if {$worst eq {}} {
    error "no $delay path of the outside clock through [get_full_name [lindex $ports 0]]"
  }
  return $worst
}

set found_max [link_paths max]
set found_min [link_paths min]
set rows {}
set worst_setup 1e9
set worst_hold 1e9
foreach {link direction ports budget} $links {
  lassign [link_slack $found_max $ports max] setup setup_point
  lassign [link_slack $found_min $ports min] hold hold_point
  lappend rows [list $link $direction $budget $setup $setup_point $hold $hold_point]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}
set verdict [expr {$worst_setup < 0 || $worst_hold < 0 ? "FAIL" : "PASS"}]

set report [open $port_report_file w]
puts $report [format "%-3s ports  setup %7.1f ps  hold %7.1f ps  outside latency %5.1f ps  %s" \
  $corner $worst_setup $worst_hold $outside_latency $verdict]
puts $report ""
puts $report "revision $::env(FLAT_REVISION), mode $mode, corner $corner, both levels flat"
puts $report [format "outside registers clocked %.1f ps after the clk edge at the port (%s)" $outside_latency $outside_rule]
puts $report ""
puts $report [format "%-17s %-6s %7s %9s %9s  %s" link dir budget setup hold "worst setup path / worst hold path"]
foreach row $rows {
  lassign $row link direction budget setup setup_point hold hold_point
  puts $report [format "%-17s %-6s %7.0f %9.1f %9.1f  %s / %s" $link $direction $budget $setup $hold $setup_point $hold_point]
}
puts $report ""
close $report

foreach delay {max min} {
  foreach through {-from -to} {
    report_checks $through [get_clocks clk_outside] -path_delay $delay -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 >> $port_report_file
  }
}
