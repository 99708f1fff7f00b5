include = ["signoff/sid_lane.limits.toml", "signoff/sid_lane.power.toml"]
design = "designs/sid_lane.json"

[files]
synth = "build/sid_lane/1_synth.v"
odb = "build/sid_lane/6_final.odb"
gds = "build/sid_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sid_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sid_lane/shift.sdc"]

# lane port budgets: the top spends up to 600 ps of the cycle on its own
# clock-to-output and the spine or strip wiring, the lane keeps 400 ps
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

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
names = ["test_mode"]
reason = "the lane port exists so that every level shares one test interface; the lane has no reset synchronizer for it to bypass"

[[allow]]
what = "constant_output"
names = ["res_data[683]", "res_data[689]", "res_data[690]", "res_data[691]", "res_data[692]", "res_data[693]", "res_data[694]", "res_data[695]", "res_data[696]", "res_data[697]", "res_data[698]", "res_data[699]", "res_data[700]", "res_data[701]", "res_data[702]", "res_data[703]"]
reason = "reserved result bits, zero by the interface specification, and the top bit of the drop code, whose codes run from 0 to 6"
