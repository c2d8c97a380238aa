# Camera partition sign-off settings shared by the frozen and the ECO configurations

[[mode]]
name = "func"
sdc = ["constraints/sigchk_cam.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sigchk_cam.shift.sdc"]

# Take the memories' Liberty from the kit. The flow platform's copy of the 512x64 view limits
# A_DOUT to 6.4e-14 pF where the kit's gives 0.064 pF, and sign-off would read that copy first.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Memories and PLL of the top, which the testbench around the partition simulates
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
name = "pll130"
lef = "views/pll130.lef"
lib = { slow = "views/pll130_slow.lib", typical = "views/pll130_typ.lib", fast = "views/pll130_fast.lib" }
model = ["views/pll130.v"]

# Every pin is driven and loaded by the top's cells
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Port budgets from the top's: taps 6.5 ns at the top plus 0.3 ns inside it, and half a
# checker period on each side of the link, with 0.1 ns as the least clock-to-output of the
# top's launching flop
[[timing.port]]
name = "raw_*"
modes = ["func"]
input_ns = [0.0, 6.8]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 6.8]

[[timing.port]]
name = "rec_ready"
modes = ["func"]
input_ns = [0.1, 3.846]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.1, 3.846]

[[timing.port]]
name = "rec_valid"
modes = ["func"]
output_ns = [0.0, 3.846]

[[timing.port]]
name = "rec_last"
modes = ["func"]
output_ns = [0.0, 3.846]

[[timing.port]]
name = "rec_data*"
modes = ["func"]
output_ns = [0.0, 3.846]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 3.846]

# Chain ends: half a checker period in functional mode, so that the views carry their arcs,
# and the top's 16 ns plus 2 ns of its route in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.846]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.846]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 18.0]

# Tap FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_raw_fifo.write_gray", "u_out_fifo.write_gray", "u_raw_fifo.read_gray", "u_out_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_raw_fifo.overflow_toggle", "u_out_fifo.overflow_toggle"]
reason = "overflow toggle into a two-flop synchronizer, turned into a one-cycle event by an edge detector"

[[crossing]]
scheme = "qualified"
from = ["u_raw_fifo.g_entry*.value", "u_out_fifo.g_entry*.value"]
reason = "FIFO words, read only after the synchronized write pointer shows them written, and held until the read pointer passes them"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_chk_n"]
reason = "asynchronous resets, released through a two-flop reset synchronizer in every clock that they reach"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"
