include = ["signoff/sid_engine.limits.toml", "signoff/sid_engine.power.toml"]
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
lef = "build/sid_lane/views/sid_lane.lef"
gds = "build/sid_lane/6_final.gds"
lib = { slow = "build/sid_lane/views/sid_lane_SS.lib", typical = "build/sid_lane/views/sid_lane_TT.lib", fast = "build/sid_lane/views/sid_lane_FF.lib" }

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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

[[allow]]
what = "constant_output"
names = ["out_data[683]", "out_data[689]", "out_data[690]", "out_data[691]", "out_data[692]", "out_data[693]", "out_data[694]", "out_data[695]", "out_data[696]", "out_data[697]", "out_data[698]", "out_data[699]", "out_data[700]", "out_data[701]", "out_data[702]", "out_data[703]"]
reason = "reserved result bits, zero by the interface specification, and the top bit of the drop code, whose codes run from 0 to 6"
