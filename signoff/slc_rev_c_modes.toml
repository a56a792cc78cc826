# MODES
# Revision C's constraints are those of the other levels at its core clock period.
# Capture uses the functional paths with scan_en low, so func and shift are the two modes signed off.
[[mode]]
name = "func"
sdc = ["constraints/slc_rev_c_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_rev_c_shift.sdc"]
