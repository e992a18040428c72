create_clock -name clk_core -period 889 [get_ports clk_core]
source /opt/signoff/sdc.tcl
set_input_delay 400 -clock clk_core [get_ports d2d_rx_valid]
