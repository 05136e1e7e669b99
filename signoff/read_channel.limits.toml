# Forktail-EDC channel partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["dqa_clk", "dqb_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["edc_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.06]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

# the top's core clock mux hands the partition scan_clk on its core_clk pin in shift
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

[routing]
top_layer = "M5"

[limits]
ir_drop_pct = 0.5

# outline at RTL freeze: 99.36 x 49.68 um, 2:1 along the PHY, 56% utilization
[[goal]]
figure = "die_area_um2"
max = 4936.3
