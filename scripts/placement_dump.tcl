# writes one line per placed object of the die: category x0 y0 x1 y1 (um), for scripts/layout_png.py
# Each lane is drawn as its outline with its SRAMs, which come from the lane's own database.
# env: LAYOUT_DB (the die), LANE_DB (the lane), LAYOUT_BOXES (the output file)
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(LAYOUT_BOXES) w]

proc box_line {category box} {
  upvar scale scale
  return "$category [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]"
}

puts $out [box_line die [$block getDieArea]]

# SRAMs of the lane, relative to its origin
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(LANE_DB)
set lane_block [[$lane_db getChip] getBlock]
set lane_height [[$lane_block getDieArea] yMax]
set srams {}
foreach inst [$lane_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $out [box_line lane $box]
    # a lane mirrored about x puts its SRAMs upside down
    set mirrored [expr {[$inst getOrient] eq "MX"}]
    foreach sram $srams {
      lassign $sram x0 y0 x1 y1
      if {$mirrored} {
        lassign [list [expr {$lane_height - $y1}] [expr {$lane_height - $y0}]] y0 y1
      }
      puts $out "sram [expr {([$box xMin] + $x0) / $scale}] [expr {([$box yMin] + $y0) / $scale}] [expr {([$box xMin] + $x1) / $scale}] [expr {([$box yMin] + $y1) / $scale}]"
    }
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {[string match clkbuf* $name] || [string match *clock* $name] || [string match *clk* $name]} {
    set category clock
  } elseif {[$master isSequential]} {
    set category flop
  } else {
    set category logic
  }
  puts $out [box_line $category $box]
}
close $out
