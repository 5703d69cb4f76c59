# x positions step by 0.432 um, the least common multiple of the site (0.054) and the M3 and M5
# pitches, so that the lanes' edge pins land on the top's tracks in either orientation
set ::x_grid 0.432
set ::y_grid 0.54

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# lane outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster dec_lane]
set ::lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set ::lane_height [expr {[$lane_master getHeight] / double($dbu)}]

# channels
set ::lane_pitch [snap_up [expr {$::lane_width + 10.0}] $::x_grid]
set ::row_length [expr {3 * $::lane_pitch + $::lane_width}]

# top logic area
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set top_area [expr {$top_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# spine
# 45% of the spine's rows leaves room for the scan flops (about 12% more area), the clock tree and
# repair; 24 um is the least height that carries the record bus and the eight return streams on M4
# and M6 at half their tracks, beside the 2 um row halo on either lane edge
set spine_utilization 0.45
set row_halo 2.0
set spine_rows [expr {$top_area / ($spine_utilization * $::row_length)}]
set ::spine_height [snap_up [expr {max($spine_rows + 2 * $row_halo, 24.0)}] $::y_grid]

# west and east ends
# the ingress and sequencer take a full-height column at the west end, and the egress and frame
# tracker one at the east end, only when the spine alone would pass the utilization
set core_height [expr {2 * $::lane_height + $::spine_height}]
set spine_room [expr {$spine_utilization * $::row_length * ($::spine_height - 2 * $row_halo)}]
set overflow [expr {max(0.0, $top_area - $spine_room)}]
set ::west_end [snap_up [expr {$overflow / 2 / ($spine_utilization * $core_height)}] $::x_grid]
set ::east_end $::west_end

# die and core
# the south row sits on the core's lower edge and the north row closes the core above the spine
set ::margin_x [expr {8 * $::x_grid}]
set ::margin_y [expr {6 * $::y_grid}]
set ::lanes_x [expr {$::margin_x + $::west_end}]
set ::south_y $::margin_y
set ::north_y [expr {$::margin_y + [snap_up [expr {$::lane_height + $::spine_height}] $::y_grid]}]
set ::spine_bottom [expr {$::south_y + $::lane_height}]
set ::spine_top $::north_y
# rounded up to the grid, since the flow trims the core to whole sites and the last lane must fit
set core_width [snap_up [expr {$::west_end + $::row_length + $::east_end}] $::x_grid]
set core_height [expr {$::north_y - $::margin_y + [snap_up $::lane_height $::y_grid]}]
set die_width [expr {$core_width + 2 * $::margin_x}]
set die_height [expr {$core_height + 2 * $::margin_y}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $::margin_x $::margin_y [expr {$die_width - $::margin_x}] [expr {$die_height - $::margin_y}]]

puts [format "top cell area %.1f um2, lane %.3f x %.3f um, pitch %.3f um" $top_area $::lane_width $::lane_height $::lane_pitch]
puts [format "spine %.3f um high, ends %.3f um, die %.3f x %.3f um" [expr {$::spine_top - $::spine_bottom}] $::west_end $die_width $die_height]
