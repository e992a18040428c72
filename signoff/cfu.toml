# ==============================================================================
# cfu.toml : sign-off configuration of the channel fan-out unit, 1.125 GHz grade
# ==============================================================================

include = ["signoff/cfu.limits.toml", "signoff/power_sources.toml", "signoff/cfu_block.toml",
           "signoff/cfu_crossings.toml",
           "signoff/cfu_rev1.toml"]
design  = "design.json"

[files]
synth = "build/synth/cfu_synth.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

# CFU_DESIGN names the design file whose clk_core period the constraints read.

[[mode]]
name = "func"
sdc  = ["constraints/cfu_func.sdc"]
vars = { CFU_DESIGN = "design.json" }

[[mode]]
name = "shift"
sdc  = ["constraints/cfu_shift.sdc"]
vars = { CFU_DESIGN = "design.json" }
