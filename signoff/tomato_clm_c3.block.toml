# MODES
[[mode]]
name = "func"
sdc = ["constraints/tomato_clm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tomato_clm_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MACRO POWER
# The access energy of each macro from its datasheet at the slow corner and its access rate
# on the order-3 workload (make DESIGN=tomato_clm_c3 sram-accesses), the busier instance of
# each macro (specification, section Derivative tomato_clm_c3). The Liberty's conditional
# clock energy, which the power run credits with a few uW, is not counted again.
[power.macro_mw]
RM_IHPSG13_1P_256x48_c2_bm_bist = 0.1053
RM_IHPSG13_1P_256x64_c2_bm_bist = 0.1175
RM_IHPSG13_1P_256x32_c2_bm_bist = 0.0967

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped after the floorplan and the eight chains stitched by location after global placement"

# CROSSINGS
# The configuration bridge is the only path between the clocks: a 4-phase
# request and acknowledge, each through a two-flop synchronizer, and payloads
# held stable while the synchronized handshake qualifies them.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_bridge_fabric.request_q"]
reason = "bridge request from the fabric half to the ramp half"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_bridge_ramp.acknowledge_q"]
reason = "bridge acknowledge from the ramp half to the fabric half"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_engine.g_item_word*.word_q", "u_cfg.u_engine.item_address_q", "u_cfg.u_engine.op_q", "u_cfg.u_engine.target_q"]
reason = "item payload, held from the request until the acknowledge and captured by the ramp half when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_bridge_ramp.answer"]
reason = "read answer, held until the request falls and captured by the fabric half when its synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_ramp_n", "rst_fabric_n"]
modes = ["func"]
reason = "asynchronous resets of the two domains: each synchronizer's two catch stages take the input at once, and two apply stages without reset pass it to the registers on clock edges; each bridge half has a synchronizer of its own on its own clock, fed by both inputs"

[[crossing]]
scheme = "reset"
from = ["u_catch_fabric.g_held.held_q", "u_catch_ramp_on_fabric.g_held.held_q"]
modes = ["func"]
reason = "the bridge's fabric half, still or again in reset, holds the ramp half's synchronizer in reset through its catch stages, so the ramp half leaves reset only after the fabric half"

[[crossing]]
scheme = "other"
from = ["rst_ramp_n", "rst_fabric_n"]
modes = ["shift"]
reason = "in shift mode scan_mode bypasses the reset synchronizers so that the tester drives every reset from the pins; nothing is captured functionally while the chains shift"
