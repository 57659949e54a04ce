# Macros, decks, modes, ports and crossings of both revisions

# SRAM views: the kit's own folder, the same files the flow reads
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The kit's extra DRC rules take over an hour on this outline; a release of
# over 10,000 cells leaves them out too, so every run does the same
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports that the specification's limits leave to the block in functional
# mode: the scan ports carry no data there, and the core clock and reset
# take the same driver as every other input
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"

# APB registers are word aligned, so the byte address bits are not decoded
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses; paddr[1:0] select bytes, which the register map does not use"

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches eight chains after global placement; the RTL ties scan_out low"

# Clock domain crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_ack", "u_apb.cfg_request", "u_apb.status_ack", "u_apb.status_req", "u_evolve.core_running", "u_apb_reset.stage2"]
reason = "request and acknowledge of the configuration and status handshakes, the core's running flag, and the internal APB reset that lets the core take the default weights, each a single bit through a two-flop tcc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_snapshot"]
to = ["u_apb.weights"]
reason = "the configuration snapshot is held in the pclk domain while the core takes it on the synchronized acknowledge (u_cfg_ack_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot"]
to = ["u_apb.status"]
reason = "the status snapshot has no reset and loads only when a request is raised, so it is held in the clk domain from the request until the acknowledge returns, while the APB side takes it on the synchronized request (u_status_req_sync); a core reset drops the request without touching the snapshot"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset port feeds only the first stage of its two-flop synchronizer in tcc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode takes each reset straight from its port through the multiplexer in tcc_reset_sync, so shifting never asserts a reset; the tester holds both ports steady while it shifts"
