kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[timing]
max_delay_ns = 11.764

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 4.7]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 5.9]
output_ns = [0.0, 5.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 40

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_track_bits_per_kcycle"
min = 941

[[goal]]
figure = "bench_latency_cycles"
max = 340

# outline fixed at RTL freeze: 48% starting utilization, ECO cells included
[[goal]]
figure = "die_area_um2"
max = 2590000
