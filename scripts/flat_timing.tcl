set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
suppress_msg 1212 198

# libraries
# the kit's cells come first, so that the session keeps their ps and fF units
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# netlists
# the lane comes last, so that its module replaces any empty one that the top's netlist declares
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design daffodil_dec

# Only the kit's taps, fill and decaps may lack a timing view, since they have no signal pin.
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] eq "NULL" && ![get_property $cell is_hierarchical]} {
    set name [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SL|L|R|SRAM)$} $name]} {
      dict incr unknown $name
    }
  }
}
if {[dict size $unknown]} {
  error "instances without a timing view: $unknown"
}

set lanes [lsort [lmap lane [get_cells -filter "ref_name == dec_lane" *] { get_full_name $lane }]]
if {[llength $lanes] != $::env(LANE_COUNT)} {
  error "found [llength $lanes] instances of dec_lane ($lanes), expected $::env(LANE_COUNT)"
}
set lane_cells [llength [get_cells -quiet [lindex $lanes 0]/*]]
if {$lane_cells == 0} {
  error "[lindex $lanes 0] holds no cells, so the lane netlist did not link"
}

# The analysis type comes ahead of the parasitics, which are annotated for the analysis points that
# exist when they are read.
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# parasitics
# A file's DIVIDER is taken for its reading, as the sign-off tool writes '|' where names hold a slash.
proc read_parasitics {file args} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set stream [open $file]
  set divider /
  while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $stream
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

# A driver without a load needs no parasitics. The annotation report lists such drivers too (the tree's dummy
# loads, unread SRAM outputs and inputs), and they are passed over.
proc loaded {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    set found [$edges has_next]
    $edges finish
    if {$found} {
      return 1
    }
  }
  return 0
}

proc unannotated_loads {annotation} {
  set missing {}
  set sections {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} {
      lappend sections $section
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "the annotation report names $name, which is not found"
      }
      if {$section eq "partially unannotated" || [loaded $pin]} {
        lappend missing "$name ($section)"
      }
    } elseif {![regexp {^(  \S+)?$} $line]} {
      error "cannot read the annotation report line '$line'"
    }
  }
  if {$sections ne {unannotated {partially unannotated}}} {
    error "cannot read the annotation report:\n$annotation"
  }
  return $missing
}

set top_spef ""
set lane_spef ""
set missing {}
if {$::env(FLAT_TOP_PARASITICS) ne "" || $::env(FLAT_LANE_PARASITICS) ne ""} {
  set top_spef $::env(FLAT_TOP_PARASITICS)/$corner.spef
  set lane_spef $::env(FLAT_LANE_PARASITICS)/$corner.spef
  read_parasitics $top_spef
  foreach lane $lanes {
    read_parasitics $lane_spef -path $lane
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing [unannotated_loads $annotation]
}

# constraints
set ::env(SIGNOFF_MODE) $mode
set ::env(REVISION) $::env(FLAT_REVISION)
set ::clock_tree_built 1
source $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# clock gates in shift
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the registers behind the gates
# would go untimed in shift. SE is set to 0 at the gates alone: with ENA free the gate passes the clock
# through the same arc as when it is held open.
set gate_enables [lmap gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  get_pins [get_full_name $gate]/SE
}]
if {[llength $gate_enables]} {
  set_case_analysis 0 $gate_enables
}

# registers that no clock reaches, which would drop out of the slack unseen
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
  }
}

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach slack [list $setup $hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "no constrained path was found (worst slack $slack)"
  }
}
set faults {}
if {$top_spef eq ""} {
  lappend faults "no parasitics read"
}
if {[llength $missing]} {
  lappend faults "[llength $missing] loaded drivers without full parasitics"
}
if {[llength $unclocked]} {
  lappend faults "[llength $unclocked] registers without a clock"
}
if {[llength $faults]} {
  set verdict "FAIL ([join $faults {, }])"
} elseif {$setup < 0 || $hold < 0} {
  set verdict FAIL
} else {
  set verdict PASS
}

set report [open $report_file w]
puts $report [format "%-5s %-3s setup %8.1f ps  hold %8.1f ps  %s" $mode $corner $setup $hold $verdict]
puts $report ""
puts $report "revision $::env(FLAT_REVISION), mode $mode, corner $corner, clocks propagated, on-chip variation"
puts $report "top netlist  $::env(FLAT_TOP_NETLIST)"
puts $report "lane netlist $::env(FLAT_LANE_NETLIST), $lane_cells cells in each of [join $lanes {, }]"
if {$top_spef eq ""} {
  puts $report "parasitics   none: a dry run, which is never a pass"
} else {
  puts $report "parasitics   $top_spef, and $lane_spef at each lane"
}
puts $report "constraints  $::env(FLAT_SDC)"
puts $report "libraries    [join [lmap lib $::env(FLAT_LIBS) { file tail $lib }] { }]"
puts $report ""
puts $report [format "setup  worst %8.1f ps  total %10.1f ps  failing endpoints %d" \
  $setup [total_negative_slack -max] [sta::endpoint_violation_count max]]
puts $report [format "hold   worst %8.1f ps  total %10.1f ps  failing endpoints %d" \
  $hold [total_negative_slack -min] [sta::endpoint_violation_count min]]
puts $report [format "registers without a clock: %d" [llength $unclocked]]
if {[llength $unclocked]} {
  puts $report [join [lrange $unclocked 0 9] "\n"]
}
if {[llength $missing]} {
  puts $report "\nloaded drivers without full parasitics, the first of [llength $missing]:"
  puts $report [join [lrange $missing 0 9] "\n"]
}
puts $report ""
close $report

# worst paths of each group, the worst group first
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  >> $report_file
report_checks -path_delay min -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  >> $report_file

# insertion delay and skew from the same session
if {$mode eq $::env(CLOCK_MODE)} {
  source $::env(CLOCK_SCRIPT)
}

# the link ports against the neighbours' registers, from the same session
if {$mode eq $::env(CLOCK_MODE) && [info exists ::env(PORT_SCRIPT)]} {
  source $::env(PORT_SCRIPT)
}
