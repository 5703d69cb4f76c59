# The record SRAMs stand side by side above the west pin registers with their
# pin edges facing each other, so bit k of the even and the odd round meet in
# one channel where the loader registers and compares them before driving the
# node array to the north. The correction RAM stands in the south-east corner
# under the corr_ pins, its pins facing west to the commit logic.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]

# pin register strip under the macros, and the loader channel between them
set strip 8.64
set channel 19.44
set halo 2.16

proc lane_macro {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# x on the site grid and y on the M4 track grid, so the macro pins stay on track
proc lane_snap {value step} {
  return [expr {round($value / $step) * $step}]
}

lassign [lane_macro fakeram7_128x64] even odd
set store_width [expr {[[$even getMaster] getWidth] / double($dbu)}]
set store_y [lane_snap [expr {$core_south + $strip}] 0.432]

place_macro -macro_name [$even getName] -orientation MY \
  -location [list [lane_snap $core_west 0.054] $store_y]
place_macro -macro_name [$odd getName] -orientation R0 \
  -location [list [lane_snap [expr {$core_west + $store_width + $channel}] 0.054] $store_y]

set ring [lindex [lane_macro fakeram7_64x28] 0]
set ring_width [expr {[[$ring getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [$ring getName] -orientation R0 \
  -location [list [lane_snap [expr {$core_east - $ring_width - 0.027}] 0.054] $store_y]

# keep-out around each macro, also read by the tap cell step
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [list $even $odd $ring] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
