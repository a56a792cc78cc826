include = ["signoff/slc_rev_d.limits.toml", "signoff/slc_rev_d.power.toml", "signoff/slc_modes.toml", "signoff/slc_design.toml"]

# Revision D's RTL is revision B's with the patches of rev_d/ applied after rev_b/'s; make rev-d-rtl writes the copy
# that this description names.
design = "$design"

# The design description is a variable so that the bench can run at another core clock period (make
# bench-period writes a copy of the description with that period).
[vars]
design = "design_rev_d.json"

[files]
synth = "build/rev_d/synth/slc.v"
def = "build/flow/results/ihp-sg13g2/slc/rev_d/6_final.def"
# The merged GDS with the density fill and the block's boundary added (make rev-d-fill).
gds = "build/flow/results/ihp-sg13g2/slc/rev_d/6_filled.gds"

# UPDATED KIT
# Revision D is built on the updated kit of make kit from synthesis on, so no banned cell can be chosen. The slow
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
# Revision D takes revision B's place in the chip's compact derivative, with the same ports in the same order along
# each edge. Its outline, pin positions, macros, grid, logic placement and clock tree are new.
[frozen]
start = "build/flow/results/ihp-sg13g2/slc/rev_b/6_final.def"
keep = ["ports", "pin_order"]
reason = "revision B laid out again in the chip's smaller L outline, with revision B's ports and their order along each edge"
