# MODES
# Capture uses the functional paths with scan_en low, so func and shift are the two modes signed off.
[[mode]]
name = "func"
sdc = ["constraints/slc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_shift.sdc"]
