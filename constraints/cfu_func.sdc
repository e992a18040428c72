# ==============================================================================
# cfu_func.sdc : functional mode constraints
# ==============================================================================

# Times in ps, capacitances in fF. Before the clock tree the clocks are ideal
# and port delays count from the clock edge; the flow sets clock_tree_built
# and sources this file again once the tree is built.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

# The clk_core period is the one that the speed grade's design file gives, so
# that every grade is constrained by this one file. CFU_DESIGN names that file
# (design.json, the 1.125 GHz grade, when it is unset); the period is read in
# ns and set here in whole ps.
proc design_core_period {} {
    set design "design.json"
    if {[info exists ::env(CFU_DESIGN)] && $::env(CFU_DESIGN) ne ""} {
        set design $::env(CFU_DESIGN)
    }
    set channel [open $design r]
    set text [read $channel]
    close $channel
    if {![regexp {"port":\s*"clk_core",\s*"period_ns":\s*([0-9.]+)} $text -> period_ns]} {
        error "no clk_core period in $design"
    }
    return [expr {round($period_ns * 1000.0)}]
}

set core_period [design_core_period]
set reg_period  20000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# Functional mode: both clock muxes pass clk_core and clk_reg, and the reset
# synchronizers follow their reset pins.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: scan muxes and clock gate test inputs are off.
set_case_analysis 0 [get_ports scan_en]

# The chains carry no function in this mode and the specification has scan_in
# ignored, so it is held rather than timed to either clock.
set_case_analysis 0 [get_ports scan_in*]

# ==============================================================================
# Drivers, loads and derates
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so every arc and check of theirs is
# widened by 10% each way.
set sram_views [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_views
set_timing_derate -late  1.10 -cell_delay $sram_views
set_timing_derate -early 1.10 -cell_check $sram_views
set_timing_derate -late  1.10 -cell_check $sram_views

# ==============================================================================
# clk_core interfaces
# ==============================================================================

set core_clock [at_mean_arrival clk_core]

# D2D adapter, west edge
set d2d_inputs  [get_ports -filter "direction == input"  d2d_*]
set d2d_outputs [get_ports -filter "direction == output" d2d_*]

set_input_delay  {*}$core_clock -max 400 $d2d_inputs
set_input_delay  {*}$core_clock -min 0   $d2d_inputs
set_output_delay {*}$core_clock -max 400 $d2d_outputs
set_output_delay {*}$core_clock -min 0   $d2d_outputs

# Channel controllers, north and south edges
set channel_inputs  [get_ports -filter "direction == input"  ch*]
set channel_outputs [get_ports -filter "direction == output" ch*]

set_input_delay  {*}$core_clock -max 320 $channel_inputs
set_input_delay  {*}$core_clock -min 0   $channel_inputs
set_output_delay {*}$core_clock -max 320 $channel_outputs
set_output_delay {*}$core_clock -min 0   $channel_outputs

# ==============================================================================
# clk_reg interfaces
# ==============================================================================

set reg_clock [at_mean_arrival clk_reg]

# Register port, east edge
set register_inputs  [get_ports -filter "direction == input"  reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]

set_input_delay  {*}$reg_clock -max 10000 $register_inputs
set_input_delay  {*}$reg_clock -min 0     $register_inputs
set_output_delay {*}$reg_clock -max 10000 $register_outputs
set_output_delay {*}$reg_clock -min 0     $register_outputs

# ==============================================================================
# Clock domain crossings
# ==============================================================================

# clk_reg and clk_core are asynchronous. Every path between them ends at a
# two-flop synchronizer or at a held word that a synchronized toggle loads, so
# its delay is bounded to one core period instead of timed between edges.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg]  -to [get_clocks clk_core]

# The same bound for status and acknowledges into clk_reg.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Hold has no meaning between asynchronous clocks, since the capture edge can
# fall anywhere.
set_false_path -hold -from [get_clocks clk_reg]  -to [get_clocks clk_core]

# Hold has no meaning between asynchronous clocks, in this direction too.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ==============================================================================
# Asynchronous pins
# ==============================================================================

set reset_inputs [get_ports {rst_core_n rst_reg_n}]

# The resets are asserted asynchronously and reach only the clear pins of the
# reset synchronizers, so their delay is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs

# Assertion is asynchronous and release waits two synchronizer stages, so no
# hold check applies to the reset pins.
set_false_path -hold -from $reset_inputs

# scan_out carries no function in this mode, but the last flip-flop of each
# chain still drives it, so the path is bounded instead of left untimed.
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
