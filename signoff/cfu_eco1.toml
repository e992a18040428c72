# ==============================================================================
# cfu_eco1.toml : sign-off of ECO 1 (channel enable), 1.125 GHz grade
# ==============================================================================

include = ["signoff/cfu.limits.toml", "signoff/power_sources.toml", "signoff/cfu_block.toml",
           "signoff/cfu_eco1_block.toml"]
design  = "design_eco1.json"

[files]
synth = "build/eco1/synth/cfu_synth.v"
def   = "build/eco1/pnr/final.def"
gds   = "build/eco1/pnr/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

# CFU_DESIGN names the design file whose clk_core period the constraints read.

[[mode]]
name = "func"
sdc  = ["constraints/cfu_func.sdc"]
vars = { CFU_DESIGN = "design_eco1.json" }

[[mode]]
name = "shift"
sdc  = ["constraints/cfu_shift.sdc"]
vars = { CFU_DESIGN = "design_eco1.json" }

# ==============================================================================
# Released layout
# ==============================================================================

[frozen]
start  = "build/pnr/final.def"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
except = []
reason = "the ECO adds flip-flops for the channel enable, which hang on existing clock-tree leaves as new sinks"
