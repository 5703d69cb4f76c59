source flow/common/scan_swap.tcl

# synchronizer and reset-synchronizer stages keep their plain flops, so that no chain passes
# through a crossing
set synchronizers {
  u_core_reset_sync
  u_apb_reset_sync
  u_core_regs.u_request_sync
  u_apb_regs.u_acknowledge_sync
  u_apb_regs.u_core_active_sync
}
set ::keep {}
foreach name $synchronizers {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $name.* [$inst getName]] && [regexp {^DFF} [[$inst getMaster] getName]]} {
      incr found
    }
  }
  if {$found != 2} {
    utl::error FLW 831 "synchronizer $name has $found flops, not 2"
  }
  lappend ::keep $name.*
}

proc kept {name} {
  foreach pattern $::keep {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# every flop that the synthesized netlist takes from either wrapper must be on the list
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set text [read $netlist]
close $netlist
set pattern {src = "[^"]*(?:sync_2ff|reset_sync)\.sv:[^"]*" \*\)\s+\w+ \\(\S+)}
foreach {match name} [regexp -all -inline $pattern $text] {
  if {![kept $name]} {
    utl::error FLW 834 "synchronizer stage $name is not on the list"
  }
}

scan_swap_flops scan_en $::keep
