include = "signoff/dec_lane.limits.toml"
design = "designs/dec_lane.json"
name = "dec_lane-$rev"
patience = 4

[vars]
rev = "b"

[files]
synth = "build/dec_lane/$rev/synth.v"
odb = "build/dec_lane/$rev/final.odb"
gds = "build/dec_lane/$rev/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dec_lane.sdc"]
vars = { SIGNOFF_MODE = "func", REVISION = "$rev" }

[[mode]]
name = "shift"
sdc = ["constraints/dec_lane.sdc"]
vars = { SIGNOFF_MODE = "shift", REVISION = "$rev" }

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# the lane's ports face relay registers of the top, so each side keeps 35% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# the workload runs at revision B's period, which the bench takes ahead of the one that sign-off appends
[power]
workload = "test=workload +period_ns=1.0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and the chains stitched after global placement"

# revision B: timing ECO rounds on the routed revision A lane
# A round with nothing short of its margin keeps the revision A database as it is, and sign-off
# does not compare a layout with an identical file, so the start is the same layout as the flow's DEF.
[frozen]
start = "build/dec_lane/a/final.def"
keep = ["ports", "pins", "outline", "clock_tree", "logic"]
reason = "the ECO only resizes, swaps Vt and buffers on the routed revision A lane, whose RTL, ports, pins, outline and clock tree are frozen"

[[goal]]
figure = "period_ns"
max = 1.0

# 3% of the lane's 44,411 instances (1,332), the standard cells of
# build/dec_lane/a/final.odb without taps and fill, as placed_cells counts
# them in lane-a-route-3
[[goal]]
figure = "cells_added"
max = 1332

[[goal]]
figure = "cells_resized"
max = 1332

[[goal]]
figure = "cells_moved"
max = 1332

# the specification bounds the changed instances together, so a cell that is
# both resized and moved counts twice here
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 1332
