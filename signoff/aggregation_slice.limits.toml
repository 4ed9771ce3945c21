kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_max_event_latency_cycles"
max = 6

# outline at the specification's 56% utilization: placed cell and macro area over 0.56, plus the core margin
[[goal]]
figure = "die_area_um2"
max = 11951
