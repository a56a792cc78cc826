include = "signoff/slc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/slc/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/slc/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/slc/base/6_final.gds"

# MACROS
# The project's own models carry the bit upsets that the bench injects.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/slc_sram_fault_pkg.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x16_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.sv"]

# MODES
# Capture uses the functional paths with scan_en low, so func and shift are the two modes signed off.
[[mode]]
name = "func"
sdc = ["constraints/slc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after the first placement, so the RTL ties scan_out low and leaves scan_in unread"
