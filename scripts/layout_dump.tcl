# writes one line per placed instance: category x0 y0 x1 y1 (um), for scripts/layout_png.py
# env: LAYOUT_DB (the database), LAYOUT_BOXES (the output file)
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(LAYOUT_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set category macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[string match *u_array* $name]} {
    set category array
  } elseif {[string match *u_lane* $name] || [string match *u_loader* $name] || [string match *u_ingress* $name]} {
    set category store
  } elseif {[string match *u_commit* $name]} {
    set category commit
  } elseif {[$master isSequential]} {
    set category flop
  } else {
    set category logic
  }
  set box [$inst getBBox]
  puts $out "$category [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]"
}
close $out
