# Holds a placed lane to its floorplan and scan targets.
#   LANE_DB=placed.odb LANE_CONFIG=flow/dec_lane/config.mk openroad -exit scripts/check_floorplan.tcl
# Exits 1 on any failure, also when the database or the settings can't be read.

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the last plain assignment of each variable in a make fragment
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}

proc clip {box limit} {
  lassign $box x0 y0 x1 y1
  lassign $limit l0 m0 l1 m1
  return [list [expr {max($x0, $l0)}] [expr {max($y0, $m0)}] [expr {min($x1, $l1)}] [expr {min($y1, $m1)}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc rect {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# the single input of a buffer or inverter, else NULL
proc repeater_input {inst} {
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# walks a clock pin back through repeaters and clock gates to a port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [repeater_input $inst]
      if {$iterm eq "NULL"} {
        return ""
      }
    }
  }
  return ""
}

if {[catch {
  set db_path $::env(LANE_DB)
  set settings [read_settings $::env(LANE_CONFIG)]
  read_db $db_path
  set block [ord::get_db_block]
  set die [rect [$block getDieArea]]
  set core [rect [$block getCoreArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1
  set centre [expr {($die_x0 + $die_x1) / 2}]
  puts "database $db_path, die [format {%.3f x %.3f} [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]] um"

  # routing layers
  set low [dict get $settings MIN_ROUTING_LAYER]
  set high [dict get $settings MAX_ROUTING_LAYER]
  if {$low in {M1 M2} && $high eq "M6"} {
    pass "routing layers $low to $high"
  } else {
    fail "routing layers $low to $high, the lane routes within M1 to M6 and up to M6"
  }

  # macros: orientation, keep-out, no row under the keep-out
  set halo_min [dict get $settings MACRO_ROWS_HALO_X]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [rect [$row getBBox]]
  }
  set macro_area 0.0
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set name [$inst getName]
    set box [rect [$inst getBBox]]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      fail "$name orientation $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
      fail "$name placement status [$inst getPlacementStatus]"
    }
    if {[box_area [clip $box $core]] < [box_area $box] - 1e-6} {
      fail "$name lies outside the core"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      fail "$name has no halo"
      set keep $box
    } else {
      set sides [list [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]]
      foreach side $sides {
        if {$side < $halo_min - 1e-6} {
          fail "$name halo $sides under $halo_min um"
          break
        }
      }
      lassign $box x0 y0 x1 y1
      lassign $sides left bottom right top
      set keep [clip [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]] $core]
    }
    # rows may end at the keep-out edge, not cross it
    set inner [list [expr {[lindex $keep 0] + 0.01}] [expr {[lindex $keep 1] + 0.01}] [expr {[lindex $keep 2] - 0.01}] [expr {[lindex $keep 3] - 0.01}]]
    foreach row $rows {
      if {[overlaps $row $inner]} {
        fail "$name keep-out is crossed by a row at y [lindex $row 1]"
        break
      }
    }
    set macro_area [expr {$macro_area + [box_area $keep]}]
    puts "  $name [[$inst getMaster] getName] $orient at [format {%.3f %.3f} {*}[lrange $box 0 1]]"
  }
  if {$macros == 3} {
    pass "3 macros placed, oriented and kept out"
  } else {
    fail "$macros macros, the lane holds 3"
  }

  # utilization of the core, macros counted with their keep-out
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / [box_area $core]}]
  set message [format "utilization %.1f%% (cells %.0f um2, macros with keep-out %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area [box_area $core]]
  if {$utilization >= 50.0 && $utilization <= 56.0} {
    pass $message
  } else {
    fail "$message, outside 50 to 56%"
  }

  # signal pins on the south edge, each in its half
  set pin_faults 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      fail "pin $name is not placed"
      incr pin_faults
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set shape [rect $box]
        set x [expr {([lindex $shape 0] + [lindex $shape 2]) / 2}]
        set layer [[$box getTechLayer] getName]
        set fault ""
        if {abs([lindex $shape 1] - $die_y0) > 1e-6} {
          set fault "is not on the south edge"
        } elseif {$layer ni {M3 M5}} {
          set fault "is on $layer"
        } elseif {[regexp {^(rec|seq)_} $name] && $x >= $centre} {
          set fault "lies in the east half"
        } elseif {[regexp {^(corr|stat)_} $name] && $x <= $centre} {
          set fault "lies in the west half"
        } elseif {$name eq "clk" && abs($x - $centre) > 1.0} {
          set fault "is [format %.2f [expr {$x - $centre}]] um off the centre"
        } elseif {[regexp {^(scan|cfg)_} $name] && abs($x - $centre) > 0.15 * ($die_x1 - $die_x0)} {
          set fault "is [format %.2f [expr {$x - $centre}]] um from the centre"
        }
        if {$fault ne ""} {
          fail "pin $name at x [format %.3f $x] $fault"
          incr pin_faults
        }
      }
    }
  }
  if {$pin_faults == 0} {
    pass "signal pins on the south edge, by side"
  }

  # supply pins on M6 only
  foreach supply {VDD VSS} {
    set bterm [$block findBTerm $supply]
    if {$bterm eq "NULL"} {
      fail "no $supply pin"
      continue
    }
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    if {[dict keys $layers] eq "M6"} {
      pass "$supply pins on M6 ([dict get $layers M6] shapes)"
    } else {
      fail "$supply pins on layers [dict keys $layers]"
    }
  }

  # every supply pin of every instance on a supply net
  set unconnected {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected] == 0} {
    pass "every supply pin on its supply net"
  } else {
    fail "[llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 4]"
  }

  # flops: every one a scan flop, clocked from clk
  set plain 0
  set scan {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      incr plain
    } elseif {[regexp {^SDF} $master_name]} {
      dict set scan [$inst getName] 0
    }
  }
  if {$plain == 0} {
    pass "no plain flop left, [dict size $scan] scan flops"
  } else {
    fail "$plain plain flops left"
  }

  # chains, followed back from each scan_out through SI pins
  set lengths {}
  set domains {}
  for {set i 0} {1} {incr i} {
    set out_term [$block findBTerm "scan_out\[$i\]"]
    if {$out_term eq "NULL"} {
      break
    }
    set net [$out_term getNet]
    set length 0
    set start ""
    while {$net ne "NULL"} {
      set found ""
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set found [$bterm getName]
        }
      }
      if {$found ne ""} {
        set start $found
        break
      }
      set source [driver $net]
      if {$source eq "NULL"} {
        break
      }
      set inst [$source getInst]
      set name [$inst getName]
      if {[dict exists $scan $name]} {
        if {[dict get $scan $name]} {
          break
        }
        dict set scan $name 1
        incr length
        dict incr domains [clock_source [$inst findITerm CLK]]
        set net [[$inst findITerm SI] getNet]
      } else {
        set input [repeater_input $inst]
        if {$input eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
    }
    if {$start ne "scan_in\[$i\]"} {
      fail "scan_out\[$i\] traces back to '$start' after $length flops, not to scan_in\[$i\]"
    }
    lappend lengths $length
  }
  set unchained 0
  dict for {name seen} $scan {
    if {!$seen} {
      incr unchained
    }
  }
  if {[llength $lengths] == 4 && [tcl::mathfunc::min {*}$lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest <= 1.2 * $shortest} {
      pass "4 scan chains, lengths $lengths"
    } else {
      fail "scan chain lengths $lengths differ by more than 20%"
    }
  } else {
    fail "scan chains found with lengths '$lengths', the lane has 4"
  }
  if {$unchained == 0} {
    pass "every scan flop is on a chain"
  } else {
    fail "$unchained scan flops are on no chain"
  }
  if {[dict keys $domains] eq "clk"} {
    pass "chains clocked from clk alone"
  } else {
    fail "chain flops clocked from '[dict keys $domains]'"
  }
} error]} {
  fail "check could not run: $error"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
