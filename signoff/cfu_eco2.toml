# ==============================================================================
# cfu_eco2.toml : sign-off of ECO 2 (fail-safe channel enable), 1.125 GHz grade
# ==============================================================================

include = ["signoff/cfu.limits.toml", "signoff/power_sources.toml", "signoff/cfu_block.toml",
           "signoff/cfu_crossings.toml",
           "signoff/cfu_eco2_block.toml"]
design  = "design_eco2.json"

[files]
synth = "build/eco2/synth/cfu_synth.v"
def   = "build/eco2/pnr/final.def"
gds   = "build/eco2/pnr/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

# CFU_DESIGN names the design file whose clk_core period the constraints read.

[[mode]]
name = "func"
sdc  = ["constraints/cfu_func.sdc"]
vars = { CFU_DESIGN = "design_eco2.json" }

[[mode]]
name = "shift"
sdc  = ["constraints/cfu_shift.sdc"]
vars = { CFU_DESIGN = "design_eco2.json" }

# ==============================================================================
# Release 1.2 layout
# ==============================================================================

# A metal-only change: the same cells in the same places, fill included, and
# the metal layers that the change leaves alone unchanged.
[frozen]
start  = "build/eco1/pnr/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
