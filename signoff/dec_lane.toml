include = "signoff/dec_lane.limits.toml"
design = "designs/dec_lane.json"
name = "dec_lane-$rev"
patience = 4

[vars]
rev = "a"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and the chains stitched after global placement"
