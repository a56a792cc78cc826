include = ["signoff/slc_eco.limits.toml", "signoff/slc.power.toml", "signoff/slc_modes.toml", "signoff/slc_design.toml"]
design = "$design"

# The design description is a variable so that the bench can run at another core clock period (make
# bench-period writes a copy of the description with that period).
[vars]
design = "design.json"

# The ECO changes no function, so the frozen design's synthesis stays the reference netlist.
[files]
synth = "build/flow/results/ihp-sg13g2/slc/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/slc/eco/6_final.def"
# The merged GDS with the density fill and the block's boundary added (make eco-fill).
gds = "build/flow/results/ihp-sg13g2/slc/eco/6_filled.gds"

# UPDATED KIT
# make kit writes these views from the installed kit: Metal1 to Metal5 capacitance raised by 10%, and the banned
# cells taken out of the cell LEF and the Liberty. The banned cells' own views (build/kit/reference) stand beside
# them only because the frozen design, which is the reference netlist and the start of [frozen], still holds
# them; the ECO's check (make check-eco) finds none of them in the ECO'd layout. Rules given here are taken as they
# are at each corner, so the slow and fast corners get the updated rules at maximum and minimum RC, which the
# kit's own rules get from the sign-off (1.12 and 0.88 times their capacitance).
[platform]
lef = ["build/kit/lef/sg13g2_tech.lef", "build/kit/lef/sg13g2_stdcell.lef", "build/kit/reference/sg13g2_banned.lef"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = "build/kit/reference/sg13g2_stdcell_slow_1p08V_125C_banned.lib"
rcx = "build/kit/rcx_max.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = "build/kit/reference/sg13g2_stdcell_typ_1p20V_25C_banned.lib"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = "build/kit/reference/sg13g2_stdcell_fast_1p32V_m40C_banned.lib"
rcx = "build/kit/rcx_min.rules"

# FROZEN
# Macros, pins, outline and the clock tree stay as the frozen design has them. Logic and placement are not held,
# because every four-input NAND becomes two gates and new and resized cells are placed again.
[frozen]
start = "build/flow/results/ihp-sg13g2/slc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal and placement ECO of the kit update on the frozen routed design"
