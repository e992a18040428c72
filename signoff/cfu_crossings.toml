# ==============================================================================
# cfu_crossings.toml : clock crossings of the released register block
# ==============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through their own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.config_toggle*", "u_regs.status_request*"]
reason = "the configuration toggle and the status request enter clk_core through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_core.config_seen*", "u_regs.u_core.reload_request*", "u_regs.u_core.status_ack*", "u_regs.u_core.core_reset_active*"]
reason = "the toggle echo, the reload request, the status acknowledge and the core reset flag enter clk_reg through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.config_data*", "u_regs.status_select*"]
reason = "held in clk_reg while the toggle or request that loads them is synchronized into clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_core.status_data*"]
reason = "held in clk_core from the capture until the synchronized acknowledge loads it into reg_rdata"
