# feed points of the chip's bump array, for the [power] table of signoff/daffodil_dec.toml
# usage: BUMP_DB=build/daffodil_dec/a/floorplan.odb BUMP_TOML=power.toml \
#   openroad -exit -no_init -no_splash flow/daffodil_dec/bumps.tcl
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set bump_pitch 43.2
set pad_points {-6.0 0.0 6.0}

# M9 straps of each net, as x centre and y extent
proc straps {net_name} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  return [lsort -integer -index 0 $found]
}

set die [$block getDieArea]
set die_height [expr {[$die yMax] / $scale}]
set lines {}
foreach {net x_offset y_offset} [list VDD 0.0 [expr {$bump_pitch / 2}] VSS [expr {$bump_pitch / 2}] $bump_pitch] {
  set rail [straps $net]
  if {![llength $rail]} {
    error "no M9 straps on $net"
  }
  set first_x [expr {[lindex $rail 0 0] / $scale}]
  set points {}
  foreach strap $rail {
    lassign $strap x low high
    set x [expr {$x / $scale}]
    set column [expr {($x - $first_x - $x_offset) / $bump_pitch}]
    # the strap must lie under the pad, whose centre sits on the bump lattice
    if {abs($column - round($column)) * $bump_pitch > 8.0} {
      continue
    }
    for {set y $y_offset} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      foreach offset $pad_points {
        set point_y [expr {$y + $offset}]
        if {$point_y * $scale > $low && $point_y * $scale < $high} {
          lappend points [format {["M9", %.3f, %.3f]} $x $point_y]
        }
      }
    }
  }
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
set output [open $::env(BUMP_TOML) w]
puts $output [join $lines "\n"]
close $output
