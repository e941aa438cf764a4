kind = "block"
kit = "asap7"
cells = 44000

[timing]

[[timing.clock]]
name = "*"
modes = ["func", "shift"]
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

# outline at RTL freeze: 63.72 um square, from 54% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 4060.3
