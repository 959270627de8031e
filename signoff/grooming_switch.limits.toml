kind = "block"
kit = "sky130hd"
cells = 37000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 12.86
uncertainty_ns = [0.05, 0.39]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.39]

[[timing.clock]]
name = ["core_clk", "apb_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.39]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.05, 0.39]

[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 5.8]

[[timing.port]]
name = ["egr_*"]
modes = ["func"]
output_ns = [0.0, 6.4]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_ingress_bytes_per_clock"
min = 8.0

[[goal]]
figure = "bench_egress_bytes_per_clock"
min = 8.0

[[goal]]
figure = "bench_min_latency_sts1_clocks"
min = 432

[[goal]]
figure = "bench_max_latency_sts1_clocks"
max = 432

[[goal]]
figure = "bench_min_latency_sts3c_clocks"
min = 432

[[goal]]
figure = "bench_max_latency_sts3c_clocks"
max = 432

[[goal]]
figure = "bench_min_latency_sts12c_clocks"
min = 432

[[goal]]
figure = "bench_max_latency_sts12c_clocks"
max = 432

[[goal]]
figure = "bench_min_latency_vt15_clocks"
min = 432

[[goal]]
figure = "bench_max_latency_vt15_clocks"
max = 432

[[goal]]
figure = "bench_max_same_bank_lost_bytes"
max = 0

# Outline of the RTL freeze at 46% utilization (die 2,901.22 x 1,939.36 um), which never grows
[[goal]]
figure = "die_area_um2"
max = 5626511
