# timing view of the routed top at one corner, in a session of its own
# With several corners loaded, the fast view gets the slow clock-to-output.
set corner $::env(HANDOFF_CORNER)

read_db $::env(HANDOFF_DB)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}

# The clock ports get no driving cell, since the model would count it into
# every arc. The lane's constraints leave it out by a switch; the top's
# constraints have none, so the command drops those ports while they are read.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set data_ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data_ports $port
    }
  }
  handoff_set_driving_cell {*}[lrange $args 0 end-1] $data_ports
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# the model holds only the top's own latency
set_clock_latency -source 0 [all_clocks]
report_clock_min_period
write_timing_model -library_name daffodil_dec_$corner -cell_name daffodil_dec $::env(HANDOFF_OUTPUT)
