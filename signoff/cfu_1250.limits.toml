# Hulusi-CFU sign-off limits of the 1.25 GHz speed grade, from the specification

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power of the specification at 1.125 GHz, scaled by the clock ratio
# 1250/1125 and rounded up

[power]
macro_mw.fakeram7_64x256 = 5.6
macro_mw.fakeregfile_128x64 = 3.4

# Clocks by mode

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets in functional mode

[[timing.port]]
name = ["d2d_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["ch*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of every port in every mode

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency of the workload run

[[goal]]
figure = "bench_rx_cycles_per_flit"
max = 8.0

[[goal]]
figure = "bench_tx_cycles_per_flit"
max = 8.0

[[goal]]
figure = "bench_write_lines_per_8_cycles"
min = 3.0

[[goal]]
figure = "bench_read_lines_per_8_cycles"
min = 3.0

[[goal]]
figure = "bench_cmd_latency_max"
max = 5

[[goal]]
figure = "bench_read_latency_max"
max = 6

# Outline fixed at RTL freeze: core 473.418 x 119.880 um from 52% utilization,
# die 475.578 x 122.040 um

[[goal]]
figure = "die_area_um2"
max = 58040
