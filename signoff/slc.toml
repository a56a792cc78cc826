include = ["signoff/slc.limits.toml", "signoff/slc.power.toml", "signoff/slc_design.toml"]
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/slc/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/slc/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/slc/base/6_final.gds"
