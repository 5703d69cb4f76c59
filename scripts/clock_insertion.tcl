set clock_name $::env(CLOCK_NAME)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

# clock gates are no sinks of the tree
set gate_pins {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  dict set gate_pins [get_full_name $gate]/CLK 1
}

# sinks
# A flop's insertion delay is its nominal arrival, midway between the early and late arrival under the SDC's
# derates. The SRAMs come first, since all_registers holds their clock pins too.
set sinks {}
foreach {kind edge pins} [list \
  sram rise [lmap sram [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram7_*"] {
    get_pins [get_full_name $sram]/clk
  }] \
  flop rise [all_registers -rise_clock $clock_name -clock_pins] \
  flop fall [all_registers -fall_clock $clock_name -clock_pins]] {
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $gate_pins $name] || [dict exists $sinks $name]} {
      continue
    }
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      error "$name has no arrival of $clock_name"
    }
    dict set sinks $name [list $kind [expr {0.5 * ($early + $late)}] $late]
  }
}

# groups
proc level_of {name} {
  if {[regexp {^(u_lane\d+)/} $name -> lane]} {
    return $lane
  }
  return top
}

proc widen {group_name name nominal late} {
  upvar 1 groups groups
  if {![dict exists $groups $group_name]} {
    dict set groups $group_name [list 0 $nominal $name $nominal $name $late]
  }
  lassign [dict get $groups $group_name] count low low_pin high high_pin high_late
  incr count
  if {$nominal < $low} {
    set low $nominal
    set low_pin $name
  }
  if {$nominal > $high} {
    set high $nominal
    set high_pin $name
  }
  dict set groups $group_name [list $count $low $low_pin $high $high_pin [expr {max($high_late, $late)}]]
}

set groups {}
dict for {name sink} $sinks {
  lassign $sink kind nominal late
  widen $kind $name $nominal $late
  widen "$kind [level_of $name]" $name $nominal $late
  widen all $name $nominal $late
}
foreach kind {flop sram} {
  if {![dict exists $groups $kind]} {
    error "no $kind clock pin is reached by $clock_name"
  }
}

lassign [dict get $groups flop] flops flop_low flop_low_pin flop_high flop_high_pin
lassign [dict get $groups all] sink_count all_low all_low_pin insertion insertion_pin insertion_late
set skew [expr {$flop_high - $flop_low}]
if {[llength $faults]} {
  set verdict "FAIL ([join $faults {, }])"
} elseif {$insertion > $insertion_limit || $skew > $skew_limit} {
  set verdict FAIL
} else {
  set verdict PASS
}

set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-3s insertion %6.1f ps (at most %s)  skew %6.1f ps (at most %s)  %s" \
  $corner $insertion $insertion_limit $skew $skew_limit $verdict]
puts $report ""
puts $report "revision $::env(FLAT_REVISION), mode $mode, corner $corner, from the $clock_name port, both levels flat"
puts $report "insertion is the nominal arrival of the active edge, midway between early and late under the SDC's derates"
if {$top_spef eq ""} {
  puts $report "parasitics: none, a dry run"
} else {
  puts $report "parasitics: $top_spef, and $lane_spef at each lane"
}
puts $report ""
puts $report [format "%-13s %7s %9s %9s %9s %9s" group pins earliest latest spread "late max"]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] count low low_pin high high_pin high_late
  puts $report [format "%-13s %7d %9.1f %9.1f %9.1f %9.1f" $group $count $low $high [expr {$high - $low}] $high_late]
}
puts $report ""
puts $report [format "latest sink    %7.1f ps  %s" $insertion $insertion_pin]
puts $report [format "latest flop    %7.1f ps  %s" $flop_high $flop_high_pin]
puts $report [format "earliest flop  %7.1f ps  %s" $flop_low $flop_low_pin]
puts $report [format "skew           %7.1f ps  over %d flop clock pins" $skew $flops]
close $report

report_clock_latency -clocks $clock_name -digits 1 >> $::env(CLOCK_REPORT)
