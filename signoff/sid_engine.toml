include = ["signoff/sid_engine.limits.toml", "signoff/sid_engine.power.toml"]
design = "design.json"
patience = 4

# stage = 3_place (-D) runs netlist checks such as crossings on a placed top
[vars]
stage = "6_final"

[files]
synth = "build/sid_engine/1_synth.v"
odb = "build/sid_engine/$stage.odb"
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
hold = { scan_en = 0, "sid_lane/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after floorplan, and chains are stitched after placement, which also rewires the lanes' scan inputs; with scan_en at 0 a lane reads nothing from them"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

# the reserved result bits (683 and 689 to 703) are tied low inside the lane,
# which lists them as constant outputs at its own level. at the top they come
# from the lanes' timing views, so the top's registers that carry them are not
# constant here, and the views give those lane pins no clock arc.

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q", "ack"]
gated_by = ["u_apb_reset.hold[1]"]
reason = "the command request into clk and its acknowledge back into apb_pclk, each through a two-stage synchroniser (Architecture, Clocks, resets and test). The request leaves through an AND with the APB reset synchroniser's asynchronous output, which withdraws it as apb_presetn falls, so that no request raised during the APB reset reaches the bridge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.hold"]
reason = "the core reset, asserted asynchronously and released through its two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.hold"]
reason = "the APB reset, asserted asynchronously and released through its two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.hold[1]"]
to = ["u_bridge.u_req_sync.stage"]
reason = "the APB reset's asynchronous output, which masks the command request and so reaches the request's two-stage synchroniser in clk, falling at any time and rising only while the request is low"

[[crossing]]
scheme = "reset"
from = ["lanes_ready", "u_apb_reset.retime[1]"]
reason = "each domain's synchronised reset reaches the other domain through a synchroniser of its own"

[[crossing]]
scheme = "qualified"
from = ["cmd_addr", "cmd_lane", "cmd_part", "cmd_table", "cmd_wdata", "cmd_write"]
reason = "command fields, staged by the APB side a cycle before the request rises and held until the acknowledge, loaded by the bridge on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["result_data", "result_error"]
reason = "completion data and error, held by the bridge from the acknowledge until it captures the next command, which needs the request to fall first, a core reset included (neither has a reset), and loaded by the APB side on the synchronised acknowledge"

[[crossing]]
scheme = "static"
from = ["u_lane_*.res_data[683]", "u_lane_*.res_data[689]", "u_lane_*.res_data[690]", "u_lane_*.res_data[691]", "u_lane_*.res_data[692]", "u_lane_*.res_data[693]", "u_lane_*.res_data[694]", "u_lane_*.res_data[695]", "u_lane_*.res_data[696]", "u_lane_*.res_data[697]", "u_lane_*.res_data[698]", "u_lane_*.res_data[699]", "u_lane_*.res_data[700]", "u_lane_*.res_data[701]", "u_lane_*.res_data[702]", "u_lane_*.res_data[703]"]
reason = "reserved result bits and the top bit of the drop code, tied low inside the lane (its own structure check lists them as constant outputs), so the lane's timing views give these pins no clock arc"
