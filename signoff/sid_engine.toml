include = "signoff/sid_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sid_engine/1_synth.v"
odb = "build/sid_engine/6_final.odb"
gds = "build/sid_engine/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sid_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sid_engine/shift.sdc"]

[[macro]]
name = "sid_lane"
lef = "build/sid_lane/sid_lane.lef"
gds = "build/sid_lane/6_final.gds"
lib = { slow = "build/sid_lane/sid_lane_SS.lib", typical = "build/sid_lane/sid_lane_TT.lib", fast = "build/sid_lane/sid_lane_FF.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after floorplan, and chains are stitched after placement"
