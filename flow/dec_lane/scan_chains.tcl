source $::env(COMMON_FLOW)/scan_stitch.tcl

set chains 4
set in_ports {}
set out_ports {}
for {set i 0} {$i < $chains} {incr i} {
  lappend in_ports "scan_in\[$i\]"
  lappend out_ports "scan_out\[$i\]"
}
scan_stitch_chains [scan_flops] $in_ports $out_ports
