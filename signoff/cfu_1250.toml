# ==============================================================================
# cfu_1250.toml : sign-off configuration of the channel fan-out unit, 1.25 GHz grade
# ==============================================================================

include = ["signoff/cfu_1250.limits.toml", "signoff/power_sources.toml", "signoff/cfu_block.toml",
           "signoff/cfu_crossings.toml",
           "signoff/cfu_rev1.toml"]
design  = "design_1250.json"

[files]
synth = "build/1250/synth/cfu_synth.v"
def   = "build/1250/pnr/final.def"
gds   = "build/1250/pnr/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

# CFU_DESIGN names the design file whose clk_core period the constraints read.

[[mode]]
name = "func"
sdc  = ["constraints/cfu_func.sdc"]
vars = { CFU_DESIGN = "design_1250.json" }

[[mode]]
name = "shift"
sdc  = ["constraints/cfu_shift.sdc"]
vars = { CFU_DESIGN = "design_1250.json" }
