include = "signoff/daffodil_dec.limits.toml"
design = "designs/daffodil_dec.json"
name = "daffodil_dec-$rev"
patience = 8

[vars]
rev = "a"

[files]
synth = "build/daffodil_dec/$rev/synth.v"
odb = "build/daffodil_dec/$rev/final.odb"
gds = "build/daffodil_dec/$rev/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/daffodil_dec.sdc"]
vars = { SIGNOFF_MODE = "func", REVISION = "$rev" }

[[mode]]
name = "shift"
sdc = ["constraints/daffodil_dec.sdc"]
vars = { SIGNOFF_MODE = "shift", REVISION = "$rev" }

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "dec_lane"
lef = "build/dec_lane/$rev/dec_lane.lef"
gds = "build/dec_lane/$rev/final.gds"
lib = { slow = "build/dec_lane/$rev/dec_lane_slow.lib", fast = "build/dec_lane/$rev/dec_lane_fast.lib", typical = "build/dec_lane/$rev/dec_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and the chains stitched after global placement"
