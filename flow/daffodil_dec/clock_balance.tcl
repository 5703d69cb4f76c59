# each tap of the register trunk is delayed until its registers' mean arrival at the slow corner
# meets the lanes' registers, at the lane pins' arrival plus the lane's insertion from its Liberty

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# lane insertion delay
set lane_lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *dec_lane_slow.lib]
set file [open $lane_lib]
set text [read $file]
close $file
# the lane's registers lie between its shortest and its longest clock tree path, so their mean is
# taken as the midpoint of the two
set pattern {_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([0-9.]+)"\)}
foreach bound {min max} {
  if {![regexp "${bound}$pattern" $text -> lane_$bound]} {
    utl::error FLW 851 "$lane_lib gives no $bound clock tree path of the lane"
  }
}
set lane_insertion [expr {($lane_min + $lane_max) / 2}]

proc slow_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# the tap that a register's clock pin hangs from
proc clock_tap {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clock_tap_* [$inst getName]] || [string match clock_gates_* [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
  return ""
}

proc tap_means {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      continue
    }
    set tap [clock_tap $clock]
    if {$tap ne ""} {
      dict lappend arrivals $tap [slow_arrival [$inst getName]/CLK]
    }
  }
  return [dict map {tap values} $arrivals {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dec_lane"} {
    lappend lane_pins [slow_arrival [$inst getName]/clk]
  }
}
set target [expr {[tcl::mathop::+ {*}$lane_pins] / [llength $lane_pins] + $lane_insertion}]

# each pass adds buffers for what is still missing, with one buffer's delay taken from what the
# pass before gained; the first pass starts from a BUFx4 stage at the slow corner
set step_delay 25.0
set added 0
set means [tap_means]
for {set pass 0} {$pass < 4} {incr pass} {
  set counts {}
  dict for {tap mean} $means {
    set count [expr {int(round(($target - $mean) / $step_delay))}]
    if {$count <= 0} {
      continue
    }
    dict set counts $tap $count
    set root [$block findInst $tap]
    set input [$root findITerm A]
    set net [$input getNet]
    set location [$root getLocation]
    $input disconnect
    for {set step 0} {$step < $count} {incr step} {
      set name ${tap}_delay_${pass}_$step
      set buffer [odb::dbInst_create $block $delay_master $name]
      $buffer setLocation [expr {[lindex $location 0] - ($step + 1) * [$delay_master getWidth]}] [lindex $location 1]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      incr added
    }
    $input connect $net
  }
  if {![dict size $counts]} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set previous $means
  set means [tap_means]
  set gains {}
  dict for {tap count} $counts {
    lappend gains [expr {([dict get $means $tap] - [dict get $previous $tap]) / $count}]
  }
  set step_delay [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
}

set low [tcl::mathfunc::min {*}[dict values $means]]
set high [tcl::mathfunc::max {*}[dict values $means]]
utl::info FLW 852 [format "clock balance: lane pins %.0f ps plus %.0f ps inside, taps %.0f to %.0f ps after %d delay buffers" \
  [expr {[tcl::mathop::+ {*}$lane_pins] / [llength $lane_pins]}] $lane_insertion $low $high $added]
