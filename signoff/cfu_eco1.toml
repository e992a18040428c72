# ==============================================================================
# cfu_eco1.toml : sign-off of ECO 1 (channel enable), 1.125 GHz grade
# ==============================================================================

include = ["signoff/cfu.limits.toml", "signoff/power_sources.toml", "signoff/cfu_block.toml",
           "signoff/cfu_crossings.toml",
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
except = [
    'u_inbound.u_flit_decoder.local_enable*',
    'u_outbound.g_port*.u_rd_port.port_enable*',
    'u_regs.channel_enable_register*',
    'u_regs.u_core.channel_enable*',
    'u_regs.u_core.drop_disabled_step*',
    'u_regs.config_data\[8\]$_DFFE_PP_', 'u_regs.config_data\[9\]$_DFFE_PP_',
    'u_regs.config_data\[10\]$_DFFE_PP_', 'u_regs.config_data\[11\]$_DFFE_PP_',
    'u_regs.config_data\[12\]$_DFFE_PP_', 'u_regs.config_data\[13\]$_DFFE_PP_',
    'u_regs.config_data\[14\]$_DFFE_PP_', 'u_regs.config_data\[15\]$_DFFE_PP_',
    'u_regs.config_data\[16\]$_DFFE_PP_', 'u_regs.config_data\[17\]$_DFFE_PP_',
    'u_regs.config_data\[18\]$_DFFE_PP_', 'u_regs.config_data\[19\]$_DFFE_PP_',
    'u_regs.u_core.count\[96\]$_DFF_P_', 'u_regs.u_core.count\[97\]$_DFF_P_',
    'u_regs.u_core.count\[98\]$_DFF_P_', 'u_regs.u_core.count\[99\]$_DFF_P_',
    'u_regs.u_core.count\[100\]$_DFF_P_', 'u_regs.u_core.count\[101\]$_DFF_P_',
    'u_regs.u_core.count\[102\]$_DFF_P_', 'u_regs.u_core.count\[103\]$_DFF_P_',
    'u_regs.u_core.count\[104\]$_DFF_P_', 'u_regs.u_core.count\[105\]$_DFF_P_',
    'u_regs.u_core.count\[106\]$_DFF_P_', 'u_regs.u_core.count\[107\]$_DFF_P_',
    'u_regs.u_core.count\[108\]$_DFF_P_', 'u_regs.u_core.count\[109\]$_DFF_P_',
    'u_regs.u_core.count\[110\]$_DFF_P_', 'u_regs.u_core.count\[111\]$_DFF_P_',
    'spare_*_flop',
]
reason = "the ECO's 79 flip-flops of the channel enable are new sinks on existing clock-tree leaves, and the spare flip-flops are new cells whose clocks are tied low"
