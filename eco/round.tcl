source $::env(SCRIPTS_DIR)/util.tcl

set round $::env(ECO_ROUND)
set ::eco_dir [file dirname [file normalize [info script]]]
set ::eco_extract_script [file join $::eco_dir extract.tcl]
source [file join $::eco_dir clock_reach.tcl]
source [file join $::eco_dir path_vt.tcl]
set results $::env(RESULTS_DIR)
set started [clock seconds]
set step_started $started
set step_times {}

proc step_done {name} {
  global step_started step_times
  set now [clock seconds]
  lappend step_times $name [expr {$now - $step_started}]
  set step_started $now
}

# cell name, master, place and orientation; fill and decap are left out, since they are removed and
# placed again in every round
proc placement_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc cell_footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R|SRAM)$} $master {} base
  return $base
}

# each changed cell counts once, under the first kind that applies
proc compare_placements {before after} {
  set changes [dict create added {} resized {} vt_swapped {} moved {} removed {}]
  dict for {name now} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $before $name] old_master old_x old_y old_orient
    lassign $now master x y orient
    if {$master ne $old_master} {
      if {[cell_footprint $master] ne [cell_footprint $old_master]} {
        dict lappend changes resized $name
      } else {
        dict lappend changes vt_swapped $name
      }
    } elseif {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
      dict lappend changes moved $name
    }
  }
  dict for {name old} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

proc standard_cells {block} {
  set counts [dict create cells 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    dict incr counts cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr counts SL
    }
  }
  return $counts
}

# worst slack and total negative slack at each corner, and the electrical misses, in ps
proc timing_summary {} {
  set summary {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      dict set summary $corner $side wns [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      dict set summary $corner $side tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
  }
  dict set summary slew [sta::max_slew_violation_count]
  dict set summary capacitance [sta::max_capacitance_violation_count]
  return $summary
}

# The extractor rewrites every wire of the block it reads in its own order, and the DEF of such a
# block streams to a GDS that lacks tens of thousands of its wires and vias (54,497 in the lane at revision B).
# Each database is therefore extracted in a session of its own, and the round's block never is.
proc extract_and_annotate {odb spef} {
  set ::env(ECO_EXTRACT_DB) $odb
  set ::env(ECO_EXTRACT_SPEF) $spef
  exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::eco_extract_script >@ stdout 2>@ stderr
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# libraries and database
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
# cell libraries of the flavours that the round may swap to, where the database lacks them
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  set name [file rootname [file tail $lef]]
  if {[string match asap7sc7p5t_* $name] && [[ord::get_db] findLib $name] eq "NULL"} {
    read_lef -library $lef
    # the cells that lacked a LEF master when the Liberty was read are usable now
    unset_dont_use [get_lib_cells -quiet */*[string map {asap7sc7p5t_28_ _ASAP7_75t_ _1x_220121a {}} $name]]
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
step_done read

# parasitics before the constraints
# The port budgets are set from the registers' mean clock arrival when the SDC is read, so the
# parasitics must be in place first, as in sign-off.
extract_and_annotate $::env(ECO_INPUT) $results/6_start.spef
step_done extract

# constraints in the flow's mode
# Without SIGNOFF_MODE the SDC leaves scan_en and test_mode free, so shift paths are repaired too.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set eco_budgets 0
if {[info exists ::env(ECO_OUTSIDE_LATENCY)] && $::env(ECO_OUTSIDE_LATENCY) ne ""} {
  source [file join $::eco_dir budgets.tcl]
  set eco_budgets 1
}
set before [timing_summary]
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
step_done timing

# a round repairs what is short of its margin, not only what fails
# A round may start repairing only below a lower trigger (ECO_SETUP_TRIGGER, ECO_HOLD_TRIGGER), and then
# repairs to its margins.
set setup_trigger [expr {[info exists ::env(ECO_SETUP_TRIGGER)] ? $::env(ECO_SETUP_TRIGGER) : $::env(ECO_SETUP_MARGIN)}]
set hold_trigger [expr {[info exists ::env(ECO_HOLD_TRIGGER)] ? $::env(ECO_HOLD_TRIGGER) : $::env(ECO_HOLD_MARGIN)}]
set repair_setup [expr {$::env(ECO_REPAIR_SETUP) && [dict get $before slow max wns] < $setup_trigger}]
set repair_hold [expr {min([dict get $before slow min wns], [dict get $before fast min wns]) < $hold_trigger}]
set repair_electrical [expr {[dict get $before slew] + [dict get $before capacitance] > 0}]
set far_clock_sinks {}
if {[info exists ::env(ECO_CLOCK_REACH)] && $::env(ECO_CLOCK_REACH) ne ""} {
  set far_clock_sinks [eco_far_clock_sinks $block $::env(ECO_CLOCK_REACH)]
}
set repair_clock [expr {[llength $far_clock_sinks] > 0}]
set clock_reach_buffers {}
set path_vt_cells {}
set path_sized_cells {}
set repaired [expr {$repair_setup || $repair_hold || $repair_electrical || $repair_clock}]

set start_cells [placement_snapshot $block]
set start_size [dict get [standard_cells $block] cells]
if {$::env(ECO_FROZEN) eq $::env(ECO_INPUT)} {
  set frozen_cells $start_cells
  set frozen_size $start_size
} else {
  set frozen_db [odb::dbDatabase_create]
  odb::read_db $frozen_db $::env(ECO_FROZEN)
  set frozen_block [[$frozen_db getChip] getBlock]
  set frozen_cells [placement_snapshot $frozen_block]
  set frozen_size [dict get [standard_cells $frozen_block] cells]
  odb::dbDatabase_destroy $frozen_db
}
set change_limit [expr {int(floor($::env(ECO_CHANGE_LIMIT) / 100.0 * $frozen_size))}]

if {$repaired} {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # clock pins far from their leaf driver first, since the data paths' repair reads their arrival
  if {$repair_clock} {
    set clock_reach_buffers [eco_clock_reach $block $far_clock_sinks $::env(ECO_CLOCK_REACH_BUFFER)]
  }

  # slew and capacitance, then timing, sizing and Vt before buffers
  # The slew margin covers the repair's own estimate of the nets, which read 320 ps where the
  # extraction gave 338 ps.
  if {$repair_electrical} {
    repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN) -verbose
  }
  if {$repair_setup} {
    # Rebuffering stopped the top's finish round with RSZ-0074 on a net of its own new buffer, whose
    # incremental global route reached one of its two pins, so setup is mended by Vt and size alone.
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap,sizeup" \
      -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -verbose
    if {[info exists ::env(ECO_PATH_VT)] && $::env(ECO_PATH_VT)} {
      set path_vt_cells [eco_path_vt_swap $::env(ECO_SETUP_MARGIN) 200]
      set path_sized_cells [eco_path_sizeup $::env(ECO_SETUP_MARGIN) 200]
    }
  }
  # The hold margin covers the wires of the new buffers, which are estimated until they are routed.
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_CHANGE_LIMIT) \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  step_done repair

  # legalize only what changed
  set edited [compare_placements $start_cells [placement_snapshot $block]]
  set free_cells {}
  foreach name [concat [dict get $edited added] [dict get $edited resized]] {
    dict set free_cells $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  step_done place

  # the change limit counts against the frozen database, and is checked before routing
  set round_changes [compare_placements $start_cells [placement_snapshot $block]]
  set total_changes [compare_placements $frozen_cells [placement_snapshot $block]]
  set total_count 0
  foreach kind {added resized vt_swapped moved removed} {
    incr total_count [llength [dict get $total_changes $kind]]
  }
  if {$total_count > $change_limit} {
    error "eco: $total_count cells changed since [file tail $::env(ECO_FROZEN)], over the limit of $change_limit"
  }

  # a trial stops before routing and writes nothing but its report
  if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
    set trial [timing_summary]
    report_checks -path_delay max -scenes slow -group_path_count 20 -format end
    report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 5 -format end
    report_check_types -max_slew -max_capacitance -violators
    puts "eco trial: before $before"
    puts "eco trial: after placement $trial"
    foreach kind {added resized vt_swapped moved removed} {
      puts "eco trial: $kind [llength [dict get $round_changes $kind]]"
    }
    exit
  }

  # nets whose pins changed or moved; a Vt swap keeps the pin shapes
  set rerouted {}
  foreach name [concat [dict get $round_changes added] [dict get $round_changes resized] \
                  [dict get $round_changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set rerouted [$net getName] $net
    }
  }
  puts "eco: [dict size $rerouted] nets with changed or moved pins"
  global_route -end_incremental

  # The detailed router reads the wires that are left in place with misplaced markers (over 500,000 on
  # the top) and then breaks their nets, so every signal net is routed again from its guides.
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "eco: [llength $unguided] nets have no route guides, among them [lrange $unguided 0 4]"
  }
  step_done global_route

  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $results/eco_maze.log -verbose 1
  step_done detailed_route

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  step_done fill

  write_db $results/6_final.odb
  extract_and_annotate $results/6_final.odb $results/6_final.spef
  step_done extract_after
} else {
  puts "eco: nothing short of its margin at either corner, so the database is kept as it was"
  set round_changes [compare_placements $start_cells $start_cells]
  set total_changes [compare_placements $frozen_cells $start_cells]
  file copy -force $results/6_start.spef $results/6_final.spef
  set rerouted {}
}

set after [timing_summary]
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

# route checks
set route_violations 0
set antenna_violations 0
if {$repaired} {
  set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set route_violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
}

# outputs
if {!$repaired} {
  file copy -force $::env(ECO_INPUT) $results/6_final.odb
}
write_verilog -remove_cells [find_physical_only_masters] $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def
step_done write

# record
set cells [standard_cells $block]
set period [get_property [get_clocks clk] period]
set record [open $::env(ECO_RECORD) w]
puts $record "$round of $::env(DESIGN_NAME), revision $::env(REVISION), clk period [format %.2f $period] ps"
puts $record "start    $::env(ECO_INPUT)"
puts $record "frozen   $::env(ECO_FROZEN)"
puts $record "margins  hold $::env(ECO_HOLD_MARGIN) ps, setup $::env(ECO_SETUP_MARGIN) ps\
  (setup repair [expr {$::env(ECO_REPAIR_SETUP) ? "on" : "off"}]), slew and capacitance\
  $::env(ECO_ELECTRICAL_MARGIN)%; repair starts below setup $setup_trigger ps or hold $hold_trigger ps"
if {!$repaired} {
  puts $record "nothing short of its margin: the outputs are copies of the start database"
}
set left {}
foreach {corner side check} {slow max setup fast max setup slow min hold fast min hold} {
  if {[dict get $after $corner $side wns] < 0} {
    lappend left "$check at [dict get {slow SS fast FF} $corner]"
  }
}
foreach kind {slew capacitance} {
  if {[dict get $after $kind] > 0} {
    lappend left $kind
  }
}
if {[llength $left]} {
  puts $record "misses left after the round: [join $left {, }]"
}
puts $record ""
puts $record [format "%-36s %10s %10s" "flow extraction, flow mode (ps)" before after]
foreach {corner label} {slow SS fast FF} {
  foreach {side check} {max setup min hold} {
    foreach {key name} {wns "worst slack" tns "TNS"} {
      puts $record [format "%-36s %10.2f %10.2f" "$check $label $name" \
        [dict get $before $corner $side $key] [dict get $after $corner $side $key]]
    }
  }
}
puts $record [format "%-36s %10d %10d" "slew misses" [dict get $before slew] [dict get $after slew]]
puts $record [format "%-36s %10d %10d" "capacitance misses" [dict get $before capacitance] \
  [dict get $after capacitance]]
puts $record ""
puts $record [format "%-16s %12s %16s" "cells" "this round" "since frozen"]
set total_count 0
foreach kind {added resized vt_swapped moved removed} {
  set count [llength [dict get $total_changes $kind]]
  incr total_count $count
  puts $record [format "%-16s %12d %16d" [string map {_ " "} $kind] \
    [llength [dict get $round_changes $kind]] $count]
}
puts $record [format "%-16s %12s %16d  of %d standard cells, %.2f%% (limit %s%%, %d cells)" total "" \
  $total_count $frozen_size [expr {100.0 * $total_count / $frozen_size}] $::env(ECO_CHANGE_LIMIT) $change_limit]
puts $record ""
puts $record [format "SLVT %d of %d standard cells, %.2f%%" [dict get $cells SL] [dict get $cells cells] \
  [expr {100.0 * [dict get $cells SL] / [dict get $cells cells]}]]
if {[llength $clock_reach_buffers]} {
  puts $record "clock pins over $::env(ECO_CLOCK_REACH) um from their leaf driver got [llength $clock_reach_buffers]\
    buffers of their own ($::env(ECO_CLOCK_REACH_BUFFER)): [join $clock_reach_buffers {, }]"
}
if {[dict size $path_vt_cells]} {
  puts $record "cells swapped to SLVT along paths left short by setup repair: [dict size $path_vt_cells]"
}
if {[dict size $path_sized_cells]} {
  puts $record "cells upsized one drive along paths still short after the swap: [dict size $path_sized_cells]"
}
if {$eco_budgets} {
  puts $record "link inputs also launched by outside registers at $::env(ECO_OUTSIDE_LATENCY) ps, scan feeds without setup (eco/budgets.tcl)"
}
puts $record "nets routed again [dict size $rerouted], route violations $route_violations,\
  antenna violations $antenna_violations"
puts $record ""
set steps {}
foreach {name seconds} $step_times {
  lappend steps "$name $seconds s"
}
puts $record "time [join $steps {, }]; [expr {[clock seconds] - $started}] s in all"
close $record

if {$route_violations > 0 || $antenna_violations > 0} {
  error "eco: $route_violations route and $antenna_violations antenna violations left"
}
if {$repaired} {
  close [open $results/eco_changed w]
} else {
  file delete $results/eco_changed
}
