source flow/common/scan_stitch.tcl

# the clock port behind a flop, through its clock gates
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# one chain for the apb domain alone and three for the core, so that no chain crosses a domain
set core_flops {}
set apb_flops {}
foreach flop [scan_flops] {
  switch -- [clock_root $flop] {
    clk {lappend core_flops $flop}
    apb_clk {lappend apb_flops $flop}
    default {utl::error FLW 832 "scan flop [$flop getName] is clocked by neither clk nor apb_clk"}
  }
}

scan_stitch_chains $core_flops {scan_in[32] scan_in[33] scan_in[35]} {scan_out[32] scan_out[33] scan_out[35]}
scan_stitch_chains $apb_flops {scan_in[34]} {scan_out[34]}
