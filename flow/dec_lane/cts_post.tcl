# SRAM clock pins onto the register tree
# Each SRAM clock pin joins the flop leaf net whose driver is nearest.
set block [ord::get_db_block]

proc lane_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the net a tree leaf hangs from, above the tree's buffers
proc lane_tree_root {net} {
  while {1} {
    set driver [lane_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Leaves are taken only from the tree of the net the SRAM left, so a memory
# never lands behind a clock gate.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {DFF|SDF} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [lane_driver $net]
  if {$driver ne "" && [regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
    dict set leaves [$net getName] [list $net $driver [[lane_tree_root $net] getName]]
  }
}
if {![dict size $leaves]} {
  error "lane: no register leaf nets found after the tree"
}
foreach entry $::lane_sram_clocks {
  lassign $entry inst old_net
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf net driver root
    if {$root ne $old_net} continue
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "lane: no register leaf under $old_net for [$inst getName]"
  }
  $pin connect $best
  puts "lane: [$inst getName]/clk on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# constraints again, with the tree built
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/dec_lane.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
