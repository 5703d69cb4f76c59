# clock wires
# The tree is routed on M5, whose resistance is far below the platform's
# default clock estimate.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. They are taken off the clock here and hung on the
# nearest register leaf after the tree is built.
set ::lane_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::lane_sram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "lane: [llength $::lane_sram_clocks] SRAM clock pins taken off the tree"
