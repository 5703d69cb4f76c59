# setup timing of a lane stage, with placement parasitics before routing and
# the extracted ones after; the worst slack over both corners is the slow one
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
if {$::env(TIMING_STAGE) eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

puts "stage $::env(TIMING_STAGE), clk period [get_property [get_clocks clk] period] ps, slow corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -scenes slow -path_delay max -group_path_count 400 -endpoint_path_count 1 \
  -format end -digits 1
report_checks -scenes slow -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1

# threshold voltage mix of the standard cells
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "vt %-2s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
