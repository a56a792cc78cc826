include = ["signoff/slc.limits.toml", "signoff/slc.power.toml", "signoff/slc_modes.toml", "signoff/slc_design.toml"]
design = "$design"

# The design description is a variable so that the bench can run at another core clock period (make
# bench-period writes a copy of the description with that period).
[vars]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/slc/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/slc/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/slc/base/6_final.gds"
