# Forktail-EDC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["ch*_dqa_clk", "ch*_dqb_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["ch*_edc_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.06]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# PHY data launches on the falling edge of its own forwarded clock
[[timing.port]]
name = ["ch*_dqa_valid", "ch*_dqa_data", "ch*_dqb_valid", "ch*_dqb_data", "ch*_edc_valid", "ch*_edc_crc"]
modes = ["func"]
input_ns = [0.04, 0.35]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["sched_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["cons_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every port that shift mode times, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# clocks, resets and mode pins
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 1.5

[power]
macro_mw = { fakeregfile_64x64 = 4.0, fakeregfile_128x64 = 5.0 }

[[goal]]
figure = "bench_bytes_per_cycle"
min = 128.0

# outline at RTL freeze: an L of 448 x 123 um with a 112 x 41 um south-east notch
[[goal]]
figure = "die_area_um2"
max = 55104.1
