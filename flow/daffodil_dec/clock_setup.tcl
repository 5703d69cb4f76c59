# the platform's clock wire estimate (51 ohm/um) is far above the M4 to M7 layers that carry the
# tree, so the tree is built and balanced with M5's values
set_wire_rc -clock -layer M5

source flow/daffodil_dec/clock_trunk.tcl
