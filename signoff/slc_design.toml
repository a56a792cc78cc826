# MACROS
# The project's own models carry the bit upsets that the bench injects. Timing comes from the
# kit's own views, because the flow platform's copies of two of them state max_capacitance in
# farads, a thousand times too small.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/slc_sram_fault_pkg.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after the first placement, so the RTL ties scan_out low and leaves scan_in unread"

# CROSSINGS
# Every crossing between clk and hclk is bounded to one core period in the SDC. The handshakes cross as single-bit levels,
# and the words behind them are held while the other side loads them.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_core.core_ready_level", "u_cfg.u_core.ids_acknowledge", "u_cfg.u_core.snapshot_acknowledge", "u_cfg.u_regs.ids_request", "u_cfg.u_regs.snapshot_request", "u_cfg.u_regs.window_enable"]
reason = "request, acknowledge, window enable and core ready levels, each into its own two-flop slc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_core.snapshot_state", "u_cfg.u_core.snapshot_enable", "u_cfg.u_core.snapshot_events", "u_cfg.u_core.snapshot_corrected", "u_cfg.u_core.snapshot_logged", "u_cfg.u_core.snapshot_log_valid", "u_cfg.u_core.snapshot_log_kind", "u_cfg.u_core.snapshot_log_where"]
reason = "the core holds its status snapshot from the acknowledge on, and the fabric loads it only when the synchronized acknowledge matches its request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_regs.ids_value"]
reason = "LOCK_IDS is held while its request is open, and the core loads it when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_regs.g_window[*].held_base", "u_cfg.u_regs.g_window[*].held_size"]
reason = "a window's base and size are writable only while it is disabled, and the core copies them when the synchronized enable rises"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.meta", "u_reset_sync.released"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer u_reset_sync"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_cfg.fabric_rst_held_n"]
to = ["u_cfg.u_fabric_reset_sync.meta"]
reason = "the fabric reset, held in an hclk register that hresetn clears until the core's end is seen cleared, is sampled on clk by the two-flop u_cfg.u_fabric_reset_sync, so it clears the core's link registers only at a clk edge"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_cfg.core_rst_held_n"]
to = ["u_cfg.u_core_reset_sync.meta"]
reason = "the core reset, held on clk until the fabric's end is seen cleared, is sampled on hclk by the two-flop u_cfg.u_core_reset_sync, so it clears the fabric's link registers only at an hclk edge"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_cfg.u_fabric_reset_sync.q"]
to = ["u_cfg.u_fabric_reset_echo.meta"]
reason = "the core's sampled fabric reset returns to hclk through the two-flop u_cfg.u_fabric_reset_echo, which tells the fabric that the core's end of the links has been cleared"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["u_cfg.u_core_reset_sync.q"]
to = ["u_cfg.u_core_reset_echo.meta"]
reason = "the fabric's sampled core reset returns to clk through the two-flop u_cfg.u_core_reset_echo, which tells the core that the fabric's end of the links has been cleared"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_araddr[2]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_awaddr[2]", "ahb_htrans[0]"]
reason = "AXI address bits 2 to 0 are ignored, as the write strobes select the bytes, and the AHB slave takes SEQ like NONSEQ"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so bit 0 of BRESP and RRESP is always 0"

# DECKS
# The block has over 10,000 cells, so the kit's extra DRC rules are left out, as at a release; the main rules run.
[decks]
extra_rules = false
