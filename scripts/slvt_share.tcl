set lane_count $::env(LANE_COUNT)
set limit $::env(SLVT_LIMIT)

# Standard cells are the kit's logic and tie cells. Fill, decap (CORE SPACER) and taps are left out, and so
# are macros, which are counted apart.
proc survey {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set counts [dict create cells 0 L 0 R 0 SL 0 SRAM 0 cell_area 0.0 tap_area 0.0 macro_area 0.0 blocks {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    set type [$master getType]
    if {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
      dict lappend counts blocks [$master getName]
    } elseif {$type eq "CORE_WELLTAP"} {
      dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
    } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> vt]} {
        error "[$master getName] is no ASAP7 cell"
      }
      dict incr counts cells
      dict incr counts $vt
      dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    } elseif {$type ne "CORE_SPACER"} {
      error "[$inst getName] is a [$master getName] of class $type, which is not counted"
    }
  }
  set core [$block getCoreArea]
  dict set counts core_area [expr {[$core dx] * [$core dy] / $units / $units}]
  dict set counts name [$block getName]
  if {[dict get $counts cells] == 0} {
    error "$file holds no standard cell"
  }
  return $counts
}

set lane [survey $::env(LANE_DB)]
set top [survey $::env(TOP_DB)]

set lanes_found [llength [lsearch -all -exact [dict get $top blocks] [dict get $lane name]]]
if {$lanes_found != $lane_count} {
  error "the top holds $lanes_found instances of [dict get $lane name], expected $lane_count"
}

set cells [expr {[dict get $top cells] + $lane_count * [dict get $lane cells]}]
set slvt [expr {[dict get $top SL] + $lane_count * [dict get $lane SL]}]
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]

set core_area [dict get $lane core_area]
set cell_area [dict get $lane cell_area]
set macro_area [dict get $lane macro_area]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cell_utilization [expr {100.0 * $cell_area / $core_area}]
set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set report [open $::env(SLVT_REPORT) w]
puts $report [format "SLVT %.2f%% of %d standard cells (at most %s%%), lane utilization %.1f%%  %s" \
  $share $cells $limit $utilization $verdict]
puts $report ""
puts $report "lane database $::env(LANE_DB), counted $lane_count times"
puts $report "top database  $::env(TOP_DB)"
puts $report ""
puts $report [format "%-14s %8s %8s %8s %8s %8s %7s" level cells LVT RVT SLVT SRAM "SLVT %"]
foreach {label counts times} [list "lane (one)" $lane 1 "lanes (all)" $lane $lane_count "top (own)" $top 1] {
  set row {}
  foreach key {cells L R SL SRAM} {
    lappend row [expr {$times * [dict get $counts $key]}]
  }
  puts $report [format "%-14s %8d %8d %8d %8d %8d %7.2f" $label {*}$row \
    [expr {100.0 * [lindex $row 3] / [lindex $row 0]}]]
}
puts $report [format "%-14s %8d %35s %7.2f" "die" $cells "" $share]
puts $report ""
puts $report "lane core          [format %9.1f $core_area] um2"
puts $report "lane cells         [format %9.1f $cell_area] um2 (no fill, decap or tap)"
puts $report "lane macros        [format %9.1f $macro_area] um2"
puts $report "lane taps          [format %9.1f [dict get $lane tap_area]] um2"
puts $report "utilization        [format %9.1f $utilization] % (cells and macros over the core)"
puts $report "cells alone        [format %9.1f $cell_utilization] % (over the core)"
puts $report "cells beside macros[format %9.1f $free_utilization] % (over the core less the macros)"
close $report
