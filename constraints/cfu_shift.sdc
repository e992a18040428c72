# ==============================================================================
# cfu_shift.sdc : scan shift mode constraints
# ==============================================================================

# Times in ps, capacitances in fF, as in the functional mode file.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

source /opt/signoff/sdc.tcl

# ==============================================================================
# Clocks
# ==============================================================================

set scan_period 10000

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Mode
# ==============================================================================

# Shift mode: both clock muxes pass scan_clk to every flip-flop, and the reset
# synchronizers are held released.
set_case_analysis 1 [get_ports scan_mode]

# Shift mode: every scan mux takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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
# scan_clk interfaces
# ==============================================================================

set scan_clock [at_mean_arrival scan_clk]

# Chains, east edge
set chain_inputs  [get_ports scan_in*]
set chain_outputs [get_ports scan_out*]

set_input_delay  {*}$scan_clock -max 2000 $chain_inputs
set_input_delay  {*}$scan_clock -min 0    $chain_inputs
set_output_delay {*}$scan_clock -max 2000 $chain_outputs
set_output_delay {*}$scan_clock -min 0    $chain_outputs

# Functional ports, which the tester holds while the port registers shift
set held_inputs  [get_ports -filter "direction == input"  {d2d_* ch* reg_*}]
set held_outputs [get_ports -filter "direction == output" {d2d_* ch* reg_*}]

set_input_delay  {*}$scan_clock -max 2000 $held_inputs
set_input_delay  {*}$scan_clock -min 0    $held_inputs
set_output_delay {*}$scan_clock -max 2000 $held_outputs
set_output_delay {*}$scan_clock -min 0    $held_outputs
