# Clock sinks far from their leaf driver (sourced by round.tcl when ECO_CLOCK_REACH is set).
#
# The tree builder clusters each tap's sinks by location, and a sink that lies far from the rest of its
# tap joins the nearest cluster: the APB reset synchronizer sits beside the south pins, 86 um below the
# APB registers that share its tap, and both of its flops reached 101.8 ps of clock slew at TT (limit 60)
# at the end of their leaf wires in the clean run. Each leaf net whose register clock pins lie more than
# ECO_CLOCK_REACH um from its driver gets one buffer for those pins, half way between the driver and
# their centre, so that each of the two wires is half as long. The new buffer is placed by the round's
# legalization with the other changed cells.
# register clock pins further than reach_um from their leaf driver, as a list of net and pins
proc eco_far_clock_sinks {block reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set driver_master [[$driver getInst] getMaster]
    if {![string match BUF* [$driver_master getName]] && ![string match INV* [$driver_master getName]]} continue
    lassign [$driver getAvgXY] ok dx dy
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[$inst getMaster] getName]]} continue
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $dx) + abs($y - $dy) > $reach_um * $dbu} {
        lappend far $iterm
      }
    }
    if {[llength $far]} {
      lappend found $net $far
    }
  }
  return $found
}

# one buffer for the far pins of each net
proc eco_clock_reach {block far_sinks master_name} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for the clock reach repair"
  }
  set added {}
  foreach {net far} $far_sinks {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lassign [$driver getAvgXY] ok dx dy
    set sx 0
    set sy 0
    foreach iterm $far {
      lassign [$iterm getAvgXY] ok x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $far]}]
    set cy [expr {$sy / [llength $far]}]
    set name "clock_reach_[llength $added]"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {($dx + $cx) / 2 - [$master getWidth] / 2}] [expr {($dy + $cy) / 2 - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_clk]
    $out setSigType CLOCK
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    set pins [lmap iterm $far {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    puts "eco: clock reach: [$net getName] drives [join $pins {, }] through $name at\
      [format %.1f [expr {($dx + $cx) / 2.0 / $dbu}]] [format %.1f [expr {($dy + $cy) / 2.0 / $dbu}]] um"
    lappend added $name
  }
  return $added
}
