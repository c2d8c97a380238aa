# Checker top sign-off settings shared by the frozen and the ECO configurations

[[mode]]
name = "func"
sdc = ["constraints/sigchk_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sigchk_top.shift.sdc"]

# Memories of the top and of the partitions, with the kit's Liberty. The flow platform's copy of
# the 512x64 view limits A_DOUT to 6.4e-14 pF where the kit's gives 0.064 pF, and sign-off would
# read that copy first.
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "pll130"
lef = "views/pll130.lef"
lib = { slow = "views/pll130_slow.lib", typical = "views/pll130_typ.lib", fast = "views/pll130_fast.lib" }
model = ["views/pll130.v"]

# AHB-Lite lets a subordinate decode HTRANS[1] alone: IDLE and BUSY both mean no transfer
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the subordinate takes a transfer on HTRANS[1] alone, since IDLE and BUSY both ask for a zero-wait OKAY and no access"

# Drivers of the ports that carry no budget
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "hclk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "hresetn"
driver = "sg13g2_buf_4"

# hresetn is released on an hclk edge, as AHB-Lite requires, and has the AHB input budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

# Drivers and loads of the budgeted ports in the modes that give them no budget
[[timing.port]]
name = "cam*"
modes = ["shift"]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fault_*"
modes = ["shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# The fault output flops take an early branch of the checker clock tree, about 0.6 ns ahead of
# the balanced registers at the slow corner, so that their outputs meet 3.1 ns from the PLL's edge
[[timing.offset]]
name = ["u_fault_out.*"]
reason = "clocked early on purpose for the fault output budget, which counts from the PLL output edge"

# Register bridge between hclk and clk_chk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_regfile.acknowledge_toggle", "u_ahb.bus_reset_request", "u_regfile.bus_reset_answer", "u_regfile.following"]
reason = "request and acknowledge toggles of the register bridge, the bus half's request to follow after a bus reset with its answer, and the checker half's reset state, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_data", "u_regfile.acknowledge_data", "u_regfile.acknowledge_error"]
reason = "bridge words, held from before their toggle is sent until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.lock_lost"]
reason = "sticky lock-lost flag of the hclk registers into a two-flop synchronizer for the fault outputs"

# Resets into the partitions
[[crossing]]
scheme = "other"
from = ["u_pll.LOCK", "rst_chk_n", "rst_pix_n"]
to = ["u_cam*.rst_chk_n", "u_cam*.rst_pix_n"]
reason = "each partition releases its resets through its own reset synchronizers, which its own sign-off checks"

# PLL lock
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.LOCK"]
to = ["u_clock_reset.u_lock_bus.stage1"]
reason = "asynchronous PLL lock into a two-flop synchronizer in hclk"

[[crossing]]
scheme = "reset"
from = ["u_pll.LOCK"]
reason = "loss of lock asserts the checker datapath reset, the partitions' checker reset and the set of the fault outputs at once, and each release passes a reset synchronizer"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_chk_n"]
to = ["u_clock_reset.u_config_reset.*", "u_clock_reset.u_datapath_reset.*", "u_clock_reset.u_fault_set.*"]
reason = "the checker reset clears the checker clock's own logic at once, and its release passes a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_chk_n"]
to = ["u_clock_reset.u_chk_bus_reset.*"]
reason = "the bus clock takes the checker reset as data of the transfer state machine, so its assertion and its release both pass a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_chk_n"]
to = ["u_clock_reset.u_bridge_chk_reset.*"]
reason = "the bridge's checker half takes the checker reset as data, because its decodes write the tolerance and tone-curve memories, which the checker reset keeps, and must enter reset on a checker clock edge"

# Scan inputs outside shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en deselects every scan input pin outside shift, and the tester holds the scan inputs"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"
