set block [ord::get_db_block]

# lanes by the index in their instance name
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dec_lane"} {
    regexp {(\d+)} [$inst getName] -> index
    set lane($index) $inst
  }
}
if {[lsort -integer [array names lane]] ne {0 1 2 3 4 5 6 7}} {
  error "expected lanes 0 to 7, found [lsort [array names lane]]"
}

# two rows of four, both with their pin edge on the spine
# lanes 0 to 3 run west to east above the spine in R0, and lanes 4 to 7 below it in MX
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$::lanes_x + $column * $::lane_pitch}]
  set north $lane($column)
  set south $lane([expr {$column + 4}])
  place_macro -macro_name [$north getName] -location [list $x $::north_y] -orientation R0
  place_macro -macro_name [$south getName] -location [list $x $::south_y] -orientation MX
  $north setPlacementStatus FIRM
  $south setPlacementStatus FIRM
}

# channels
# soft blockages keep global placement out of the channels, so that their mouths don't congest;
# the channel between lanes 5 and 6 stays open for the buffers of the south-edge feeds
set south_span [list $::south_y $::spine_bottom]
set north_span [list $::spine_top [expr {$::north_y + $::lane_height}]]
for {set column 0} {$column < 3} {incr column} {
  set west [expr {$::lanes_x + $column * $::lane_pitch + $::lane_width}]
  set east [expr {$::lanes_x + ($column + 1) * $::lane_pitch}]
  set spans [list $north_span]
  if {$column != 1} {
    lappend spans $south_span
  }
  foreach span $spans {
    lassign $span low high
    set blockage [odb::dbBlockage_create $block [$block micronsToDbu $west] [$block micronsToDbu $low] \
      [$block micronsToDbu $east] [$block micronsToDbu $high]]
    $blockage setSoft
  }
}

# south pins in the channel between lanes 5 and 6
set feed_west [expr {$::lanes_x + $::lane_pitch + $::lane_width + 0.5}]
set feed_east [expr {$::lanes_x + 2 * $::lane_pitch - 0.5}]
set south_pins [get_ports {clk rst_n apb_* scan_en test_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $south_pins -region bottom:$feed_west-$feed_east

# record input on the west edge and correction output on the east edge, at the spine
set spine_low [expr {$::spine_bottom + 1.0}]
set spine_high [expr {$::spine_top - 1.0}]
set_io_pin_constraint -pin_names [get_ports rec_*] -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names [get_ports corr_*] -region right:$spine_low-$spine_high

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

puts [format "lane pitch %.3f um, channel %.3f um, spine %.3f to %.3f um" $::lane_pitch \
  [expr {$::lane_pitch - $::lane_width}] $::spine_bottom $::spine_top]
