# ==============================================================================
# cfu_eco3_block.toml : ECO 3 entries that both grades share
# ==============================================================================

# ==============================================================================
# Clock domain crossings
# ==============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through their own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.config_toggle*", "u_regs.status_request*"]
reason = "the configuration toggle and the status request enter clk_core through two-flop synchronizers; the request's synchronizer has no core reset, so a core reset leaves a read's handshake where it was"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_core.config_seen*", "u_regs.u_core.reload_request*", "u_regs.u_core.status_ack*", "u_regs.u_core.status_void*", "u_regs.u_core.core_reset_active*"]
reason = "the toggle echo, the reload request, the status acknowledge, the read's reset flag and the core reset flag enter clk_reg through two-flop synchronizers; the reload request is a level held until the load and answered whenever the echo matches the toggle, so no pulse has to be caught, and the reset flags are sampled at the same clk_reg edges as the acknowledge, which picks between the word and 0"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.config_data*", "u_regs.status_select*"]
reason = "held in clk_reg while the toggle or request that loads them is synchronized into clk_core; config_data changes only with the toggle, once the echo matches it"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_core.status_data*"]
reason = "taken once for each request, at the first clk_core edge with the synchronized request high, and held, through a core reset too, until the request falls, which happens only after the synchronized acknowledge has loaded it into reg_rdata"

# ==============================================================================
# Channel enable bench
# ==============================================================================

# The runs of ECO 1, which pass unchanged on revision 3 and with ECO 3. Each +enable value is
# written to CHANNEL_ENABLE before the core leaves its reset.
[[extra_bench]]
top       = "cfu_tb"
files     = ["tb/cfu_ref_model.sv", "tb/cfu_tb_traffic.sv", "tb/cfu_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=disabled +seed=21 +enable=6FB",
             "+test=disabled +seed=22 +enable=DDE",
             "+test=enable_write +seed=23 +enable=F7D",
             "+test=enable_reset +seed=24",
             "+test=enable_reg_reset +seed=25 +enable=76F",
             "+test=power_on +seed=26 +enable=FDE",
             "+test=enable_registers +seed=27",
             "+test=all_disabled +seed=28 +enable=000",
             "+test=enable_window +seed=29"]

# Fail-safe enable. With +unwritten the core is released before any write to
# CHANNEL_ENABLE, and every controller that +enable leaves out drives
# unknown and random values from power-on.
[[extra_bench]]
top       = "cfu_tb"
files     = ["tb/cfu_ref_model.sv", "tb/cfu_tb_traffic.sv", "tb/cfu_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=failsafe_power_on +seed=31 +unwritten",
             "+test=failsafe_late_write +seed=32 +unwritten +enable=E7D",
             "+test=failsafe_reg_reset +seed=33 +enable=BDF +rewrite=6F5",
             "+test=failsafe_reg_reset +seed=34 +enable=F3E",
             "+test=failsafe_registers +seed=35 +unwritten",
             "+test=failsafe_load_race +seed=36 +unwritten",
             "+test=enable_window +seed=37",
             "+test=enable_window +seed=38",
             "+test=enable_window +seed=39",
             "+test=enable_window +seed=40"]

# Short core resets against the register crossings: a second reset swept
# across the configuration load, and a reset swept across a core-register
# read with each result judged against the edge at which reg_ack rose.
[[extra_bench]]
top       = "cfu_tb"
files     = ["tb/cfu_ref_model.sv", "tb/cfu_tb_traffic.sv", "tb/cfu_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=reset_near_load +seed=41",
             "+test=reset_near_load +seed=42",
             "+test=reset_in_read +seed=43",
             "+test=reset_in_read +seed=44"]

# ==============================================================================
# Faults in the channel enable, its fail-safe reset and the handshakes
# ==============================================================================

# Each fault inverts or ties one bit of the ECO's logic in the patched copy.
# The runs of [[extra_bench]] are not items of the bench check, so a fault
# that only they catch runs its run in the simulator through make bench and
# fails on its BENCH FAIL line. That run names the 1.125 GHz grade, whose log
# the command reads, because a sign-off started by make for the 1.25 GHz
# grade passes GRADE=1250 down to it; the RTL is the same for both grades.

# the core takes the enables at every load, not only the one after its reset
[[fault]]
name    = "enable_load_every_time"
build   = '''make ECO=3 eco-rtl && sed -i "s/if (config_load \&\& !core_running) begin/if (config_load \&\& 1'b1) begin/" build/eco3_src/rtl/cfu_regs_core.sv'''
command = '''make ECO=3 GRADE=1125 bench BENCH_WORKLOAD="+test=enable_write +seed=23 +enable=F7D" > /dev/null || { grep -m 1 "^BENCH FAIL" build/eco3/bench/workload.log; exit 1; }'''
says    = "BENCH FAIL"

# channel 3 is enabled in the core from the reset on, before the load
[[fault]]
name    = "enable_copy_reset"
build   = '''make ECO=3 eco-rtl && sed -i "s/channel_enable <= 12'd0;/channel_enable <= 12'd8;/" build/eco3_src/rtl/cfu_regs_core.sv'''
fails   = "bench"

# chN_rd_ready rises without the port's enable
[[fault]]
name    = "rd_ready_early"
build   = '''make ECO=3 eco-rtl && sed -i "/rd_ready     <=/s/: (port_enable \& ~second_left)/: (1'b1 \& ~second_left)/" build/eco3_src/rtl/cfu_rd_port.sv'''
fails   = "bench"

# a read port comes out of reset enabled
[[fault]]
name    = "port_enable_reset"
build   = '''make ECO=3 eco-rtl && sed -i "s/port_enable    <= 1'b0;/port_enable    <= 1'b1;/" build/eco3_src/rtl/cfu_rd_port.sv'''
fails   = "bench"

# a disabled port takes the beats on its pins
[[fault]]
name    = "rd_valid_unmasked"
build   = '''make ECO=3 eco-rtl && sed -i "/ready_accept <=/s/: (port_enable \& ~second_left)/: (1'b1 \& ~second_left)/" build/eco3_src/rtl/cfu_rd_port.sv'''
fails   = "bench"

# requests to a disabled channel are forwarded and not counted
[[fault]]
name    = "disabled_forwarded"
build   = '''make ECO=3 eco-rtl && sed -i "s/req_enabled\[i\] = local_enable\[c\];/req_enabled[i] = 1'b1;/" build/eco3_src/rtl/cfu_flit_decoder.sv'''
command = '''make ECO=3 GRADE=1125 bench BENCH_WORKLOAD="+test=disabled +seed=21 +enable=6FB" > /dev/null || { grep -m 1 "^BENCH FAIL" build/eco3/bench/workload.log; exit 1; }'''
says    = "BENCH FAIL"

# a request in position 0 reaches a disabled channel's command port
[[fault]]
name    = "disabled_forwarded_position_0"
build   = '''make ECO=3 eco-rtl && sed -i "s/assign req_forward = req_accept \& req_enabled;/assign req_forward = req_accept \& (req_enabled | 4'b0001);/" build/eco3_src/rtl/cfu_flit_decoder.sv'''
command = '''make ECO=3 GRADE=1125 bench BENCH_WORKLOAD="+test=disabled +seed=21 +enable=6FB" > /dev/null || { grep -m 1 "^BENCH FAIL" build/eco3/bench/workload.log; exit 1; }'''
says    = "BENCH FAIL"

# DROP_DISABLED counts the forwarded requests instead
[[fault]]
name    = "drop_disabled_count"
build   = '''make ECO=3 eco-rtl && sed -i "s/3'({req_accept\[i\] \& !req_enabled\[i\]})/3'({req_accept[i] \& req_enabled[i]})/" build/eco3_src/rtl/cfu_flit_decoder.sv'''
fails   = "bench"

# DROP_DISABLED wraps instead of saturating
[[fault]]
name    = "drop_disabled_wraps"
build   = '''make ECO=3 eco-rtl && sed -i "s/7'b100_1111/7'b000_1111/" build/eco3_src/rtl/cfu_regs_core.sv'''
command = '''make ECO=3 GRADE=1125 bench BENCH_WORKLOAD="+test=all_disabled +seed=28 +enable=000" > /dev/null || { grep -m 1 "^BENCH FAIL" build/eco3/bench/workload.log; exit 1; }'''
says    = "BENCH FAIL"

# requests to a disabled channel take its credits
[[fault]]
name    = "disabled_credit_taken"
build   = '''make ECO=3 eco-rtl && sed -i "s/target\[i\]\[c\] \& local_enable\[c\];/target[i][c] \& 1'b1;/" build/eco3_src/rtl/cfu_flit_decoder.sv'''
command = '''make ECO=3 GRADE=1125 bench BENCH_WORKLOAD="+test=disabled +seed=21 +enable=6FB" > /dev/null || { grep -m 1 "^BENCH FAIL" build/eco3/bench/workload.log; exit 1; }'''
says    = "BENCH FAIL"

# a dropped write's data slots are written to its channel
[[fault]]
name    = "disabled_slots_filled"
build   = '''make ECO=3 eco-rtl && sed -i "s/data_beat \& claim_hit \& owner_enabled;/data_beat \& claim_hit \& 1'b1;/" build/eco3_src/rtl/cfu_flit_decoder.sv'''
command = '''make ECO=3 GRADE=1125 bench BENCH_WORKLOAD="+test=disabled +seed=21 +enable=6FB" > /dev/null || { grep -m 1 "^BENCH FAIL" build/eco3/bench/workload.log; exit 1; }'''
says    = "BENCH FAIL"

# a disabled channel's write buffer takes its slots
[[fault]]
name    = "disabled_buffer_enabled"
build   = '''make ECO=3 eco-rtl && sed -i "s/owner_enabled = local_enable\[c\];/owner_enabled = 1'b1;/" build/eco3_src/rtl/cfu_flit_decoder.sv'''
command = '''make ECO=3 GRADE=1125 bench BENCH_WORKLOAD="+test=disabled +seed=22 +enable=DDE" > /dev/null || { grep -m 1 "^BENCH FAIL" build/eco3/bench/workload.log; exit 1; }'''
says    = "BENCH FAIL"

# CHANNEL_ENABLE reads 1 in bit 12
[[fault]]
name    = "enable_register_read"
build   = '''make ECO=3 eco-rtl && sed -i "s/read_value = {20'd0, channel_enable_register};/read_value = {20'd1, channel_enable_register};/" build/eco3_src/rtl/cfu_regs.sv'''
fails   = "bench"

# CORE_STATUS reads 1 in bit 1
[[fault]]
name    = "status_enables_read"
build   = '''make ECO=3 eco-rtl && sed -i "s/status_data\[12:1\], 7'd0, status_data\[0\]}/status_data[12:1], 7'd1, status_data[0]}/" build/eco3_src/rtl/cfu_regs.sv'''
fails   = "bench"

# a read of DROP_DISABLED returns FLITS_OUT
[[fault]]
name    = "drop_disabled_select"
build   = '''make ECO=3 eco-rtl && sed -i "s/status_select <= 3'd7;/status_select <= 3'd6;/" build/eco3_src/rtl/cfu_regs.sv'''
fails   = "bench"

# CHANNEL_ENABLE resets with channel 3 on
[[fault]]
name    = "enable_register_reset"
build   = '''make ECO=3 eco-rtl && sed -i "s/channel_enable_register <= CHANNEL_NONE;/channel_enable_register <= 12'h008;/" build/eco3_src/rtl/cfu_regs.sv'''
command = '''make ECO=3 GRADE=1125 bench BENCH_WORKLOAD="+test=failsafe_registers +seed=35 +unwritten" > /dev/null || { grep -m 1 "^BENCH FAIL" build/eco3/bench/workload.log; exit 1; }'''
says    = "BENCH FAIL"

# The configuration word resets with channel 3 on. Only a core that loads
# the word before the register block has sent a new one shows it, as after
# a register reset that follows a core release with no write.
[[fault]]
name    = "config_enable_reset"
build   = '''make ECO=3 eco-rtl && sed -i "s/config_data             <= {CHANNEL_NONE, CREDIT_WAIT_DEFAULT};/config_data             <= {12'h008, CREDIT_WAIT_DEFAULT};/" build/eco3_src/rtl/cfu_regs.sv'''
command = '''make ECO=3 GRADE=1125 bench BENCH_WORKLOAD="+test=failsafe_load_race +seed=36 +unwritten" > /dev/null || { grep -m 1 "^BENCH FAIL" build/eco3/bench/workload.log; exit 1; }'''
says    = "BENCH FAIL"

# ID reads revision 2
[[fault]]
name    = "id_revision"
build   = '''make ECO=3 eco-rtl && sed -i "s/32'h4346_5503;/32'h4346_5502;/" build/eco3_src/rtl/cfu_regs.sv'''
command = '''make ECO=3 GRADE=1125 bench BENCH_WORKLOAD="+test=failsafe_registers +seed=35 +unwritten" > /dev/null || { grep -m 1 "^BENCH FAIL" build/eco3/bench/workload.log; exit 1; }'''
says    = "BENCH FAIL"

# the register side sends nothing for the core's reload request
[[fault]]
name    = "reload_unanswered"
build   = '''make ECO=3 eco-rtl && sed -i "s/(config_pending || reload_request_synced)/(config_pending || 1'b0)/" build/eco3_src/rtl/cfu_regs.sv'''
fails   = "bench"

# a read returns the core's word after a core reset in mid-read
[[fault]]
name    = "void_ignored"
build   = '''make ECO=3 eco-rtl && sed -i "s/status_ack_synced \&\& !status_void_synced;/status_ack_synced \&\& 1'b1;/" build/eco3_src/rtl/cfu_regs.sv'''
command = '''make ECO=3 GRADE=1125 bench BENCH_WORKLOAD="+test=reset_in_read +seed=43" > /dev/null || { grep -m 1 "^BENCH FAIL" build/eco3/bench/workload.log; exit 1; }'''
says    = "BENCH FAIL"

# the core reset leaves the read's reset flag low
[[fault]]
name    = "void_not_set"
build   = '''make ECO=3 eco-rtl && sed -i "s/status_void <= 1'b1;/status_void <= 1'b0;/" build/eco3_src/rtl/cfu_regs_core.sv'''
command = '''make ECO=3 GRADE=1125 bench BENCH_WORKLOAD="+test=reset_in_read +seed=43" > /dev/null || { grep -m 1 "^BENCH FAIL" build/eco3/bench/workload.log; exit 1; }'''
says    = "BENCH FAIL"

# the read's reset flag is never cleared, so every core register reads 0
[[fault]]
name    = "void_kept"
build   = '''make ECO=3 eco-rtl && sed -i "s/status_void <= 1'b0;/status_void <= 1'b1;/" build/eco3_src/rtl/cfu_regs_core.sv'''
fails   = "bench"

# the core reset clears the request's synchronizer, as in revision 3
[[fault]]
name    = "request_sync_core_reset"
build   = '''make ECO=3 eco-rtl && sed -i "s/\.rst_n (1'b1),/.rst_n (rst_n),/" build/eco3_src/rtl/cfu_regs_core.sv'''
command = '''make ECO=3 GRADE=1125 bench BENCH_WORKLOAD="+test=reset_in_read +seed=43" > /dev/null || { grep -m 1 "^BENCH FAIL" build/eco3/bench/workload.log; exit 1; }'''
says    = "BENCH FAIL"

# the core reset clears the status acknowledge, as in revision 3
[[fault]]
name    = "ack_core_reset"
build   = '''make ECO=3 eco-rtl && sed -i "s/status_ack <= status_request_synced;/status_ack <= status_request_synced \&\& rst_n;/" build/eco3_src/rtl/cfu_regs_core.sv'''
command = '''make ECO=3 GRADE=1125 bench BENCH_WORKLOAD="+test=reset_in_read +seed=43" > /dev/null || { grep -m 1 "^BENCH FAIL" build/eco3/bench/workload.log; exit 1; }'''
says    = "BENCH FAIL"
