include = ["signoff/slc_rev_e.limits.toml", "signoff/slc_rev_e.power.toml", "signoff/slc_modes.toml", "signoff/slc_design.toml"]

# Revision E's RTL is revision B's with the patches of rev_e/ applied after rev_b/'s; make rev-e-rtl writes the copy
# that this description names.
design = "$design"

# The design description is a variable so that the bench can run at another core clock period (make
# bench-period writes a copy of the description with that period).
[vars]
design = "design_rev_e.json"

[files]
synth = "build/rev_e/synth/slc.v"
def = "build/flow/results/ihp-sg13g2/slc/rev_e/6_final.def"
# The merged GDS with the density fill and the block's boundary added (make rev-e-fill).
gds = "build/flow/results/ihp-sg13g2/slc/rev_e/6_filled.gds"

# UPDATED KIT
# Revision E is built on the updated kit of make kit from synthesis on, so no banned cell can be chosen. The slow
# and fast corners take the updated rules at maximum and minimum RC.
[platform]
lef = ["build/kit/lef/sg13g2_tech.lef", "build/kit/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit/rcx_max.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit/rcx_min.rules"

# FROZEN
# Revision E takes revision D's place in the chip's compact derivative, in the same outline with the same ports in
# the same order along each edge. Its core, macros, grid and logic placement move inside a placement margin.
[frozen]
start = "build/flow/results/ihp-sg13g2/slc/rev_d/6_final.def"
keep = ["ports", "pin_order"]
reason = "revision D laid out again with every shape inside the outline by its layer's distance, with revision D's ports and their order along each edge"
