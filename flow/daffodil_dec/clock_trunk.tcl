set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]

proc um {value} {
  return [[ord::get_db_block] micronsToDbu $value]
}

proc trunk_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {[um $x] - $width / 2}] [expr {[um $y] - $height / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# lanes and their clock pins
set clock_net [[$block findBTerm clk] getNet]
set lanes {}
set spine_bottom -1e9
set spine_top 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dec_lane"} {
    continue
  }
  lappend lanes $inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax] / double([$block getDbUnitsPerMicron]))}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin] / double([$block getDbUnitsPerMicron]))}]
  }
}
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set centre_y [expr {($spine_bottom + $spine_top) / 2.0}]
set port_y [expr {[$die yMin] / double([$block getDbUnitsPerMicron])}]

# sinks of the top, taken off the port's net
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "dec_lane"} {
    lappend sinks $iterm
  }
}
foreach iterm [concat $sinks [lmap lane $lanes {$lane findITerm clk}]] {
  $iterm disconnect
}

# channel climb
# The climb has two more stages than the wire needs. They lift every register of the die by about 55 ps
# at SS, so that the link registers are clocked closer below the neighbours' 595 ps and the latest
# register stays under the cap (flat port check against top-a-route-1: -43.6 ps output hold and
# -40.7 ps input setup at SS, with 88 ps left under the cap).
set climb_net $clock_net
set climb_steps 4
for {set step 0} {$step < $climb_steps} {incr step} {
  set y [expr {$port_y + 4.0 + $step * ($centre_y - $port_y - 4.0) / $climb_steps}]
  set climb_net [trunk_buffer clock_climb_$step $trunk_master $centre_x $y $climb_net]
}
set centre_net [trunk_buffer clock_centre $trunk_master $centre_x $centre_y $climb_net]

# lane trunk: half and quarter points of the spine, the quarter points at the lane columns
set quarter [expr {[lindex [lsort -real [lmap lane $lanes {
  set box [[$lane findITerm clk] getBBox]
  expr {abs(([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] - $centre_x)}
}]] 0]}]
foreach side {-1 1} {
  set half_x [expr {$centre_x + $side * 2 * $quarter}]
  set half_net [trunk_buffer clock_lanes_[expr {$side < 0 ? "west" : "east"}] $trunk_master \
    $half_x $centre_y $centre_net]
  foreach branch {-1 1} {
    set column_x [expr {$half_x + $branch * $quarter}]
    set column_net [trunk_buffer clock_column_[expr {int(round($column_x))}] $trunk_master \
      $column_x $centre_y $half_net]
    foreach lane $lanes {
      set box [[$lane findITerm clk] getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      if {abs($pin_x - $column_x) < $quarter / 2} {
        [$lane findITerm clk] connect $column_net
      }
    }
  }
}

# register trunk down to eight taps, an eighth of the spine apart
set register_root [trunk_buffer clock_registers $trunk_master $centre_x [expr {$centre_y + 3.0}] $centre_net]
set taps {}
foreach side {-1 1} {
  set half_x [expr {$centre_x + $side * 2 * $quarter}]
  set half_net [trunk_buffer clock_registers_[expr {$side < 0 ? "west" : "east"}] $trunk_master \
    $half_x [expr {$centre_y + 3.0}] $register_root]
  foreach branch {-1 1} {
    set column_x [expr {$half_x + $branch * $quarter}]
    set column_net [trunk_buffer clock_registers_[expr {int(round($column_x))}] $trunk_master \
      $column_x [expr {$centre_y + 3.0}] $half_net]
    foreach leaf {-1 1} {
      set tap_x [expr {$column_x + $leaf * $quarter / 2}]
      set tap_name [expr {int(round($tap_x))}]
      set tap_net [trunk_buffer clock_tap_$tap_name $trunk_master \
        $tap_x [expr {$centre_y + 3.0}] $column_net]
      set gate_net [trunk_buffer clock_gates_$tap_name $trunk_master \
        $tap_x [expr {$centre_y + 6.0}] $column_net]
      lappend taps [list $tap_x $tap_net $gate_net]
    }
  }
}

# registers that the placer drew into the channel (the reset synchronizer beside its port)
# get a tap of their own off the spine centre, since the spine taps are far from them
set channel_sinks {}
set spine_sinks {}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  if {[$box yMax] / double([$block getDbUnitsPerMicron]) < $spine_bottom} {
    lappend channel_sinks $iterm
  } else {
    lappend spine_sinks $iterm
  }
}
set channel_taps {}
if {[llength $channel_sinks]} {
  set ys [lmap iterm $channel_sinks {expr {[[[$iterm getInst] getBBox] yMin] / double([$block getDbUnitsPerMicron])}}]
  set channel_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set channel_net [trunk_buffer clock_tap_channel $trunk_master $centre_x $channel_y $centre_net]
  foreach iterm $channel_sinks {
    $iterm connect $channel_net
  }
  lappend channel_taps $channel_net
}

# every other sink goes to the tap pair nearest along the spine, clock gates to the pair's gate tap
foreach iterm $spine_sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set nearest [lindex [lsort -real -index 0 [lmap tap $taps {list [expr {abs([lindex $tap 0] - $x)}] {*}[lrange $tap 1 2]}]] 0]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect [lindex $nearest 2]
  } else {
    $iterm connect [lindex $nearest 1]
  }
}

# a gate tap without clock gates is taken out again
set tap_nets $channel_taps
foreach tap $taps {
  lassign $tap x tap_net gate_net
  lappend tap_nets $tap_net
  if {[llength [$gate_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$gate_net getITerms] 0] getInst]
    odb::dbNet_destroy $gate_net
  } else {
    lappend tap_nets $gate_net
  }
}

# apb domain
# Its reset synchronizer lies beside the south pins, far below the rest of the domain in the spine. It
# gets a tap of its own off the port, since one leaf shared with the spine registers reached 70.5 ps of
# clock slew at TT (top-a-route-1).
set apb_net [[$block findBTerm apb_clk] getNet]
set apb_channel {}
set apb_spine {}
foreach iterm [$apb_net getITerms] {
  set box [[$iterm getInst] getBBox]
  if {[$box yMax] / double([$block getDbUnitsPerMicron]) < $spine_bottom} {
    lappend apb_channel $iterm
  } else {
    lappend apb_spine $iterm
  }
}
set apb_nets {}
foreach {name group} [list clock_apb_channel $apb_channel clock_apb_spine $apb_spine] {
  if {![llength $group]} {
    continue
  }
  set xs [lmap iterm $group {expr {[[[$iterm getInst] getBBox] xMin] / double([$block getDbUnitsPerMicron])}}]
  set ys [lmap iterm $group {expr {[[[$iterm getInst] getBBox] yMin] / double([$block getDbUnitsPerMicron])}}]
  foreach iterm $group {
    $iterm disconnect
  }
  set net [trunk_buffer $name $trunk_master [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $apb_net]
  foreach iterm $group {
    $iterm connect $net
  }
  lappend apb_nets $net
}

# the tree builder grows the taps' trees and those behind the clock gates, and leaves the trunk
set tree_nets {}
foreach net $tap_nets {
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
foreach net $apb_nets {
  lappend tree_nets [$net getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx8_ASAP7_75t_L} -clk_nets [join $tree_nets " "]]

detailed_placement
utl::info FLW 841 "clock trunk: [llength $lanes] lane pins, [llength $sinks] register sinks on [llength $tap_nets] taps"
