# Gopak-KWS core partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[goal]]
figure = "bench_dense_lane_busy_pct"
min = 93.75

[[goal]]
figure = "verify_cycles_per_16_lanes"
value = "bench_verify_cycles * bench_lanes / 16"
max = 1600000

# Outline frozen with the RTL: a 2,377.62 um square at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 5654000
