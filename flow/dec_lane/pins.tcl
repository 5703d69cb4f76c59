# Every signal pin sits on the south edge, which faces the spine. Records and
# steps come in on the west half beside the record SRAMs, corrections and
# status leave on the east half beside the correction RAM, and the clock,
# reset, test and configuration pins share the centre.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set west_edge [expr {[$die xMin] / double($dbu)}]
set east_edge [expr {[$die xMax] / double($dbu)}]
set centre [expr {($west_edge + $east_edge) / 2}]

# ports of a prefix, buses in bit order and in the order given
proc lane_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern $name]} {
        regexp {^(.*?)(?:\[([0-9]+)\])?$} $name -> base bit
        lappend group [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $group]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# spreads pins evenly over a span of the south edge, on M5 tracks
proc lane_place_span {names from to} {
  set offset 0.012
  set pitch 0.048
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set x [expr {$from + $step / 2}]
  foreach name $names {
    set snapped [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list $snapped 0.096] -pin_size {0.024 0.192}
    set x [expr {$x + $step}]
  }
}

# west half, records outermost
set west [lane_ports {rec_record* rec_round* rec_late rec_valid rec_credit seq_*}]
lane_place_span $west [expr {$west_edge + 2.0}] [expr {$centre - 10.0}]

# centre, clock in the middle
set centre_west [lane_ports {cfg_weight_space* cfg_weight_time* rst_n}]
lane_place_span $centre_west [expr {$centre - 10.0}] [expr {$centre - 0.5}]
lane_place_span clk [expr {$centre - 0.5}] [expr {$centre + 0.5}]
set centre_east [lane_ports {scan_en test_mode scan_in* scan_out*}]
lane_place_span $centre_east [expr {$centre + 0.5}] [expr {$centre + 10.0}]

# east half, status next to the centre and corrections outermost
set east [lane_ports {stat_* corr_credit corr_valid corr_word*}]
lane_place_span $east [expr {$centre + 10.0}] [expr {$east_edge - 2.0}]

# every signal port must have found its place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
    utl::error FLW 821 "pin [$bterm getName] has no place on the south edge"
  }
}
